# Covariance partition, scan shift mode

# Core clock at the 50 MHz shift rate
create_clock -name clk_core -period 20.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Select the scan path in every flop and force the clock gates on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Ports during shift, a quarter of the 20 ns period on each side
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n acc_* cfg_* swp_* scan_in*}]
set outputs [get_ports {row_* pwr_* diag_* scan_out*}]
set_input_delay {*}$outside -max 5.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
