# Chlorite-BTP top level, functional mode

# Core clock
create_clock -name clk_core -period 7.41 [get_ports clk_core]
set_clock_uncertainty -setup 0.2223 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# Register-port clock
create_clock -name clk_reg -period 20.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Hold scan shift and test mode off, as the functional mode requires
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [get_ports snap_ready]
set_load 0.010 [get_ports {res_valid res_data* reg_ack reg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set register_outside [at_mean_arrival clk_reg]

# Snapshot port on clk_core, from the far channelizer
set snapshot_inputs [get_ports {snap_valid snap_data*}]
set_input_delay {*}$core_outside -max 4.1 $snapshot_inputs
set_input_delay {*}$core_outside -min 0.0 $snapshot_inputs
set_output_delay {*}$core_outside -max 4.1 [get_ports snap_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports snap_ready]

# Result port on clk_core, to the adjacent beam-steering controller
set result_outputs [get_ports {res_valid res_data*}]
set_input_delay {*}$core_outside -max 2.6 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 2.6 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# Register port on clk_reg
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_outside -max 9.0 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 9.0 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# Scan ports on clk_core, idle while scan_en is 0
set_input_delay {*}$core_outside -max 5.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 5.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# The partitions' chain ends
# Each partition chain ends in a lockup latch, and its scan_out pin reaches
# only the next partition's scan_in, the scan data input of a top flop whose
# scan enable is scan_en, the chain's plain end flop, which drives
# scan_out[k] alone, or on chain 3 the top's crossing lockup latch, whose
# output reaches only scan data inputs. Behind each scan_in the partition's
# pin likewise reaches only scan data inputs. make prove-scan-out proves both
# on the final layouts, and the partition's own functional SDC has the same
# false path to its scan_out ports. With scan_en held at 0 none of these is
# captured, so a path through those pins carries no functional data. The
# false path ends at clk_core's registers. The chain enters the register
# port's clk_reg flops from the crossing lockup latch, a top-level latch on
# clk_core, and that crossing keeps the bound of the clk_core to clk_reg
# set_max_delay below, as every crossing must.
set_false_path -through [get_pins u_part*/scan_out*] -to [get_clocks clk_core]

# Raw resets
# Each reset pin reaches only the two flops of its domain's reset
# synchronizer, which it clears asynchronously, and through their clear the
# synchronized reset tree. Bound the wire from the pin to one period of the
# reset's clock, and drop the hold check, which a signal with no clock
# relation cannot meet by design.
set_max_delay 7.41 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

# Register crossing, clk_reg to clk_core
# Every path between the two clocks belongs to the register crossing. The
# inner request enters a two-flop synchronizer in the core. The held request
# buses are loaded with it and stay unchanged until the core has acknowledged,
# at least two core cycles after the request is seen. Bound them to one core
# period so that the buses settle before the synchronized request uses them,
# and drop the hold check between the unrelated clocks.
set_max_delay 7.41 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# Register crossing, clk_core to clk_reg
# The core's acknowledge and its reset flag, which the synchronized core
# reset sets, each enter a two-flop synchronizer on clk_reg. The held read
# data is loaded with the acknowledge and read on clk_reg only after the
# synchronized acknowledge, two clk_reg cycles later. Bound all three to one
# core period, the shorter clock, and drop the hold check between the
# unrelated clocks.
set_max_delay 7.41 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
