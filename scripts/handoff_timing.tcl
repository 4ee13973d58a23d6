# Timing from the hand-off views

proc fail { message } {
  puts "handoff_timing: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {HANDOFF_LEVEL HANDOFF_MODE HANDOFF_CORNER HANDOFF_LIBERTY HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_SDC} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_LIBERTY) $::env(HANDOFF_NETLIST) $::env(HANDOFF_SPEF) $::env(HANDOFF_SDC)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}
set level $::env(HANDOFF_LEVEL)
set label "$::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)"

# Read the corner's libraries, the netlist and its parasitics
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)
puts "handoff_timing: $label: $level linked, [llength [get_cells *]] instances, parasitics read"

# Fail on a loaded net without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set missing 0
set section ""
foreach line [split $report "\n"] {
  if { [regexp {^Found \d+ unannotated drivers} $line] } {
    set section whole
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    incr missing $count
  } elseif { $section eq "whole" && [regexp {^ (\S+)$} $line -> pin_name] } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if { $net ne "" && $net ne "NULL"
         && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      incr missing
    }
  }
}
if { $missing } {
  fail "$label: $missing loaded nets have no or partial parasitics"
}

# Read the constraints, checked as sign-off checks them
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Report the worst slack of each side
foreach side {max min} {
  set slack [worst_slack -$side]
  if { ![string is double -strict $slack] || abs($slack) > 1e20 } {
    fail "$label: no path is timed for [expr { $side eq "max" ? "setup" : "hold" }]"
  }
  dict set worst $side [format %.3f $slack]
}
puts "handoff_timing: result $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) [dict get $worst max] [dict get $worst min]"
