# Chlorite-BTP top level, scan shift mode

# Both clocks at the 50 MHz shift rate, in phase
# The tester drives clk_core and clk_reg from one shift clock, so the register
# port's flops at the head of chain 3 are timed with the core's.
create_clock -name clk_core -period 20.0 [get_ports clk_core]
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_reg}]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Select the scan path in every flop, force the clock gates on and bypass the reset synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports snap_ready]
set_load 0.010 [get_ports {res_valid res_data* reg_ack reg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set register_outside [at_mean_arrival clk_reg]

# Scan ports, a quarter of the 20 ns period on each side
set_input_delay {*}$core_outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# Functional ports during shift, a quarter of the period on each side
set core_inputs [get_ports {snap_valid snap_data* res_ready}]
set core_outputs [get_ports {snap_ready res_valid res_data*}]
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$core_outside -max 5.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 5.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$register_outside -max 5.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 5.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Raw resets
# With the synchronizers bypassed, each reset pin reaches the reset of every
# flop in its domain. It stays asynchronous to the shift clock, so bound the
# wire from the pin to one shift period and drop the hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register crossing during shift
# With scan_en high every flop takes its scan input, so the functional paths
# between clk_reg and clk_core end on data inputs that nothing captures. The
# tester drives both clocks on one edge, and the two trees differ by about
# 2.8 ns at the register file, so hold repair would fill these paths with
# delay cells that break the functional crossing's bound. The same holds for
# the enables of the register file's clock gates, which test_mode forces open.
# Bound them to one shift period and drop their hold check. Scan chain 3
# crosses on scan inputs, through a lockup latch, and stays timed.
set core_side [get_pins {u_register_file.*/D u_register_file.*/GATE}]
set register_side [get_pins {u_register_port.*/D u_register_port.*/GATE}]
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_side
set_false_path -hold -from [get_clocks clk_reg] -to $core_side
set_max_delay 20.0 -ignore_clock_latency -from [get_clocks clk_core] -to $register_side
set_false_path -hold -from [get_clocks clk_core] -to $register_side
