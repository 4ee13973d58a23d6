# Antenna repair with a ratio margin, for the repairs after detailed routing

# OpenROAD's antenna checker counts less metal than the kit's antenna deck
# on the layout. It leaves out the Metal1 of an input pin that states no
# partial metal area in the cells' LEF, which the kit's cell LEF states only
# 8 times. On the partition of run base-1 (a clean build of 105a0b3) the
# gate hold9274/A on the input swp_exponent[2] read 197.95 at Metal5 in
# check_antennas and 201.8 in the strict check, against the rule's 200. The
# pin's 0.42 um2 of Metal1 over its 0.1092 um2 of gate make up the 3.87
# between them. Release-10's top had 10 such gates up to 200.3.
#
# repair_antennas -ratio_margin does not reach the cumulative ratio here: on
# that partition it found no net at margins of 10 and 50 (antenna-probe-2).
# antenna_margin_on therefore scales the metal area of each routing layer's
# rule by 1 / 0.9, so that check_antennas and repair_antennas both flag a
# gate from 90% of each limit, and antenna_margin_off sets the factor back
# to 1 before the database is written. With the factor, the same session
# flagged 6 nets, that gate's at 219.94.
set ::antenna_ratio_margin 10

# Scale every routing layer's antenna rule by a factor
proc antenna_rule_factor { factor } {
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    set rule [$layer getDefaultAntennaRule]
    if { $rule ne "NULL" } {
      $rule setAreaFactor $factor 0
    }
  }
}

proc antenna_margin_on {} {
  antenna_rule_factor [expr { 100.0 / (100.0 - $::antenna_ratio_margin) }]
  puts "antenna: checks and repairs from $::antenna_ratio_margin% under each limit"
}

proc antenna_margin_off {} {
  antenna_rule_factor 1.0
  puts "antenna: checks and repairs at each limit"
}
