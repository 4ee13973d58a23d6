# Covariance partition floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../tech/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set site_width [expr { [[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu) }]

# Place each SRAM against the core edge of its strip, I on the west and Q on the east
foreach {slot position} $macro_slots {
  lassign $position strip side
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $sram_master && [string match *$slot* [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "floorplan: [llength $found] instances of $sram_master match $slot"
  }
  set macro [lindex $found 0]
  set width [expr { [[$macro getMaster] getWidth] / double($dbu) }]
  set height [expr { [[$macro getMaster] getHeight] / double($dbu) }]

  set x [expr { $side eq "west" ? $core_left
    : $core_left + floor(($core_right - $width - $core_left) / $site_width) * $site_width }]
  set y [expr { $strip eq "north" ? $core_top - $height : $core_bottom }]
  place_macro -macro_name [$macro getName] -location [list $x $y] \
    -orientation [dict get $strip_orientation $strip] -exact
  $macro setPlacementStatus FIRM
}

# Keep cells out of the gap between the two SRAMs of each strip
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach west $macros {
  foreach east $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if { [$west_box yMin] == [$east_box yMin] && [$west_box xMax] < [$east_box xMin] } {
      create_blockage -region [list [expr { [$west_box xMax] / double($dbu) }] \
        [expr { [$west_box yMin] / double($dbu) }] [expr { [$east_box xMin] / double($dbu) }] \
        [expr { [$west_box yMax] / double($dbu) }]]
    }
  }
}

# Keep cells out of a band in front of each SRAM's pin edge
# The band blocks placement only, because the SRAM pins are Metal2 shapes on
# that edge and must stay reachable by the router.
set band_bottom $core_bottom
set band_top $core_top
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_y [expr { $pin_y + [[$iterm getBBox] yMin] }]
      incr pins
    }
  }
  set left [expr { [$box xMin] / double($dbu) }]
  set right [expr { [$box xMax] / double($dbu) }]
  set bottom [expr { [$box yMin] / double($dbu) }]
  set top [expr { [$box yMax] / double($dbu) }]
  if { $pin_y / $pins < ([$box yMin] + [$box yMax]) / 2.0 } {
    create_blockage -region [list $left [expr { $bottom - $keepout_depth }] $right $bottom]
    set band_top [expr { min($band_top, $bottom - $keepout_depth) }]
  } else {
    create_blockage -region [list $left $top $right [expr { $top + $keepout_depth }]]
    set band_bottom [expr { max($band_bottom, $top + $keepout_depth) }]
  }
  puts "floorplan: [$inst getName] at ($left, $bottom) [$inst getOrient], keep-out on its pin edge"
}

# Order the signal ports by interface, then by bit
set pin_groups {acc_ cfg_ rst_ clk_ swp_ row_ pwr_ diag_ scan_ test_}
set keyed {}
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$term getName]
  set group [lsearch -exact $pin_groups [regsub {_.*} $name _]]
  if { $group < 0 } {
    error "floorplan: port $name belongs to no pin group"
  }
  set bit [expr { [regexp {\[(\d+)\]$} $name -> index] ? $index : 0 }]
  lappend keyed [list $group [regsub {\[\d+\]$} $name ""] $bit $name]
}
set ordered [lsort -integer -index 0 [lsort -dictionary -index 1 [lsort -integer -index 2 $keyed]]]

# Spread the ports over the west edge of the band between the strips, on tracks
set layer [[ord::get_db_tech] findLayer $pin_layer]
set pin_width [expr { [$layer getWidth] / double($dbu) }]
set pin_length [expr { ceil([$layer getArea] / $pin_width / 0.005) * 0.005 }]
set track [expr { [$layer getPitch] / double($dbu) }]
set pitch [expr { $pin_pitch_tracks * $track }]
set group_gap [expr { 4 * $pitch }]
set span [expr { ([llength $ordered] - 1) * $pitch + ([llength $pin_groups] - 1) * $group_gap }]
if { $span > $band_top - $band_bottom } {
  error "floorplan: ports need $span um of the west edge, the band has [expr { $band_top - $band_bottom }]"
}
set y [expr { round(($band_bottom + $band_top - $span) / 2.0 / $track) * $track }]
set previous_group [lindex $ordered 0 0]
foreach entry $ordered {
  lassign $entry group base bit name
  if { $group != $previous_group } {
    set y [expr { $y + $group_gap }]
    set previous_group $group
  }
  place_pin -pin_name $name -layer $pin_layer -location [list 0 $y] \
    -pin_size [list $pin_length $pin_width] -force_to_die_boundary
  set y [expr { $y + $pitch }]
}
puts "floorplan: [llength $ordered] ports on $pin_layer along the west edge"

# Swap the flops for scan flops now, because the scan swap fails once the grid is built
swap_scan_flops scan_en
