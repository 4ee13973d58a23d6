# Core size from the synthesized area

source [file dirname [info script]]/setup.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up macros and cells, without the synthesis buffers that the floorplan removes
set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  if { [string match sg13g2_buf_* $name] } {
    continue
  }

  # Count one tie cell for each load, as the floorplan splits them
  if { [string match sg13g2_tie* $name] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } {
        set area [expr { $area * max(1, [llength [$net getITerms]] - 1) }]
      }
    }
  }
  set cell_area [expr { $cell_area + $area }]

  # Add the growth from each flop to its scan twin
  set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
  if { [string match sg13g2_df* $name] && $twin ne "NULL" } {
    set twin_area [expr { double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu }]
    set scan_growth [expr { $scan_growth + $twin_area - $area }]
  }
}

# Size the core for the target after scan, tree and repair, at a fixed height
set placed_area [expr { ($cell_area + $scan_growth) * (1.0 + $tree_and_repair_growth) + $macro_area }]
set core_height [expr { $die_height - 2 * $core_margin_y }]
set core_width [expr { $placed_area / $target_utilization / $core_height }]

# Keep each strip wide enough for its two SRAMs side by side, with their gap
set sram [$db findMaster $sram_master]
set strip_width [expr { 2.0 * [$sram getWidth] / $dbu + $sram_gap }]
if { $core_width < $strip_width } {
  puts [format "die_area: core widened from %.2f um to the SRAM strip's %.2f um" $core_width $strip_width]
  set core_width $strip_width
}
set die_width [expr { ceil(($core_width + 2 * $core_margin_x) / 0.48) * 0.48 }]
puts [format "die_area: cells %.0f um2, scan growth %.0f um2, macros %.0f um2" \
  $cell_area $scan_growth $macro_area]
puts [format "die_area: %.0f um2 expected after scan, tree and repair (%.0f%% growth)" \
  $placed_area [expr { 100 * $tree_and_repair_growth }]]

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_margin_x $core_margin_y \
  [expr { $die_width - $core_margin_x }] [expr { $die_height - $core_margin_y }]]
puts "die_area: DIE_AREA $::env(DIE_AREA), CORE_AREA $::env(CORE_AREA)"
