# Result and register pins on the east edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]

# Find the hub between u_part1 and the notch
set notch_bottom ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] && [$box yMin] > [$die yMin] } {
    set notch_bottom [expr { [$box yMin] / double($dbu) }]
  }
}
set partition [$block findInst u_part1]
if { $notch_bottom eq "" || $partition eq "NULL" } {
  error "top_pins_bad: no notch or no u_part1 in the database"
}
set hub_bottom [expr { [[$partition getBBox] yMax] / double($dbu) }]
set hub_centre [expr { ($hub_bottom + $notch_bottom) / 2.0 }]

# List the ports by interface, then by bit
set ports {}
foreach pattern {res_valid res_ready res_data* reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata* clk_reg rst_reg_n} {
  set names {}
  foreach term [$block getBTerms] {
    if { [string match $pattern [$term getName]] } {
      lappend names [$term getName]
    }
  }
  lappend ports {*}[lsort -dictionary $names]
}

# Size the pins and space them every second Metal3 track
set layer [[ord::get_db_tech] findLayer Metal3]
set width [expr { [$layer getWidth] / double($dbu) }]
set length [expr { ceil([$layer getArea] / $width / 0.005) * 0.005 }]
set track [expr { [$layer getPitch] / double($dbu) }]
set pitch [expr { 2 * $track }]

# Place them on the east edge, centred on the hub
set start [expr { round(($hub_centre - ([llength $ports] - 1) * $pitch / 2.0) / $track) * $track }]
set position $start
foreach name $ports {
  place_pin -pin_name $name -layer Metal3 -location [list $die_width $position] -pin_size [list $length $width] \
    -force_to_die_boundary
  set position [expr { $position + $pitch }]
}
puts [format "top_pins_bad: %d ports moved to the east edge on Metal3, %.2f to %.2f um" \
  [llength $ports] $start [expr { $position - $pitch }]]
