# Chlorite-BTP scan stitching

# Top chain k runs from scan_in[k] through chain k of u_part0 to u_part3, as
# the RTL connects them, then through the top's own segment k, and ends in a
# flop beside scan_out[k]. The clk_reg flops lead top segment 3, between two
# lockup latches: one on the top's clk_core ahead of them, so that the chain's
# crossing into clk_reg starts at a top-level cell rather than inside u_part3,
# and one on clk_reg before the segment's core flops.

source [file dirname [info script]]/../tech/scan.tcl

# Clock port that a flop's clock pin comes from, through buffers and clock gates
proc clock_port_of { flop } {
  set net [[$flop findITerm CLK] getNet]
  while { $net ne "NULL" } {
    if { [llength [$net getBTerms]] > 0 } {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Order flops in columns, from the column nearest the spine outward, alternating direction
proc columns_outward { flops column direction } {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set lane [expr { $direction eq "west" ? -($x / $column) : $x / $column }]
    lappend keyed [list $lane $y $flop]
  }
  set order {}
  set lane_index -1
  set previous_lane ""
  set current {}
  foreach entry [lsort -integer -index 0 [lsort -integer -decreasing -index 1 $keyed]] {
    lassign $entry lane y flop
    if { $lane ne $previous_lane } {
      if { $lane_index % 2 == 1 } {
        set current [lreverse $current]
      }
      set order [concat $order $current]
      set current {}
      set previous_lane $lane
      incr lane_index
    }
    lappend current $flop
  }
  if { $lane_index % 2 == 1 } {
    set current [lreverse $current]
  }
  return [concat $order $current]
}

# Split flops in two halves by one coordinate
proc halves { flops index } {
  set keyed {}
  foreach flop $flops {
    lappend keyed [list [lindex [$flop getLocation] $index] $flop]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set half [expr { [llength $sorted] / 2 }]
  return [list [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]]
}

proc stitch_top_scan_chains { count lockup_master end_master { column_width 40.0 } } {
  if { $count != 4 } {
    error "stitch_top_scan_chains: the floorplan has four chain regions, not $count"
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr { round($column_width * $dbu) }]
  set last_partition [$block findInst u_part3]
  if { $last_partition eq "NULL" } {
    error "stitch_top_scan_chains: no instance u_part3"
  }

  # Split the top's scan flops by clock
  set core_flops {}
  set register_flops {}
  foreach flop [scan_flops] {
    switch -- [clock_port_of $flop] {
      clk_core { lappend core_flops $flop }
      clk_reg { lappend register_flops $flop }
      default { error "stitch_top_scan_chains: [$flop getName] has no clock port" }
    }
  }
  puts "stitch_top_scan_chains: [llength $core_flops] core flops, [llength $register_flops] register-port flops"

  # Split the core flops into west and east halves, each into lower and upper
  # Chains 0 and 1 run west from the spine through the arm, chains 2 and 3
  # east through the hub, each from the column nearest the spine outward, so
  # that every link is short and each chain ends beside its scan_out pin.
  lassign [halves $core_flops 0] west_flops east_flops
  lassign [halves $west_flops 1] west_lower west_upper
  lassign [halves $east_flops 1] east_lower east_upper
  set segments [list \
    [columns_outward $west_lower $column west] \
    [columns_outward $west_upper $column west] \
    [columns_outward $east_lower $column east] \
    [columns_outward $east_upper $column east]]

  set clock_net [[$block findBTerm clk_core] getNet]
  for { set k 0 } { $k < $count } { incr k } {
    set out_term [$block findBTerm "scan_out\[$k\]"]
    set head_iterm [$last_partition findITerm "scan_out\[$k\]"]
    if { $out_term eq "NULL" || $head_iterm eq "NULL" } {
      error "stitch_top_scan_chains: no port scan_out\[$k\] or pin u_part3/scan_out\[$k\]"
    }
    set previous [pin_net $last_partition "scan_out\[$k\]"]

    set segment [lindex $segments $k]

    # Lead chain 3 with the register-port flops and a lockup latch
    set order $segment
    if { $k == $count - 1 && [llength $register_flops] > 0 } {
      set order [concat [columns_outward $register_flops $column east] $segment]
    }
    set latch_after ""
    if { $k == $count - 1 && [llength $register_flops] > 0 } {
      set latch_after [lindex $order [expr { [llength $register_flops] - 1 }]]

      # Cross into clk_reg from a lockup latch on the top's clk_core, placed at
      # the first register-port flop. It is open on the same low phase as
      # u_part3's own lockup latch, so the chain keeps its length in shift
      # cycles, and the clk_core to clk_reg crossing, which keeps its
      # set_max_delay, starts at a top-level cell in flat timing and on the
      # partitions' views alike, where from u_part3's latch the views could only
      # start it at the partition's clock pin, inner clock tree included.
      set first [lindex $order 0]
      set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_crossing_$k"]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_crossing_tie_$k"]
      [$latch findITerm RESET_B] connect [pin_net $tie L_HI]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect $clock_net
      lassign [$first getLocation] x y
      foreach inst [list $latch $tie] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
      }
      set previous [pin_net $latch Q]
    }

    foreach flop $order {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [pin_net $flop Q]
      if { $flop eq $latch_after } {
        set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_register_$k"]
        set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_register_tie_$k"]
        [$latch findITerm RESET_B] connect [pin_net $tie L_HI]
        [$latch findITerm D] connect $previous
        [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
        lassign [$flop getLocation] x y
        foreach inst [list $latch $tie] {
          $inst setLocation $x $y
          $inst setPlacementStatus PLACED
        }
        set previous [pin_net $latch Q]
      }
    }

    # End the chain in a flop beside scan_out[k], clocked from the core clock's root
    set box [$out_term getBBox]
    set end_flop [odb::dbInst_create $block [$db findMaster $end_master] "scan_out_flop_$k"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_out_flop_tie_$k"]
    [$end_flop findITerm RESET_B] connect [pin_net $tie L_HI]
    [$end_flop findITerm CLK] connect $clock_net
    [$end_flop findITerm D] connect $previous
    set out_buffer [port_buffer $out_term "scan_out_buffer_$k"]
    set constant [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [pin_net $end_flop Q]
    if { $constant ne "NULL" } {
      remove_if_unloaded $constant
    }
    set die [$block getDieArea]
    set inward [expr { 20 * $dbu }]
    set x [expr { [$box xMin] < [$die xMax] / 2 ? [$box xMax] + $inward : [$box xMin] - $inward }]
    foreach inst [list $end_flop $tie $out_buffer] {
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus PLACED
    }
    puts "stitch_top_scan_chains: chain $k has [llength $order] top flops after u_part3, from\
      [[lindex $order 0] getName] to [[lindex $order end] getName], and ends in [$end_flop getName]"
  }
}
