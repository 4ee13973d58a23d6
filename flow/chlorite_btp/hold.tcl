# Chlorite-BTP hold repair

source [file dirname [file normalize [info script]]]/../tech/modes.tcl

# Repair hold in the functional mode, then in scan shift
# The switches (flow/tech/modes.tcl) unset every path exception of the mode
# left, so that the shift repair sees neither the functional crossing bounds
# nor the false path through the partitions' scan_out pins, which carry the
# chains in shift, and the functional mode gets back its 7.41 ns crossing
# bounds rather than the shift file's 20 ns bounds on the crossing's pins.
# The return checks that the session holds the functional constraints again.
proc repair_hold_in_both_modes {} {
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  mode_read_shift
  puts "hold: shift mode before repair"
  report_worst_slack -min
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  mode_read_functional
  puts "hold: functional mode after repair"
  report_worst_slack -min
}
