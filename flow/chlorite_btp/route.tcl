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
# The margin of 30% leaves fewer violations for the rounds after detailed
# routing: without it, run top-route-2 found 107 after its first detailed
# route and still 5 after the third round of repair, each round 8 minutes.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Report the repaired timing
estimate_parasitics -global_routing
report_worst_slack -max
report_tns -max
report_worst_slack -min
