# Chlorite-BTP hold repair

# Repair hold in the functional mode, then in scan shift
# read_sdc adds to the constraints already loaded. The functional file's
# crossing exceptions between clk_reg and clk_core are dropped before the
# shift file is read, because in shift both clocks run at 20 ns from one
# source and scan chain 3 crosses from clk_reg to clk_core through a lockup
# latch. Reading the functional file again restores its clocks, case analysis,
# port delays and exceptions.
proc repair_hold_in_both_modes {} {
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  unset_path_exceptions -from [get_clocks clk_reg] -to [get_clocks clk_core]
  unset_path_exceptions -from [get_clocks clk_core] -to [get_clocks clk_reg]
  read_sdc $::env(SHIFT_SDC_FILE)
  puts "hold: shift mode before repair"
  report_worst_slack -min
  repair_hold_with_delay_cells -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

  read_sdc $::env(FLOW_SDC_FILE)
  puts "hold: functional mode after repair"
  report_worst_slack -min
}
