# Antenna repair with a ratio margin, for every repair after detailed routing

# OpenROAD's antenna checker counts less metal than the kit's antenna deck
# on the layout. It leaves out the Metal1 of an input pin that states no
# partial metal area in the cells' LEF, which the kit's cell LEF states only
# 8 times. On the partition of run base-1 (a clean build of 105a0b3) the
# gate hold9274/A on the input swp_exponent[2] read 197.95 at Metal5 in
# check_antennas and 201.8 in the strict check, against the rule's 200. The
# pin's 0.42 um2 of Metal1 over its 0.1092 um2 of gate make up the 3.87
# between them. Release-10's top had 10 such gates up to 200.3. Every repair_antennas of the session therefore repairs
# nets from 10% under each limit. This covers the detailed route stage's own
# repair rounds (ORFS's detail_route.tcl calls repair_antennas with no
# arguments) and the ECOs'. A call that names its own -ratio_margin keeps it.
set ::antenna_ratio_margin 10
if { [info commands ::antenna_repair_without_margin] eq "" } {
  rename ::repair_antennas ::antenna_repair_without_margin
  proc ::repair_antennas { args } {
    if { "-ratio_margin" ni $args } {
      lappend args -ratio_margin $::antenna_ratio_margin
    }
    puts "antenna: repair_antennas $args"
    return [::antenna_repair_without_margin {*}$args]
  }
}
