# Antenna repair with a ratio margin, for every repair after detailed routing

# OpenROAD's antenna checker reads a gate's area and a pin's own metal from
# the cells' LEF, where most input pins state no ANTENNAPARTIALMETALAREA, so
# it leaves out the Metal1 of the cell's pin, which the kit's antenna deck
# counts on the layout. Release-10's strict antenna check (the kit's deck on
# the GDS) read 10 gates of the top up to 200.3 and 6 of the partition up to
# 201.8 against the rule's 200, where check_antennas found none. Every
# repair_antennas of the session therefore repairs nets from 10% under each
# limit: the detailed route stage's own repair rounds (ORFS's
# detail_route.tcl calls repair_antennas with no arguments) and the ECOs'.
# A call that names its own -ratio_margin keeps it.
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
