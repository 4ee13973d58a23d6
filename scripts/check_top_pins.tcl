# Top pin sides

# Ports held to the notch's inner edges and to the die's west edge
set notch_patterns {res_* reg_* clk_reg rst_reg_n}
set west_patterns {snap_*}

# A pin edge may miss the edge it sits on by this much, in um
set tolerance 0.01

# Misses listed by name under each FAIL line
set listed_misses 5

set failures 0
proc fail { message } {
  puts "check_top_pins: FAIL $message"
  incr ::failures
}
proc pass { message } {
  puts "check_top_pins: ok   $message"
}
proc finish {} {
  if { $::failures } {
    puts "check_top_pins: FAILED"
    exit 1
  }
  puts "check_top_pins: PASS"
  exit 0
}

# Read the database
if { ![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq "" } {
  fail "CHECK_ODB is not set"
  finish
}
if { ![file readable $::env(CHECK_ODB)] } {
  fail "database $::env(CHECK_ODB) cannot be read"
  finish
}
puts "check_top_pins: reading $::env(CHECK_ODB)"
if { [catch { read_db $::env(CHECK_ODB) } message] } {
  fail "database $::env(CHECK_ODB) does not load: $message"
  finish
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  fail "database $::env(CHECK_ODB) holds no block"
  finish
}

# Apply a test case's changes to the database
# The case runs in its own scope, so that its variables leave the check's alone.
if { [info exists ::env(CHECK_PRE_TCL)] && $::env(CHECK_PRE_TCL) ne "" } {
  puts "check_top_pins: applying $::env(CHECK_PRE_TCL)"
  if { [catch { apply {{path} { source $path }} $::env(CHECK_PRE_TCL) } message] } {
    fail "$::env(CHECK_PRE_TCL) does not run: $message"
    finish
  }
}

set dbu [$block getDbUnitsPerMicron]
set slack [expr { round($tolerance * $dbu) }]
proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_left die_bottom die_right die_top
puts "check_top_pins: die ([um $die_left], [um $die_bottom]) to ([um $die_right], [um $die_top]), tolerance $tolerance um"

# Find the notch: the placement blockage in the die's northeast corner
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] != $die_right || [$box yMax] != $die_top
       || [$box xMin] <= $die_left || [$box yMin] <= $die_bottom } {
    continue
  }
  set area [expr { double([$box getDX]) * [$box getDY] }]
  if { $notch eq {} || $area > [lindex $notch 4] } {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $area]
  }
}
if { $notch eq {} } {
  fail "no notch found: no placement blockage reaches in from the die's northeast corner"
  finish
}
lassign $notch notch_left notch_bottom notch_right notch_top

# Confirm it by the routing obstructions over the same rectangle
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box xMin] == $notch_left && [$box yMin] == $notch_bottom
       && [$box xMax] == $notch_right && [$box yMax] == $notch_top } {
    dict set obstructed [[$box getTechLayer] getName] 1
  }
}
if { [dict size $obstructed] == 0 } {
  fail "no notch found: no routing obstruction covers the blockage at ([um $notch_left], [um $notch_bottom]) to ([um $notch_right], [um $notch_top])"
  finish
}
puts "check_top_pins: notch ([um $notch_left], [um $notch_bottom]) to ([um $notch_right], [um $notch_top]), obstructed on [join [dict keys $obstructed] {, }]"

# Collect the ports of each group, with their pin boxes
proc ports_matching { patterns } {
  set ports {}
  foreach pattern $patterns {
    set matched 0
    foreach term [$::block getBTerms] {
      set name [$term getName]
      if { ![string match $pattern $name] || [dict exists $ports $name] } {
        continue
      }
      set boxes {}
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set ports $name $boxes
      incr matched
    }
    if { $matched == 0 } {
      fail "no port matches $pattern"
    }
  }
  return $ports
}
set notch_ports [ports_matching $notch_patterns]
set west_ports [ports_matching $west_patterns]
if { $failures } {
  finish
}
puts "check_top_pins: [dict size $notch_ports] result and register ports, [dict size $west_ports] snapshot ports"

# Describe one pin box for a FAIL list
proc describe { name box } {
  lassign $box layer left bottom right top
  return "$name $layer ([um $left], [um $bottom]) to ([um $right], [um $top])"
}

# Report each kind of miss once, with its count and the first few ports
proc report_misses { misses } {
  dict for {kind entries} $misses {
    if { [llength $entries] == 0 } {
      continue
    }
    fail "[llength $entries] $kind"
    foreach entry [lrange [lsort -dictionary $entries] 0 [expr { $::listed_misses - 1 }]] {
      puts "check_top_pins:      $entry"
    }
  }
}

# Hold the result and register pins to the notch's south and west edges, off the die boundary
set notch_kinds [dict create \
  "result and register ports are not placed" {} \
  "result and register pins reach into the notch" {} \
  "result and register pins are off the notch's inner edges" {} \
  "result and register pins touch the die boundary" {}]
set edge_counts [dict create south 0 west 0]
dict for {name boxes} $notch_ports {
  if { [llength $boxes] == 0 } {
    dict lappend notch_kinds "result and register ports are not placed" $name
    continue
  }
  set edges {}
  foreach box $boxes {
    lassign $box layer left bottom right top
    if { $right > $notch_left + $slack && $left < $notch_right - $slack
         && $top > $notch_bottom + $slack && $bottom < $notch_top - $slack } {
      dict lappend notch_kinds "result and register pins reach into the notch" [describe $name $box]
    }
    set south [expr { abs($top - $notch_bottom) <= $slack
                      && $left >= $notch_left - $slack && $right <= $notch_right + $slack }]
    set west [expr { abs($right - $notch_left) <= $slack
                     && $bottom >= $notch_bottom - $slack && $top <= $notch_top + $slack }]
    if { $south } {
      lappend edges south
    } elseif { $west } {
      lappend edges west
    } else {
      dict lappend notch_kinds "result and register pins are off the notch's inner edges" [describe $name $box]
    }
    if { $left <= $die_left + $slack || $right >= $die_right - $slack
         || $bottom <= $die_bottom + $slack || $top >= $die_top - $slack } {
      dict lappend notch_kinds "result and register pins touch the die boundary" [describe $name $box]
    }
  }
  foreach edge [lsort -unique $edges] {
    dict incr edge_counts $edge
  }
}
set notch_misses [llength [concat {*}[dict values $notch_kinds]]]
report_misses $notch_kinds
if { $notch_misses == 0 } {
  set interfaces {}
  dict for {name boxes} $notch_ports {
    dict lappend interfaces [expr { [string match res_* $name] ? "result" : "register" }] [lindex $boxes 0 0]
  }
  pass "[dict get $edge_counts south] result and register ports on the notch's south edge, [dict get $edge_counts west] on its west edge"
  dict for {interface layers} $interfaces {
    pass "[llength $layers] $interface ports on [join [lsort -unique $layers] {, }]"
  }
}

# Hold the snapshot pins to the die's west edge
set west_kinds [dict create \
  "snapshot ports are not placed" {} \
  "snapshot pins are off the die's west edge" {}]
dict for {name boxes} $west_ports {
  if { [llength $boxes] == 0 } {
    dict lappend west_kinds "snapshot ports are not placed" $name
    continue
  }
  foreach box $boxes {
    lassign $box layer left bottom right top
    if { $left > $die_left + $slack || $bottom < $die_bottom || $top > $die_top } {
      dict lappend west_kinds "snapshot pins are off the die's west edge" [describe $name $box]
    }
  }
}
set west_misses [llength [concat {*}[dict values $west_kinds]]]
report_misses $west_kinds
if { $west_misses == 0 } {
  set low [tcl::mathfunc::min {*}[lmap boxes [dict values $west_ports] { lindex $boxes 0 2 }]]
  set high [tcl::mathfunc::max {*}[lmap boxes [dict values $west_ports] { lindex $boxes 0 4 }]]
  pass "[dict size $west_ports] snapshot ports on the die's west edge, from y [um $low] to [um $high] um"
}

finish
