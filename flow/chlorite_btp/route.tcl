# Chlorite-BTP repair at global route

source [file dirname [info script]]/hold.tcl

# Repair with global-route parasitics, hold in both modes
estimate_parasitics -global_routing
repair_design_helper
repair_timing_helper -setup
repair_hold_in_both_modes
keep_port_drives

# Legalize the new cells and route their nets
global_route -start_incremental
detailed_placement {*}$::env(LEGALIZE_ARGS)
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Add diodes where the global routes break the antenna rules
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the repaired timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
