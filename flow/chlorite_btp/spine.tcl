# Spine register placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/util.tcl
set block [ord::get_db_block]

# Each spine flop goes in the row of the partition pin that it serves, and the
# flops of one row line up away from the partition's port edge. They stay
# fixed, so that the placer keeps the hop to every partition pin short. Fences
# around the stages made global placement diverge (GPL-0304).

# Find the partition pin on a flop's output or input
proc partition_pin_of { flop partition } {
  foreach pin {Q D} {
    set net [[$flop findITerm $pin] getNet]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] eq $partition } {
        return $iterm
      }
    }
  }
  return ""
}

# Find the row under a point in the spine
proc row_at { x y } {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { [$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax] } {
      return $row
    }
  }
  return ""
}

# Line up each stage's flops along its partition's port edge
foreach {stage name} $spine_stages {
  set partition [find_instance $partition_master $name]
  set box [$partition getBBox]
  set facing_east [expr { [$partition getOrient] eq "MY" }]
  set edge [expr { $facing_east ? [$box xMax] + [dbu $spine_edge_gap] : [$box xMin] - [dbu $spine_edge_gap] }]
  set cursors [dict create]
  set placed 0
  foreach inst [$block getInsts] {
    if { ![string match "$stage\[./\]*" [$inst getName]] || [$inst findITerm SCD] eq "NULL" } {
      continue
    }
    set pin [partition_pin_of $inst $partition]
    if { $pin eq "" } {
      error "spine: [$inst getName] reaches no pin of $name"
    }
    set pin_box [$pin getBBox]
    set row [row_at [expr { $facing_east ? $edge : $edge - 1 }] [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]]
    if { $row eq "" } {
      error "spine: no row beside the pin of [$inst getName]"
    }
    set y [[$row getBBox] yMin]
    set width [[$inst getMaster] getWidth]
    set x [expr { [dict exists $cursors $y] ? [dict get $cursors $y] : $edge }]
    if { $facing_east } {
      dict set cursors $y [expr { $x + $width }]
    } else {
      set x [expr { $x - $width }]
      dict set cursors $y $x
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr placed
  }
  set depth 0
  dict for {y cursor} $cursors {
    set depth [expr { max($depth, abs($cursor - $edge)) }]
  }
  puts [format "spine: %d flops of %s placed beside %s, in %d rows, up to %.2f um from its edge" \
    $placed $stage $name [dict size $cursors] [microns $depth]]
}
