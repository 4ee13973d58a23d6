# Covariance partition views for the top

# Load the final layout with its constraints, less the port drivers
# write_timing_model counts a port's driving cell into every arc, the clock
# port's included, while the top times its own drivers.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, not '$corner'"
}
exec grep -v {^set_driving_cell} $::env(RESULTS_DIR)/6_final.sdc > $::env(RESULTS_DIR)/6_final_views.sdc
load_design 6_final.odb 6_final_views.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing view and the abstract
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name cov_partition_$corner $::env(VIEWS_DIR)/cov_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cov_partition.lef
puts "views: $corner view written to $::env(VIEWS_DIR)"
