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

# Scale the extracted wire to the corner, as sign-off does
# The flow extracts at nominal. Sign-off reads the same extraction with a C_UNIT
# of 1.12 pF at the slow corner and 0.88 pF at the fast one, and a view read at
# nominal clocked the partition's flops up to 0.02 ns earlier than sign-off's
# extraction does at the slow corner.
source $::env(LAYER_PARASITICS_FILE)
set spef_scale [dict get $rc_corner_scale $corner]
set spef_path $::env(RESULTS_DIR)/6_final_views_$corner.spef
exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $spef_scale PF/" $::env(RESULTS_DIR)/6_final.spef > $spef_path
if { [catch { exec grep -c "^\\*C_UNIT $spef_scale PF\$" $spef_path }] } {
  error "views: no C_UNIT line of 1 PF to scale in $::env(RESULTS_DIR)/6_final.spef"
}
puts "views: wire capacitance scaled by $spef_scale for the $corner corner"
read_spef $spef_path
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing view and the abstract
file mkdir $::env(VIEWS_DIR)
write_timing_model -scene $corner -library_name cov_partition_$corner $::env(VIEWS_DIR)/cov_partition_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/cov_partition.lef

# Open TopMetal1 between the supply straps
# The partition routes signals on Metal1 to Metal5 only, so its TopMetal1
# shapes are the supply pins, which the abstract keeps as pins. The bloated
# obstruction would close the layer over the whole block to the top's buses.
set lef_path $::env(VIEWS_DIR)/cov_partition.lef
set lef_file [open $lef_path]
set lef_lines [split [read $lef_file] "\n"]
close $lef_file
set in_obs 0
set skip 0
set kept {}
set removed 0
foreach line $lef_lines {
  set word [lindex $line 0]
  if { $word eq "OBS" } {
    set in_obs 1
  } elseif { $in_obs && $word eq "END" } {
    set in_obs 0
    set skip 0
  } elseif { $in_obs && $word eq "LAYER" } {
    set skip [expr { [lindex $line 1] eq "TopMetal1" }]
  }
  if { $in_obs && $skip } {
    incr removed
    continue
  }
  lappend kept $line
}
if { $removed == 0 } {
  error "views: no TopMetal1 obstruction found in $lef_path"
}
set lef_file [open $lef_path w]
puts -nonewline $lef_file [join $kept "\n"]
close $lef_file
puts "views: $removed TopMetal1 obstruction lines taken out of the abstract"

# State the antenna areas behind each signal pin, so that the top's antenna
# repair and check see the partition's gates and drivers
source [file dirname [info script]]/../tech/abstract_antenna.tcl
lassign [abstract_antenna_areas $lef_path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] inputs outputs
puts "views: antenna areas stated on $inputs inputs and $outputs outputs of the abstract"
puts "views: $corner view written to $::env(VIEWS_DIR)"
