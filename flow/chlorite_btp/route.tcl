# Chlorite-BTP repair at global route

source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../tech/repair.tcl

# Buffer every SRAM input whose driver stands far from its pin
# Run top-route-3 drove the weight store's data and enable pins from up to
# 700 um away, and its final layout had 13 SRAM pins over the macro's slew
# limit at the fast corner (0.38 ns) and A_REN at 1.33 ns against 0.60 at the
# slow one. As in the partition, a buffer beside the pin, just beyond the
# placement keep-out in front of the pin edge, takes the macro's load off the
# long wire.
set sram_input_reach 300.0
set sram_input_buffer sg13g2_buf_4
set sram_input_offset [expr { $keepout_depth + 5.0 }]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize once first, so that insert_buffer finds the detailed placer's grid
detailed_placement {*}$::env(LEGALIZE_ARGS)
set far_input [expr { round($sram_input_reach * $dbu) }]
set buffered 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $sram_master } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr { abs([$pin_box xCenter] - [$driver_box xCenter]) + abs([$pin_box yCenter] - [$driver_box yCenter]) }]
    if { $distance <= $far_input } {
      continue
    }
    # Start the buffer beyond the keep-out, since the legalizer stops on a point inside the macro
    set macro_box [$inst getBBox]
    set step [expr { [$pin_box yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2 ? -$sram_input_offset : $sram_input_offset }]
    incr buffered
    insert_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -buffer_cell $sram_input_buffer -buffer_name sram_input_buffer_$buffered -net_name sram_input_net_$buffered \
      -location [list [expr { [$pin_box xCenter] / double($dbu) }] [expr { [$pin_box yCenter] / double($dbu) + $step }]]
  }
}
puts "route: $buffered SRAM inputs buffered beside their pins"

# Diodes beside the gates that repair puts on partition outputs
# The diodes that flow/chlorite_btp/partition_diodes.tcl puts beside each
# gate that a partition drives are placed before this repair, and a hold
# buffer that repair puts in front of such a gate takes the gate's place on
# the partition's net, up to 140 um from the diode. In run top-route-10 six
# such hold buffers in the spine, fed by u_part2 and u_part3, carried all 56
# of the strict antenna check's markers over 1.1 times the limit
# (hold32172/A at 359.4 on row_data[205]). Each gate on a partition's net
# with no diode within 10 um now gets one, once repair and its legalization
# are done. Each new diode is legalized alone, every other cell locked, so
# that it takes the nearest free site: added before the legalization of
# the repair's cells, as in commit 22dce6c, the diodes were pushed a median
# of 40 um and up to 400 um from their gates, and the second round added
# 478 more for the same gates.
source [file dirname [info script]]/../tech/block_diodes.tcl
proc add_repair_diodes { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  set added [block_sink_diodes partition_repair_diode 10.0]
  set new {}
  foreach diode $added {
    dict set new [$diode getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  # Distance from each new diode to the nearest gate on its net
  set far 0
  set farthest 0
  foreach diode $added {
    lassign [$diode getLocation] x y
    set nearest ""
    foreach iterm [[[$diode findITerm A] getNet] getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp" || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] ix iy
      set distance [expr { (abs($ix - $x) + abs($iy - $y)) / double($dbu) }]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
      }
    }
    if { $nearest ne "" && $nearest > 10.0 } {
      incr far
    }
    if { $nearest ne "" && $nearest > $farthest } {
      set farthest $nearest
    }
  }
  puts [format "route: %d diodes beside gates that repair put on partition outputs, %d over 10 um from their gate, %.1f um at most" \
    [llength $added] $far $farthest]
}

# Repair with global-route parasitics, hold in both modes
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_hold_in_both_modes
keep_port_drives

# Legalize the new cells and route their nets
# Repair with the slow corner's wire capacitance buffers long nets along
# their routes, and run top-route-4 put three such buffers where no row lay
# within the placement's search window (DPL-0036 on wire28006, wire28013 and
# wire28014). They are listed, and this legalization searches the whole die.
proc list_cells_off_rows { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_spans [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set off 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [$inst getLocation] x y
    set on_row 0
    if { [dict exists $row_spans $y] } {
      foreach span [dict get $row_spans $y] {
        if { [lindex $span 0] <= $x && $x < [lindex $span 1] } {
          set on_row 1
          break
        }
      }
    }
    if { !$on_row } {
      incr off
      puts [format "route: %s off the rows at (%.1f, %.1f)" [$inst getName] \
        [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
    }
  }
  puts "route: $off cells off the rows"
}
list_cells_off_rows
global_route -start_incremental
detailed_placement -max_displacement {7000 1100}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Repair again on the legalized cells, where legalization broke timing
# Repair buffers that land over an SRAM or in the row-less gap between two
# SRAMs are moved to the nearest row. In run top-route-8 the legalization
# moved 36 such buffers up to 121 um, which left their drivers on the whole
# wire again: an a221oi_1 drove 0.227 pF at 4.4 ns of slew, and setup read
# -3.25 ns and hold -0.32 ns at the end of the stage. Where setup now misses
# the stage's margin (-0.20 ns) or hold misses at all, a second round repairs
# on the legalized placement, and every net is routed again from the start:
# an incremental global route after such a round (350 buffers on 299 nets)
# ran 25 minutes at the notch's corner and was stopped.
set stage_setup_margin -0.20
proc report_route_slack { step } {
  estimate_parasitics -global_routing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  puts [format "route: after %s, setup %.3f ns, hold %.3f ns" $step $setup $hold]
  return [list $setup $hold]
}
# Each round's own legalization can break timing again in the crowded
# spine: in run grt-probe-1 the second round repaired to -0.090 ns, and its
# legalization then moved a gate of u_track.u_angle 166 um from its
# neighbours, which ended the stage at -0.763 ns. So the rounds repeat, up
# to four in all, until the legalized placement meets the stage's margin.
lassign [report_route_slack legalization] legal_setup legal_hold
set round 1
while { ($legal_setup < $stage_setup_margin || $legal_hold < 0.0) && $round < 4 } {
  incr round
  puts "route: repair round $round"
  repair_design_helper
  repair_timing_helper -setup
  repair_hold_in_both_modes
  keep_port_drives
  list_cells_off_rows
  detailed_placement -max_displacement {7000 1100}
  global_route -congestion_iterations 30 -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair$round.rpt -verbose
  lassign [report_route_slack "legalization of round $round"] legal_setup legal_hold
}
if { $round == 1 } {
  puts "route: no second repair round"
}

# Diodes beside the gates that repair put on partition outputs
add_repair_diodes
report_route_slack "diodes beside repair's gates"

# Add diodes where the global routes break the antenna rules
# The margin of 30% leaves fewer violations for the rounds after detailed
# routing: without it, run top-route-2 found 107 after its first detailed
# route and still 5 after the third round of repair, each round 8 minutes.
repair_antennas -iterations 5 -ratio_margin 30

# Add diodes at SRAM inputs where the checker's ratio and the ratio inside
# the macro together come within 20% of the limit (flow/tech/sram_diodes.tcl)
source [file dirname [info script]]/../tech/sram_diodes.tcl
place_sram_pin_diodes sram_pin_diode 20 $::env(ADDITIONAL_LEFS) $sram_input_offset
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the repaired timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
