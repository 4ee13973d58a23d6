# Covariance partition hold repair

# Repair hold in the functional mode, then in scan shift
# The SRAM clock pins get 0.2 ns of hold uncertainty, 0.15 ns over the clock's,
# for the SRAM inputs' hold read up to 0.12 ns worse after extraction than in
# the estimates. The pin setting is taken off after repair.
# read_sdc adds to the constraints already loaded, so the functional false path
# to scan_out, a path that shift mode times, is dropped before the shift file
# is read. Reading the functional file again restores its clock, case analysis
# and port delays.
proc repair_hold_in_both_modes {} {
  set sram_clocks [get_pins {u_ram_*/A_CLK u_ram_*/B_CLK}]
  set_clock_uncertainty -hold 0.2 $sram_clocks
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  unset_path_exceptions -to [get_ports scan_out*]
  read_sdc $::env(SHIFT_SDC_FILE)
  set_clock_uncertainty -hold 0.2 $sram_clocks
  puts "hold: shift mode before repair"
  report_worst_slack -min
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  read_sdc $::env(FLOW_SDC_FILE)
  unset_clock_uncertainty -hold $sram_clocks
  puts "hold: functional mode after repair"
  report_worst_slack -min
}
