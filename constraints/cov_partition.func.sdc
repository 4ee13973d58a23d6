# Covariance partition, functional mode

# Core clock
create_clock -name clk_core -period 7.41 [get_ports clk_core]
set_clock_uncertainty -setup 0.2223 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Hold scan shift and test mode off, as the functional mode requires
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Partition ports on clk_core
# Every input is registered in the first flop behind its pin and every output
# is driven from a flop. The top owns 60% of the period outside the partition,
# which leaves 4.45 ns of each 7.41 ns cycle to the top's side of every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set inputs [get_ports {rst_core_n acc_* cfg_* swp_* scan_in*}]
set outputs [get_ports {row_* pwr_* diag_* scan_out*}]
set_input_delay {*}$outside -max 4.45 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 4.45 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# The chain ends in a lockup latch that opens on the low phase, and its output
# is captured only by the next chain segment while scan_en is high, so the
# latch-to-scan_out path carries no functional data.
set_false_path -to [get_ports scan_out*]
