# Chlorite-BTP top floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../tech/scan.tcl
source [file dirname [info script]]/util.tcl
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set core [$block getCoreArea]
set core_left [expr { [$core xMin] / double($dbu) }]
set core_right [expr { [$core xMax] / double($dbu) }]
set core_bottom [expr { [$core yMin] / double($dbu) }]
set core_top [expr { [$core yMax] / double($dbu) }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { [$site getWidth] / double($dbu) }]
set row_height [expr { [$site getHeight] / double($dbu) }]

# Share the geometry with the procedures below, because ORFS sources this file inside a procedure
foreach name {core_left core_bottom site_width row_height die_width die_height pin_pitch_tracks notch_corner_gap} {
  set ::$name [set $name]
}

# Round to the site grid and to the row grid
proc on_sites { x } {
  global core_left site_width
  return [expr { $core_left + floor(($x - $core_left) / $site_width + 1e-6) * $site_width }]
}

proc on_rows { y } {
  global core_bottom row_height
  return [expr { $core_bottom + floor(($y - $core_bottom) / $row_height + 1e-6) * $row_height }]
}

proc on_rows_up { y } {
  global core_bottom row_height
  return [expr { $core_bottom + ceil(($y - $core_bottom) / $row_height - 1e-6) * $row_height }]
}

# Place the partitions
# The west column holds u_part0 at the south, the arm, u_part2 and u_part3,
# all mirrored so that their port edges face the spine. u_part1 sits in the
# southeast corner, unmirrored, with its port edge facing the spine as well.
set partition [$db findMaster $partition_master]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
set part3_y [on_rows [expr { $core_top - $partition_height }]]
set part2_y [on_rows_up [expr { $part3_y - $channel_height - $partition_height }]]
set part1_x [on_sites [expr { $core_right - $partition_width }]]
set partition_places [list \
  u_part0 [list $core_left $core_bottom MY] \
  u_part1 [list $part1_x $core_bottom R0] \
  u_part2 [list $core_left $part2_y MY] \
  u_part3 [list $core_left $part3_y MY]]
foreach {name place} $partition_places {
  lassign $place x y orientation
  set inst [find_instance $partition_master $name]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.2f, %.2f) %s" $name $x $y $orientation]
}

# Name the regions between the partitions
set column_right [expr { $core_left + $partition_width }]
set arm_bottom [expr { $core_bottom + $partition_height }]
set arm_top $part2_y
set notch_left [expr { $die_width - $notch_width }]
set notch_bottom [on_rows [expr { $die_height - $notch_height }]]
set hub_bottom [expr { $core_bottom + $partition_height }]
set hub_top $notch_bottom
puts [format "floorplan: arm %.2f um tall, spine %.2f um wide, channel %.2f um, hub %.2f um tall" \
  [expr { $arm_top - $arm_bottom }] [expr { $notch_left - $column_right }] \
  [expr { $part3_y - $part2_y - $partition_height }] [expr { $hub_top - $hub_bottom }]]

# Cut a span out of every row that it crosses, keeping the parts on either side
proc cut_row_span { left right bottom top } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [microns [$box yMax]] <= $bottom + 1e-3 || [microns [$box yMin]] >= $top - 1e-3
         || [microns [$box xMax]] <= $left + 1e-3 || [microns [$box xMin]] >= $right - 1e-3 } {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set step [$site getWidth]
    set orientation [$row getOrient]
    lassign [$row getOrigin] x y
    set row_right [$box xMax]
    odb::dbRow_destroy $row
    set west_sites [expr { int(floor(([dbu $left] - $x) / double($step))) }]
    if { $west_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $x $y $orientation HORIZONTAL $west_sites $step
    }
    set east_x [expr { $x + int(ceil(([dbu $right] - $x) / double($step))) * $step }]
    set east_sites [expr { ($row_right - $east_x) / $step }]
    if { $east_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orientation HORIZONTAL $east_sites $step
    }
  }
}

# Cut the notch out of the rows
cut_row_span $notch_left $die_width $notch_bottom $die_height

# Block placement and every routing layer over the notch
# The notch belongs to the beam-steering controller, so the top puts neither
# cells, wires nor its grid there.
create_blockage -region [list $notch_left $notch_bottom $die_width $die_height]
set notch_layers 0
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    odb::dbObstruction_create $block $layer [dbu $notch_left] [dbu $notch_bottom] \
      [dbu $die_width] [dbu $die_height]
    incr notch_layers
  }
}
puts [format "floorplan: notch (%.2f, %.2f) to (%.2f, %.2f) blocked for placement and on %d routing layers" \
  $notch_left $notch_bottom $die_width $die_height $notch_layers]

# Keep cells out of the plain channel between u_part2 and u_part3
create_blockage -region [list $core_left [expr { $part2_y + $partition_height }] $column_right $part3_y]

# Place the weight store at the east end of the hub
# The upper row stays unmirrored and the lower row is flipped, so that the pin
# edges of both rows face the band between them.
set sram [$db findMaster $sram_master]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set sram_places [dict create \
  upper [list [on_rows [expr { $hub_top - $result_strip_height - $sram_height }]] R0] \
  lower [list $hub_bottom MX]]
foreach {row names} $sram_rows {
  lassign [dict get $sram_places $row] y orientation
  set x [on_sites [expr { $core_right - $sram_width }]]
  foreach name [lreverse $names] {
    set inst [find_instance $sram_master $name.*]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] $x $y $orientation]
    set x [on_sites [expr { $x - $sram_gap - $sram_width }]]
  }
}

# Keep cells out of a band in front of each SRAM's pin edge
# The band blocks placement only, because the SRAM pins are Metal2 shapes on
# that edge and must stay reachable by the router.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  if { [$inst getOrient] eq "R0" } {
    set bottom [microns [$box yMin]]
    create_blockage -region [list $left [expr { $bottom - $keepout_depth }] $right $bottom]
  } else {
    set top [microns [$box yMax]]
    create_blockage -region [list $left $top $right [expr { $top + $keepout_depth }]]
  }

  # Leave no rows in the gap beside an SRAM, which the grid could not reach
  if { $right < $core_right - 1.0 } {
    cut_row_span $right [expr { $right + $sram_gap }] [microns [$box yMin]] [microns [$box yMax]]
  }
}

# Keep the placer's logic out of the spine between u_part0 and u_part1 and
# out of its junction with the hub
# Every bus to the two lower partitions, and the hub's east-west nets, pass
# there, between the west column and u_part1 and then beside the lower SRAM
# row's west end. Global placement filled that spine with hub logic (run
# top-route-6), and with TopMetal1 on its true tracks global routing
# overflowed in 34 gcells at y 979 to 1,030 um (run top-grt-7), each by one
# or two wires. The blockages are soft: the spine flops, placed beside their
# partitions before placement, stay, and repair buffers, clock buffers and
# the partitions' diodes may still be legalized there.
set lower_row_left $core_right
set lower_row_top $hub_bottom
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master && [$inst getOrient] eq "MX" } {
    set lower_row_left [expr { min($lower_row_left, [microns [[$inst getBBox] xMin]]) }]
    set lower_row_top [expr { max($lower_row_top, [microns [[$inst getBBox] yMax]]) }]
  }
}
foreach {left bottom right top} [list \
    $column_right $core_bottom $part1_x $hub_bottom \
    $column_right $hub_bottom $lower_row_left $lower_row_top] {
  set spine_blockage [odb::dbBlockage_create $block [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]]
  $spine_blockage setSoft
  puts [format "floorplan: soft placement blockage over the spine, (%.2f, %.2f) to (%.2f, %.2f)" \
    $left $bottom $right $top]
}

# Pin placement helpers
# Each pin sits on a track of its layer, every pin_pitch_tracks tracks.
proc track_pitch { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  return [microns [$layer getPitch]]
}

proc pin_shape { layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [microns [$layer getWidth]]
  set length [expr { ceil([$layer getArea] / $width / 0.005) * 0.005 }]
  return [list $width $length]
}

# Ports of one interface, in bit order
proc ports_of { patterns } {
  set keyed {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set bit [expr { [regexp {\[(\d+)\]$} $name -> index] ? $index : -1 }]
        lappend keyed [list [lsearch -exact $patterns $pattern] [regsub {\[\d+\]$} $name ""] $bit $name]
        break
      }
    }
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -dictionary -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  if { [llength $ordered] == 0 } {
    error "floorplan: no port matches $patterns"
  }
  return $ordered
}

# Place ports in a line along one die edge, centred on a point of that edge
proc place_edge_pins { names edge layer_name centre } {
  global pin_pitch_tracks die_width die_height
  lassign [pin_shape $layer_name] width length
  set track [track_pitch $layer_name]
  set pitch [expr { $pin_pitch_tracks * $track }]
  set start [expr { round(($centre - ([llength $names] - 1) * $pitch / 2.0) / $track) * $track }]
  set position $start
  foreach name $names {
    switch $edge {
      west { set location [list 0 $position]; set size [list $length $width] }
      east { set location [list $die_width $position]; set size [list $length $width] }
      south { set location [list $position 0]; set size [list $width $length] }
      north { set location [list $position $die_height]; set size [list $width $length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr { $position + $pitch }]
  }
  puts [format "floorplan: %d ports on %s along the %s edge, %.2f to %.2f um" \
    [llength $names] $layer_name $edge $start [expr { $position - $pitch }]]
}

# Put the snapshot port on the west edge of the arm
# Consecutive ports alternate between the two layers, so each layer carries a
# port on every second of its tracks.
set snapshot_ports [ports_of {snap_valid snap_ready snap_data*}]
set arm_centre [expr { ($arm_bottom + $arm_top) / 2.0 }]
set layer_ports [dict create]
foreach name $snapshot_ports index [lsearch -all $snapshot_ports *] {
  dict lappend layer_ports [lindex $snapshot_layers [expr { $index % 2 }]] $name
}
set track [track_pitch [lindex $snapshot_layers 0]]
foreach layer_name $snapshot_layers offset [list 0.0 $track] {
  place_edge_pins [dict get $layer_ports $layer_name] west $layer_name [expr { $arm_centre + $offset }]
}

# Place ports in a line along one of the notch's inner edges, from its inner corner
# The notch's edges lie inside the die, so each pin is placed whole, with its
# outer end on the edge.
proc place_notch_pins { names edge layer_name } {
  global pin_pitch_tracks notch_left notch_bottom notch_corner_gap
  lassign [pin_shape $layer_name] width length
  set track [track_pitch $layer_name]
  set pitch [expr { $pin_pitch_tracks * $track }]
  set start [expr { $edge eq "south" ? $notch_left : $notch_bottom }]
  set position [expr { ceil(($start + $notch_corner_gap) / $track) * $track }]
  set first $position
  foreach name $names {
    if { $edge eq "south" } {
      set location [list $position [expr { $notch_bottom - $length / 2.0 }]]
      set size [list $width $length]
    } else {
      set location [list [expr { $notch_left - $length / 2.0 }] $position]
      set size [list $length $width]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    set position [expr { $position + $pitch }]
  }
  puts [format "floorplan: %d ports on %s along the notch's %s edge, %.2f to %.2f um" \
    [llength $names] $layer_name $edge $first [expr { $position - $pitch }]]
  return [expr { $position + 8 * $pitch }]
}
foreach name {notch_left notch_bottom} {
  set ::$name [set $name]
}

# Put the result ports on the notch's south edge and the register port on its west edge
set result_ports [ports_of {res_valid res_ready res_data*}]
set register_ports [ports_of {clk_reg rst_reg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*}]
set result_end [place_notch_pins $result_ports south $end_pin_layer]
set register_end [place_notch_pins $register_ports west $side_pin_layer]

# Put the core clock and reset at the head of the spine, next to the notch
set spine_centre [expr { ($column_right + $notch_left) / 2.0 }]
place_edge_pins [ports_of {clk_core rst_core_n}] north $end_pin_layer $spine_centre

# Put the scan outputs where their chains end
# Chains 0 and 1 end at the west end of the arm, below and above the
# snapshot ports, and chains 2 and 3 in the hub, beyond the result and
# register ports.
set side_track [track_pitch $side_pin_layer]
set band_gap [expr { 8 * $side_track }]
set snapshot_low [expr { $arm_centre - [llength $snapshot_ports] * $side_track }]
set snapshot_high [expr { $arm_centre + [llength $snapshot_ports] * $side_track }]
place_edge_pins {scan_out[0]} west $side_pin_layer [expr { $snapshot_low - $band_gap }]
place_edge_pins {scan_out[1]} west $side_pin_layer [expr { $snapshot_high + $band_gap }]
set end_track [track_pitch $end_pin_layer]
lassign [pin_shape $end_pin_layer] width length
place_pin -pin_name {scan_out[2]} -layer $end_pin_layer -location [list $result_end [expr { $notch_bottom - $length / 2.0 }]] \
  -pin_size [list $width $length]
lassign [pin_shape $side_pin_layer] width length
place_pin -pin_name {scan_out[3]} -layer $side_pin_layer -location [list [expr { $notch_left - $length / 2.0 }] $register_end] \
  -pin_size [list $length $width]

# Put the scan inputs and test controls at the foot of the spine
place_edge_pins [ports_of {scan_en test_mode scan_in*}] south $end_pin_layer $spine_centre

# Swap the flops for scan flops now, because the scan swap fails once the grid is built
swap_scan_flops scan_en
