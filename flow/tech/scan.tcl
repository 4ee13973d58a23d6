# Scan insertion

# Swap every flop for its scan twin, with scan data on the flop's own D
# Scan data stays on D until the chains are stitched, so the unstitched
# netlist has exactly the paths of the functional one.
proc swap_scan_flops { scan_enable } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if { $enable_net eq "NULL" } {
    set enable_net [odb::dbNet_create $block $scan_enable]
    [$block findBTerm $scan_enable] connect $enable_net
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if { ![string match sg13g2_df* $name] } {
      continue
    }
    set twin [$db findMaster [regsub {^sg13g2_df} $name sg13g2_sdf]]
    if { $twin eq "NULL" } {
      error "swap_scan_flops: $name has no scan twin"
    }

    set connections {}
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
        dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    [$scan_inst findITerm SCD] connect [dict get $connections D]
    incr swapped
  }
  puts "swap_scan_flops: $swapped flops swapped for scan flops"
  return $swapped
}

# Scan flops of the block
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL" } {
      lappend flops $inst
    }
  }
  return $flops
}

# Output net of an instance pin, made if the pin has none
proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { [$iterm getNet] eq "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_net_[incr ::scan_nets]"]
    $iterm connect $net
  }
  return [$iterm getNet]
}

# Buffer on a port, made if the port has none
# An input port's buffer is the one buffer that its net feeds. An output port
# gets a new buffer between the port and whatever drove it.
proc port_buffer { term name } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_buf_* [[$inst getMaster] getName]] && [llength [$net getITerms]] == 1 } {
      return $inst
    }
  }

  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  if { [$term getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
  } else {
    $term disconnect
    set port_net [odb::dbNet_create $block "${name}_port"]
    $term connect $port_net
    [$buffer findITerm X] connect $port_net
    [$buffer findITerm A] connect $net
  }
  return $buffer
}

# Remove a net, and its driving tie cell, once nothing reads it
proc remove_if_unloaded { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match sg13g2_tie* [[$inst getMaster] getName]] } {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

# Stitch the scan flops into chains by location, each ending in a lockup latch
# Chain k takes the k-th band of flops from the south. It runs east along the
# lower half of its band and back west along the upper half, so both of its
# ends lie near the west edge, where the scan ports are.
proc stitch_scan_chains { count scan_in scan_out lockup_master { column_width 40.0 } } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set column [expr { round($column_width * $dbu) }]

  set by_height {}
  foreach flop [scan_flops] {
    lassign [$flop getLocation] x y
    lappend by_height [list $y $x $flop]
  }
  set by_height [lsort -integer -index 0 [lsort -integer -index 1 $by_height]]
  set total [llength $by_height]
  if { $total < 2 * $count } {
    error "stitch_scan_chains: only $total scan flops for $count chains"
  }

  for { set k 0 } { $k < $count } { incr k } {
    set band [lrange $by_height [expr { $k * $total / $count }] [expr { ($k + 1) * $total / $count - 1 }]]
    set half [expr { [llength $band] / 2 }]

    # Order each half in columns, alternating direction, out east then back west
    set order {}
    foreach part [list [lrange $band 0 [expr { $half - 1 }]] [lrange $band $half end]] direction {east west} {
      set keyed {}
      foreach entry $part {
        lassign $entry y x flop
        set lane [expr { $x / $column }]
        set along [expr { $lane % 2 == ($direction eq "east" ? 0 : 1) ? $y : -$y }]
        lappend keyed [list [expr { $direction eq "east" ? $lane : -$lane }] $along $x $flop]
      }
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend order [lindex $entry 3]
      }
    }

    # Enter the chain from the scan_in port's buffer
    set in_term [$block findBTerm "$scan_in\[$k\]"]
    set out_term [$block findBTerm "$scan_out\[$k\]"]
    if { $in_term eq "NULL" || $out_term eq "NULL" } {
      error "stitch_scan_chains: no port $scan_in\[$k\] or $scan_out\[$k\]"
    }
    set in_buffer [port_buffer $in_term "scan_in_buffer_$k"]
    set previous [pin_net $in_buffer X]

    # Connect scan data through the chain
    foreach flop $order {
      set data [$flop findITerm SCD]
      $data disconnect
      $data connect $previous
      set previous [pin_net $flop Q]
    }

    # End the chain in a lockup latch open on the low phase of the last flop's clock
    set last [lindex $order end]
    set latch [odb::dbInst_create $block [$db findMaster $lockup_master] "scan_lockup_$k"]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$k"]
    [$latch findITerm RESET_B] connect [pin_net $tie L_HI]
    [$latch findITerm D] connect $previous
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]

    # Drive the scan_out port's buffer from the latch instead of the netlist's constant
    set out_buffer [port_buffer $out_term "scan_out_buffer_$k"]
    set constant [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect [pin_net $latch Q]
    remove_if_unloaded $constant

    # Put the latch beside the last flop and new port buffers beside their ports
    lassign [$last getLocation] x y
    foreach inst [list $latch $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    foreach inst [list $in_buffer $out_buffer] term [list $in_term $out_term] {
      if { ![$inst isPlaced] } {
        set box [$term getBBox]
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
      }
    }
    puts "stitch_scan_chains: chain $k has [llength $order] flops, from [[lindex $order 0] getName] to [$last getName]"
  }
}
