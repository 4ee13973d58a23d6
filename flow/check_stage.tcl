# Placed database checks

set failures 0
proc fail { message } {
  puts "check_stage: FAIL $message"
  incr ::failures
}

# Read the corners' libraries and the database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_stage: $::env(CHECK_ODB) with $::env(CHECK_SDC)"

# Read the committed constraints, recording any object query that finds nothing
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $queries {
  rename $command unchecked_$command
  proc $command { args } [string map [list QUERY $command] {
    set found [unchecked_QUERY {*}$args]
    if { [llength $found] == 0 } {
      fail "constraint query 'QUERY $args' matches nothing"
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command $queries {
  rename $command ""
  rename unchecked_$command $command
}

# Find endpoints without a check, inputs without a delay and other setup faults
set report [file rootname $::env(CHECK_ODB)]_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -multiple_clock -no_clock -loops -generated_clocks > $report
set channel [open $report]
set findings [string trim [read $channel]]
close $channel
if { $findings ne "" } {
  puts $findings
  fail "check_setup reports faults, listed in $report"
} else {
  puts "check_stage: check_setup is clean"
}

# Hold each macro inside the core, on the grid, fixed and clear of the others
set grid [expr { [[ord::get_db_tech] hasManufacturingGrid] ? [[ord::get_db_tech] getManufacturingGrid] : 1 }]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { ![$inst isFixed] } {
    fail "macro $name is not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "check_stage: [llength $macros] macros checked"

# Hold the standard cells to the rows
if { [catch { check_placement -verbose } violations] } {
  fail "check_placement: $violations"
} elseif { $violations ne "" && $violations != 0 } {
  fail "check_placement finds $violations violations"
} else {
  puts "check_stage: check_placement is clean"
}

# Every supply pin on a supply net, and each net a connected grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      incr open_pins
    }
  }
}
puts "check_stage: $open_pins supply pins without a supply net"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail "supply net [$net getName]: $message"
    } else {
      puts "check_stage: grid of [$net getName] connects every instance"
    }
  }
}

if { $failures } {
  puts "check_stage: FAILED with $failures faults"
  exit 1
}
puts "check_stage: PASS"
