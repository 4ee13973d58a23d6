# Antenna areas of a hardened block's pins, written into its abstract

# OpenROAD's abstract (write_abstract_lef) states no antenna area, so the
# top's antenna repair and check_antennas, sign-off's among them, do not see
# the gates behind the block's inputs nor the drivers behind its outputs. This
# procedure adds to each signal pin of the abstract the areas that the block's
# own cells give the net of that pin: ANTENNAGATEAREA, the sum of the gate
# areas of the inputs on it, and ANTENNADIFFAREA, the sum of the diffusion
# areas of the outputs and antenna diodes on it, as the cells' LEF states them.
# An output's diffusion is stated only where the block's own wire joins it to
# the pin on the pin's layer or below: the top's checker counts a pin's
# diffusion from the pin's layer up, and in release-6's partition 83 of 139
# outputs were joined to their drivers only through Metal4 or Metal5, so the
# abstract stated diffusion on layers where the wafer has none, and the top's
# checks passed a gate on row_data[35] that the strict antenna check read at
# 265.2 against 200. An output with no diffusion so joined is stated without
# it, and its count is printed. The same holds for an input, whose diffusion
# is the diode that the block puts beside the port: the count of inputs
# stated without diffusion is printed too. The block's own wire up to its pin is not
# stated (no ANTENNAPARTIALMETALAREA): OpenROAD's checker does not read it.

# {master {pin {gate diff}}} from the cells' LEF files
proc abstract_antenna_cell_areas { lef_files } {
  set areas {}
  foreach lef_file $lef_files {
    set channel [open $lef_file]
    set master ""
    set pin ""
    while { [gets $channel line] >= 0 } {
      set words [regexp -all -inline {\S+} $line]
      set word [lindex $words 0]
      if { $word eq "MACRO" } {
        set master [lindex $words 1]
        set pin ""
      } elseif { $word eq "PIN" && $master ne "" } {
        set pin [lindex $words 1]
      } elseif { $word eq "END" && $pin ne "" && [lindex $words 1] eq $pin } {
        set pin ""
      } elseif { $word in {ANTENNAGATEAREA ANTENNADIFFAREA} && $pin ne "" } {
        set index [expr { $word eq "ANTENNAGATEAREA" ? 0 : 1 }]
        set pair [expr { [dict exists $areas $master $pin] ? [dict get $areas $master $pin] : {0.0 0.0} }]
        lset pair $index [expr { [lindex $pair $index] + [lindex $words 1] }]
        dict set areas $master $pin $pair
      }
    }
    close $channel
  }
  if { [dict size $areas] == 0 } {
    error "abstract_antenna: no antenna areas in $lef_files"
  }
  return $areas
}

# The instance pins that the block's wire joins to a block pin on the pin's
# layer or below, as a dict keyed by the pin's id
# The routed wire is read with dbWireDecoder: each point is a node at its
# layer's routing level, a segment joins its two points, a via joins its two
# layers' points where both lie at or below the pin's level, and a point that
# lies on a segment of its level joins that segment (the router starts a
# branch in the middle of another segment). A pin joins the nodes and segments
# of its level that touch its shapes.
proc abstract_antenna_joined_iterms { net bterm } {
  set pin_level 0
  set pin_boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set pin_level [expr { max($pin_level, $level) }]
      lappend pin_boxes [list $level [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set wire [$net getWire]
  if { $wire eq "NULL" || $pin_level == 0 } {
    return {}
  }
  # Nodes and segments at or below the pin's level
  set parent [dict create]
  set segments {}
  set nodes {}
  set dec [odb::dbWireDecoder]
  $dec begin $wire
  set prev ""
  set level 0
  while { 1 } {
    set op [$dec next]
    if { $op == $odb::dbWireDecoder_END_DECODE } {
      break
    } elseif { $op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
      set level [[$dec getLayer] getRoutingLevel]
      set prev ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      lassign [expr { $op == $odb::dbWireDecoder_POINT ? [$dec getPoint] : [$dec getPoint_ext] }] x y
      set node [list $x $y $level]
      if { $level <= $pin_level } {
        if { ![dict exists $parent $node] } {
          dict set parent $node $node
          lappend nodes $node
        }
        if { $prev ne "" && [lindex $prev 2] == $level } {
          lappend segments [list $level [lindex $prev 0] [lindex $prev 1] $x $y $prev]
          abstract_antenna_union parent $prev $node
        }
      }
      set prev $node
    } elseif { $op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA } {
      set via [expr { $op == $odb::dbWireDecoder_VIA ? [$dec getVia] : [$dec getTechVia] }]
      set bottom [[$via getBottomLayer] getRoutingLevel]
      set top [[$via getTopLayer] getRoutingLevel]
      set level [expr { $level == $bottom ? $top : $bottom }]
      if { $prev eq "" } {
        continue
      }
      set node [list [lindex $prev 0] [lindex $prev 1] $level]
      if { $top <= $pin_level } {
        if { ![dict exists $parent $node] } {
          dict set parent $node $node
          lappend nodes $node
        }
        abstract_antenna_union parent $prev $node
      }
      set prev $node
    }
  }
  # A point on a segment of its level joins it
  foreach node $nodes {
    lassign $node x y level
    foreach segment $segments {
      lassign $segment seg_level x1 y1 x2 y2 end
      if { $seg_level == $level && $x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2) } {
        abstract_antenna_union parent $node $end
      }
    }
  }
  # The nodes that touch the block pin
  set roots {}
  foreach box $pin_boxes {
    lassign $box box_level bx1 by1 bx2 by2
    foreach node $nodes {
      lassign $node x y level
      if { $level == $box_level && $x >= $bx1 && $x <= $bx2 && $y >= $by1 && $y <= $by2 } {
        dict set roots [abstract_antenna_find parent $node] 1
      }
    }
    foreach segment $segments {
      lassign $segment seg_level x1 y1 x2 y2 end
      if { $seg_level == $box_level && max($x1, $x2) >= $bx1 && min($x1, $x2) <= $bx2 && max($y1, $y2) >= $by1 && min($y1, $y2) <= $by2 } {
        dict set roots [abstract_antenna_find parent $end] 1
      }
    }
  }
  # The instance pins whose shapes' bounding box holds a node joined to the
  # block pin on the level of the pin's lowest shape
  set joined {}
  foreach iterm [$net getITerms] {
    set iterm_level 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getRoutingLevel] > 0
             && ($iterm_level == 0 || [$layer getRoutingLevel] < $iterm_level) } {
          set iterm_level [$layer getRoutingLevel]
        }
      }
    }
    set rect [$iterm getBBox]
    foreach node $nodes {
      lassign $node x y level
      if { $level == $iterm_level && $x >= [$rect xMin] && $x <= [$rect xMax] && $y >= [$rect yMin] && $y <= [$rect yMax]
           && [dict exists $roots [abstract_antenna_find parent $node]] } {
        dict set joined [$iterm getId] 1
        break
      }
    }
  }
  return $joined
}

proc abstract_antenna_find { parent_name node } {
  upvar $parent_name parent
  while { [dict get $parent $node] ne $node } {
    set node [dict get $parent $node]
  }
  return $node
}

proc abstract_antenna_union { parent_name a b } {
  upvar $parent_name parent
  set root_a [abstract_antenna_find parent $a]
  set root_b [abstract_antenna_find parent $b]
  if { $root_a ne $root_b } {
    dict set parent $root_a $root_b
  }
}

# Add the areas to the abstract at lef_path; returns the counts
# {inputs, outputs with diffusion, outputs without}
proc abstract_antenna_areas { lef_path cell_lef_files } {
  set cell_areas [abstract_antenna_cell_areas $cell_lef_files]
  set block [ord::get_db_block]

  # Areas on each block pin's net
  set pin_areas {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set gate 0.0
    set diff 0.0
    set joined [abstract_antenna_joined_iterms $net $bterm]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      if { ![dict exists $cell_areas {*}$key] } {
        continue
      }
      lassign [dict get $cell_areas {*}$key] cell_gate cell_diff
      set gate [expr { $gate + $cell_gate }]
      if { [dict exists $joined [$iterm getId]] } {
        set diff [expr { $diff + $cell_diff }]
      }
    }
    dict set pin_areas [$bterm getName] [list [$bterm getIoType] $gate $diff]
  }

  # Rewrite the abstract, with the areas after each signal pin's USE line
  set channel [open $lef_path]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set pin ""
  set inputs 0
  set outputs 0
  set bare {}
  set bare_inputs {}
  foreach line $lines {
    lappend kept $line
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "PIN" } {
      set pin [lindex $words 1]
      continue
    }
    if { $pin eq "" || [lindex $words 0] ne "USE" } {
      continue
    }
    set name [string map {\\ {}} $pin]
    set pin ""
    if { [lindex $words 1] ni {SIGNAL CLOCK} } {
      continue
    }
    if { ![dict exists $pin_areas $name] } {
      error "abstract_antenna: pin $name of $lef_path has no net in the block"
    }
    lassign [dict get $pin_areas $name] io_type gate diff
    if { $diff > 0 } {
      lappend kept [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if { $gate > 0 } {
      lappend kept "    ANTENNAMODEL OXIDE1 ;"
      lappend kept [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if { $io_type eq "INPUT" } {
      if { $gate <= 0 } {
        error "abstract_antenna: input $name of the block reaches no gate"
      }
      incr inputs
      if { $diff <= 0 } {
        lappend bare_inputs $name
      }
    } elseif { $io_type eq "OUTPUT" } {
      if { $diff > 0 } {
        incr outputs
      } else {
        lappend bare $name
      }
    }
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  puts "abstract_antenna: [llength $bare_inputs] of $inputs inputs without diffusion joined on the pin's layer or below[expr { [llength $bare_inputs] ? ": [join [lrange $bare_inputs 0 19] { }][expr { [llength $bare_inputs] > 20 ? { ...} : {} }]" : {} }]"
  puts "abstract_antenna: [llength $bare] outputs without diffusion joined on the pin's layer or below[expr { [llength $bare] ? ": [join [lrange $bare 0 19] { }][expr { [llength $bare] > 20 ? { ...} : {} }]" : {} }]"
  return [list $inputs $outputs [llength $bare]]
}
