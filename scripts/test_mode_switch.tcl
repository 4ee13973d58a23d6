# Mode-switch test of flow/tech/modes.tcl on tests/cases/mode_switch
#
# MODE_SWITCH=flow switches to shift and back with the flow's procedures;
# MODE_SWITCH=unset_crossings replays the earlier hold step instead (unset the
# clock-to-clock exceptions, read the shift file, read the functional file),
# which leaves the shift file's 20 ns bound on the crossing and must fail.
# Either way the test then requires the flow's check of the functional
# constraints to pass, and the crossing endpoint ctl_reg/D to keep the
# required time and the exception that the functional file alone gives it.
# Prints 'mode-switch: PASS' or stops with an error.
#
#   MODE_SWITCH=flow sta -no_splash -exit scripts/test_mode_switch.tcl

set project [file normalize [file dirname [info script]]/..]
set case $project/tests/cases/mode_switch
set ::env(FLOW_SDC_FILE) $case/func.sdc
set ::env(SHIFT_SDC_FILE) $case/shift.sdc
source $project/flow/tech/modes.tcl
set switch [expr { [info exists ::env(MODE_SWITCH)] ? $::env(MODE_SWITCH) : "flow" }]

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_verilog $case/mode_switch.v
link_design mode_switch

# Required time of the crossing endpoint, and whether a path delay sets it
proc crossing_end {} {
  set path_end [lindex [find_timing_paths -to [get_pins ctl_reg/D] -path_delay max] 0]
  if { $path_end eq "" } {
    error "mode-switch: no setup path to ctl_reg/D"
  }
  return [list [format %.3f [sta::time_sta_ui [$path_end data_required_time]]] [expr { [$path_end is_path_delay] ? "path delay" : "clock period" }]]
}

read_sdc $::env(FLOW_SDC_FILE)
set functional [crossing_end]
puts "mode-switch: functional file alone: required [lindex $functional 0] ns ([lindex $functional 1])"
set failures {}

# To shift
if { $switch eq "flow" } {
  mode_read_shift
} elseif { $switch eq "unset_crossings" } {
  set ::mode_functional [mode_constraints]
  unset_path_exceptions -from [get_clocks clk_reg] -to [get_clocks clk_core]
  read_sdc $::env(SHIFT_SDC_FILE)
} else {
  error "mode-switch: MODE_SWITCH is '$switch', not flow or unset_crossings"
}

# In shift the scan path through chain_buf/X to scan_out is timed, which the
# functional false path through that pin would hide
set path_end [lindex [find_timing_paths -through [get_pins chain_buf/X] -to [get_ports scan_out] -path_delay max] 0]
if { $path_end eq "" || [$path_end is_unconstrained] } {
  puts "mode-switch: in shift mode the scan path through chain_buf/X is not timed"
  lappend failures shift
} else {
  puts [format "mode-switch: in shift mode the scan path through chain_buf/X is timed, slack %.3f ns" \
    [sta::time_sta_ui [$path_end slack]]]
}

# Back to functional
if { $switch eq "flow" } {
  if { [catch { mode_read_functional } message] } {
    puts "mode-switch: $message"
    lappend failures check
  }
} else {
  read_sdc $::env(FLOW_SDC_FILE)
  if { [catch { mode_check_functional } message] } {
    puts "mode-switch: $message"
    lappend failures check
  }
}
set after [crossing_end]
puts "mode-switch: after the switch: required [lindex $after 0] ns ([lindex $after 1])"
if { $after ne $functional } {
  puts "mode-switch: the crossing endpoint's required time or its kind changed with the switch"
  lappend failures crossing
}
if { [llength $failures] } {
  error "mode-switch: FAIL ([join $failures {, }])"
}
puts "mode-switch: PASS"
