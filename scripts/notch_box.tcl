# Print the notch of the top's database: the placement blockage at the die's northeast corner

if { ![info exists ::env(NOTCH_ODB)] || ![file readable $::env(NOTCH_ODB)] } {
  puts "notch_box: FAIL no readable database in NOTCH_ODB"
  exit 1
}
read_db $::env(NOTCH_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]
set found {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax] } {
    lappend found $box
  }
}
if { [llength $found] != 1 } {
  puts "notch_box: FAIL [llength $found] placement blockages reach the die's northeast corner, where one is the notch"
  exit 1
}
set box [lindex $found 0]
puts [format "notch_box: %.3f %.3f %.3f %.3f" [expr { [$box xMin] / $dbu }] [expr { [$box yMin] / $dbu }] \
  [expr { [$box xMax] / $dbu }] [expr { [$box yMax] / $dbu }]]
