# Floorplan and scan check

# Targets of the covariance partition
# The die is sized for 53% after the tree and repair, which reads about 51% once placed.
set utilization_band {0.48 0.56}
set expected_slots {
  u_ram_i0 {north west}
  u_ram_q0 {north east}
  u_ram_i1 {south west}
  u_ram_q1 {south east}
}
set expected_orientation {north R0 south MX}
set keepout_least 10.0
set expected_chains 4
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set stitched_stages {place cts route final}

set failures 0
proc fail { message } {
  puts "check_floorplan: FAIL $message"
  incr ::failures
}
proc pass { message } {
  puts "check_floorplan: ok   $message"
}
proc finish {} {
  if { $::failures } {
    puts "check_floorplan: FAILED with $::failures misses"
    exit 1
  }
  puts "check_floorplan: PASS"
  exit 0
}

# Inputs
foreach name {CHECK_ODB CHECK_CONFIG CHECK_SETUP CHECK_STAGE} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { $failures } {
  finish
}
foreach name {CHECK_ODB CHECK_CONFIG CHECK_SETUP} {
  if { ![file readable $::env($name)] } {
    fail "$name $::env($name) cannot be read"
  }
}
if { $failures } {
  finish
}
set stage $::env(CHECK_STAGE)
if { $stage ni {floorplan place cts route final} } {
  fail "stage $stage is none of floorplan, place, cts, route and final"
  finish
}
puts "check_floorplan: $::env(CHECK_ODB) at stage $stage"

# Read the flow's settings: make variables from the configuration, Tcl ones from the setup
set config {}
set channel [open $::env(CHECK_CONFIG)]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel
foreach line [split $text "\n"] {
  if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?+]?=\s*(.*?)\s*$} $line -> name value] } {
    dict set config $name $value
  }
}
set settings [interp create]
if { [catch { $settings eval [list source $::env(CHECK_SETUP)] } message] } {
  fail "setup $::env(CHECK_SETUP) does not read: $message"
  finish
}
proc setting { name } {
  if { ![$::settings eval [list info exists $name]] } {
    fail "setup has no $name"
    return ""
  }
  return [$::settings eval [list set $name]]
}

# Routing layers in the settings
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if { ![dict exists $config $name] } {
    fail "configuration sets no $name"
  } elseif { [dict get $config $name] ni $signal_layers } {
    fail "$name is [dict get $config $name], outside [lindex $signal_layers 0] to [lindex $signal_layers end]"
  } else {
    pass "$name [dict get $config $name]"
  }
}
set pin_layer [setting pin_layer]
if { $pin_layer ni $signal_layers } {
  fail "pin layer $pin_layer is outside the signal layers"
} else {
  pass "pin layer $pin_layer"
}

# Macro placement in the settings
set orientation [setting strip_orientation]
foreach strip {north south} {
  if { ![dict exists $orientation $strip] || [dict get $orientation $strip] ne [dict get $expected_orientation $strip] } {
    fail "setup orients the $strip strip [expr { [dict exists $orientation $strip] ? [dict get $orientation $strip] : {nowhere} }], not [dict get $expected_orientation $strip]"
  } else {
    pass "setup orients the $strip strip [dict get $orientation $strip]"
  }
}
set slots [setting macro_slots]
dict for {slot place} $expected_slots {
  if { ![dict exists $slots $slot] || [dict get $slots $slot] ne $place } {
    fail "setup does not put $slot in the $place slot"
  }
}
set depth [setting keepout_depth]
if { ![string is double -strict $depth] || $depth < $keepout_least } {
  fail "keep-out depth $depth is under $keepout_least um"
} else {
  pass "keep-out depth $depth um"
}
if { [setting scan_chains] != $expected_chains } {
  fail "setup asks for [setting scan_chains] scan chains, not $expected_chains"
}

# Read the database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [format %.2f [expr { $value / double($::dbu) }]]
}

# Utilization: cells and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE BLOCK} } {
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
set utilization [expr { $cell_area / ([$core dx] * double([$core dy])) }]
lassign $utilization_band low high
if { $utilization < $low || $utilization > $high } {
  fail [format "utilization %.1f%% is outside %.0f%% to %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $low }] [expr { 100 * $high }]]
} else {
  pass [format "utilization %.1f%%, within %.0f%% to %.0f%%" [expr { 100 * $utilization }] [expr { 100 * $low }] [expr { 100 * $high }]]
}

# Macros: strip, side, orientation, abutment and pin edge
set centers {}
set keepouts {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set slot ""
  dict for {candidate place} $expected_slots {
    if { [string match *$candidate* $name] } {
      set slot $candidate
    }
  }
  if { $slot eq "" } {
    fail "macro $name has no slot in the plan"
    continue
  }
  lassign [dict get $expected_slots $slot] strip side
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if { $orient ne [dict get $expected_orientation $strip] } {
    fail "$name is $orient, the $strip strip needs [dict get $expected_orientation $strip]"
  } else {
    pass "$name is $orient in the $strip strip"
  }
  if { $strip eq "north" && [$box yMax] != [$core yMax] } {
    fail "$name does not abut the north core edge"
  }
  if { $strip eq "south" && [$box yMin] != [$core yMin] } {
    fail "$name does not abut the south core edge"
  }
  dict set centers $strip $side [expr { ([$box xMin] + [$box xMax]) / 2 }]

  set pin_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_y [expr { $pin_y + [[$iterm getBBox] yMin] }]
      incr pins
    }
  }
  set facing [expr { $pin_y / $pins < ([$box yMin] + [$box yMax]) / 2.0 ? "down" : "up" }]
  if { ($strip eq "north") != ($facing eq "down") } {
    fail "$name has its pins facing $facing, away from the band"
  }

  # A placement blockage must cover the whole pin edge to the least depth
  set edge [expr { $facing eq "down" ? [$box yMin] : [$box yMax] }]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    set reach [expr { $facing eq "down" ? $edge - [$blocked yMin] : [$blocked yMax] - $edge }]
    set touches [expr { $facing eq "down" ? [$blocked yMax] >= $edge : [$blocked yMin] <= $edge }]
    if { [$blocked xMin] <= [$box xMin] && [$blocked xMax] >= [$box xMax] && $touches
         && $reach >= $keepout_least * $dbu && ![$blockage isSoft] } {
      set covered 1
      lappend keepouts $blocked
    }
  }
  if { $covered } {
    pass "$name has a placement keep-out along its pin edge"
  } else {
    fail "$name has no placement keep-out of $keepout_least um along its pin edge"
  }

  # The band must stay open to routing on the SRAM pin layers
  foreach obstruction [$block getObstructions] {
    set blocked [$obstruction getBBox]
    set layer [[$blocked getTechLayer] getName]
    if { $layer in {Metal1 Metal2 Metal3 Metal4} && [$blocked yMin] <= $edge && [$blocked yMax] >= $edge
         && [$blocked xMax] > [$box xMin] && [$blocked xMin] < [$box xMax] } {
      fail "$name has a routing obstruction on $layer at its pin edge"
    }
  }
}
foreach strip {north south} {
  if { ![dict exists $centers $strip west] || ![dict exists $centers $strip east] } {
    fail "the $strip strip lacks its west or east macro"
  } elseif { [dict get $centers $strip west] >= [dict get $centers $strip east] } {
    fail "the $strip strip has the I macro east of the Q macro"
  } else {
    pass "$strip strip has I west and Q east"
  }
}

# No cell inside a keep-out once cells are placed
set intruders 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE" || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach blocked $keepouts {
    if { [$box xMin] < [$blocked xMax] && [$blocked xMin] < [$box xMax] &&
         [$box yMin] < [$blocked yMax] && [$blocked yMin] < [$box yMax] } {
      incr intruders
    }
  }
}
if { $intruders } {
  fail "$intruders cells lie in the keep-outs"
}

# Ports: every signal pin placed on the west edge, on a signal layer
set ports 0
foreach term [$block getBTerms] {
  if { [[$term getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr ports
  set shapes 0
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      incr shapes
      set layer [[$shape getTechLayer] getName]
      if { $layer ni $signal_layers } {
        fail "port [$term getName] is on $layer"
      }
      if { [$shape xMin] != [$die xMin] } {
        fail "port [$term getName] is at ([um [$shape xMin]], [um [$shape yMin]]), off the west edge"
      }
    }
  }
  if { !$shapes } {
    fail "port [$term getName] is not placed"
  }
}
pass "$ports signal ports checked against the west edge"

# Scan: every flop a scan flop, then four chains once stitched
set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [$inst findITerm SCD] ne "NULL" } {
    dict set scan_flops $inst 0
  } elseif { [string match sg13g2_df* $master] } {
    incr plain_flops
  }
}
if { $plain_flops } {
  fail "$plain_flops flops are not scan flops"
} else {
  pass "[dict size $scan_flops] flops, all of them scan flops"
}

# Scan data loads reached from a net through buffers and inverters
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach term [$net getBTerms] {
      lappend loads [list port [$term getName]]
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SCD" } {
        lappend loads [list flop $inst]
      } elseif { $master eq $::lockup_master && $pin eq "D" } {
        lappend loads [list latch $inst]
      } elseif { [regexp {^sg13g2_(buf|inv)_} $master] } {
        set output [[$inst findITerm [expr { [string match *buf* $master] ? "X" : "Y" }]] getNet]
        if { $output ne "NULL" } {
          lappend pending $output
        }
      }
    }
  }
  return $loads
}

set lockup_master [setting lockup_master]
set stitched 0
foreach inst [dict keys $scan_flops] {
  if { [[$inst findITerm SCD] getNet] ne [[$inst findITerm D] getNet] } {
    incr stitched
  }
}
if { $stitched == 0 && $stage ni $stitched_stages } {
  puts "check_floorplan: note scan chains are not yet stitched at stage $stage"
} else {
  set chains 0
  for { set k 0 } { $k < $expected_chains } { incr k } {
    set term [$block findBTerm "scan_in\[$k\]"]
    if { $term eq "NULL" } {
      fail "no port scan_in\[$k\]"
      continue
    }
    set net [$term getNet]
    set length 0
    set ended ""
    while { $ended eq "" } {
      set loads [lsearch -all -inline -not -index 0 [scan_loads $net] port]
      if { [llength $loads] != 1 } {
        set ended "branches to [llength $loads] scan loads after $length flops"
        break
      }
      lassign [lindex $loads 0] kind inst
      if { $kind eq "latch" } {
        set outputs [lsearch -all -inline -index 0 [scan_loads [[$inst findITerm Q] getNet]] port]
        set ended [expr { [list port "scan_out\[$k\]"] in $outputs ? "ok" : "lockup latch does not reach scan_out\[$k\]" }]
        break
      }
      if { [dict get $scan_flops $inst] } {
        set ended "meets [$inst getName] a second time"
        break
      }
      dict set scan_flops $inst 1
      incr length
      set net [[$inst findITerm Q] getNet]
      if { $net eq "NULL" } {
        set ended "stops at [$inst getName], whose Q drives nothing"
      }
    }
    if { $ended eq "ok" } {
      pass "chain $k: $length flops from scan_in\[$k\] to a $lockup_master and scan_out\[$k\]"
      incr chains
    } else {
      fail "chain $k $ended"
    }
  }
  set missed [llength [lsearch -all [dict values $scan_flops] 0]]
  if { $missed } {
    fail "$missed scan flops are on no chain"
  }
  if { $chains == $expected_chains && !$missed } {
    pass "$chains chains hold all [dict size $scan_flops] scan flops"
  }
}

finish
