# Covariance partition hold repair

source [file dirname [file normalize [info script]]]/../tech/modes.tcl

# Repair hold in the functional mode, then in scan shift
# The SRAM clock pins get 0.2 ns of hold uncertainty, 0.15 ns over the clock's,
# for the SRAM inputs' hold read up to 0.12 ns worse after extraction than in
# the estimates. The pin setting is taken off after repair.
# The switches (flow/tech/modes.tcl) unset every path exception of the mode
# left, so that the shift repair times the paths to scan_out, which the
# functional file declares false, and the return checks that the session
# holds the functional constraints again.
proc repair_hold_in_both_modes {} {
  set sram_clocks [get_pins {u_ram_*/A_CLK u_ram_*/B_CLK}]
  set_clock_uncertainty -hold 0.2 $sram_clocks
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_clock_uncertainty -hold $sram_clocks

  mode_read_shift
  set_clock_uncertainty -hold 0.2 $sram_clocks
  puts "hold: shift mode before repair"
  report_worst_slack -min
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  unset_clock_uncertainty -hold $sram_clocks

  mode_read_functional
  puts "hold: functional mode after repair"
  report_worst_slack -min
}
