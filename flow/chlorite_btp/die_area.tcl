# Top die from the partition's abstract

source [file dirname [info script]]/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the partition size and the row grid
set partition [$db findMaster $partition_master]
if { $partition eq "NULL" } {
  error "die_area: no master $partition_master; its abstract is not read"
}
set partition_width [expr { [$partition getWidth] / double($dbu) }]
set partition_height [expr { [$partition getHeight] / double($dbu) }]
foreach lib [$db getLibs] {
  foreach site [$lib getSites] {
    if { [$site getClass] eq "CORE" } {
      set row_height [expr { [$site getHeight] / double($dbu) }]
      set site_width [expr { [$site getWidth] / double($dbu) }]
    }
  }
}

# Stack the west column and check that the arm keeps its height
set die_height [expr { ceil($die_height_target / $row_height) * $row_height }]
set core_height [expr { $die_height - 2 * $core_margin_y }]
set arm_height [expr { $core_height - 3 * $partition_height - $channel_height }]
if { $arm_height < $arm_min_height } {
  error [format "die_area: the arm is %.2f um tall, below its %.0f um" $arm_height $arm_min_height]
}

# Put the spine and the notch east of the column
set column_width [expr { $core_margin_x + $partition_width }]
set die_width [expr { ceil(($column_width + $spine_width + $notch_width) / $site_width) * $site_width }]
if { $die_width - $core_margin_x - $partition_width < $column_width + $spine_width } {
  error "die_area: u_part1 does not fit east of the spine"
}
puts [format "die_area: partition %.2f x %.2f um, arm %.2f um tall" \
  $partition_width $partition_height $arm_height]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_margin_x $core_margin_y \
  [expr { $die_width - $core_margin_x }] [expr { $die_height - $core_margin_y }]]
puts "die_area: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
