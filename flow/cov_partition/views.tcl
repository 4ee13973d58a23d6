# Covariance partition views for the top

# Load the final layout with its constraints, less the port drivers
# write_timing_model counts a port's driving cell into every arc, the clock
# port's included, while the top times its own drivers.
source $::env(SCRIPTS_DIR)/load.tcl
set views_script [file normalize [info script]]
set corner $::env(CORNERS)
if { [llength $corner] != 1 } {
  error "views: one corner a session, not '$corner'"
}

# The derate shifts of the input constraints (below) are measured in a
# session of their own (VIEWS_PHASE=derates), whose constraints hold no input
# delay: it sets each input's delay afresh, and OpenSTA fails some time after
# an input delay that names a reference pin is removed. In release-14 the
# slow view's session, which unset those delays here, stopped on a
# segmentation fault in the arrival search (enqueueRefPinInputDelays); in
# release-15, with the timer on one thread, the typical view's stopped on
# ORD-2018 (a pin that is no instance or block pin).
set phase [expr { [info exists ::env(VIEWS_PHASE)] ? $::env(VIEWS_PHASE) : "views" }]
if { $phase eq "views" } {
  exec grep -v {^set_driving_cell} $::env(RESULTS_DIR)/6_final.sdc > $::env(RESULTS_DIR)/6_final_views.sdc
  load_design 6_final.odb 6_final_views.sdc
} elseif { $phase eq "derates" } {
  exec grep -v {^set_input_delay } $::env(RESULTS_DIR)/6_final_views.sdc > $::env(RESULTS_DIR)/6_final_derates.sdc
  load_design 6_final.odb 6_final_derates.sdc
} else {
  error "views: VIEWS_PHASE is '$phase', not views or derates"
}

# Scale the extracted wire to the corner, as sign-off does
# The flow extracts at nominal. Sign-off reads the same extraction with a C_UNIT
# of 1.12 pF at the slow corner and 0.88 pF at the fast one, and a view read at
# nominal clocked the partition's flops up to 0.02 ns earlier than sign-off's
# extraction does at the slow corner.
source $::env(LAYER_PARASITICS_FILE)
set spef_scale [dict get $rc_corner_scale $corner]
set spef_path $::env(RESULTS_DIR)/6_final_views_$corner.spef
if { $phase eq "views" } {
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $spef_scale PF/" $::env(RESULTS_DIR)/6_final.spef > $spef_path
}
if { [catch { exec grep -c "^\\*C_UNIT $spef_scale PF\$" $spef_path }] } {
  error "views: no C_UNIT line of 1 PF to scale in $::env(RESULTS_DIR)/6_final.spef"
}
puts "views: wire capacitance scaled by $spef_scale for the $corner corner"
read_spef $spef_path
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the corner's timing view at each input slew, then join them
# write_timing_model gives each input's setup and hold constraint as a
# scalar, worked out at one slew on every input (none at all once the port
# drivers are gone). The partition's first cells behind a pin are slow to a
# slow slope, and the top drives some pins through long wires: flat timing
# of run flat-5 read u_part2/scan_in[0] at 0.405 ns of slew, where the view
# written at zero slew gave a setup constraint 0.147 ns kinder than the
# partition's own path. A view written at one large slew would be kind on
# hold instead. So the view is written once at each slew of the list, and
# flow/tech/join_views.py joins them into one Liberty file whose input
# constraints are tables over the input's slew, which the top's timing
# then reads at the slew that it computes on each pin.
file mkdir $::env(VIEWS_DIR)
set view_slews {0.01 0.05 0.1 0.2 0.4 0.8 1.6}
set corrections_path $::env(VIEWS_DIR)/cov_partition_${corner}_derates.txt

if { $phase eq "derates" } {
  # Measure what the derates add to each input constraint
  # write_timing_model works the input constraints out without the SDC's
  # derates: at 0.40 ns of slew the view gave scan_in[0] a fall setup
  # constraint of -0.0125 ns, the partition timed alone without derates
  # -0.013 ns, and with its derates of 5% +0.112 ns. The top derates a view's
  # clock-to-output arcs as cell delays, but never a constraint, so the views
  # were kind by about 5% of the data and inner clock delay behind each input.
  # Here each input is launched at zero against its clock, and the worst setup
  # and hold slack from it, for each edge and slew, is taken once with the
  # derates and once without. The difference is what the derates add to the
  # constraint, and join_views.py adds it to the view's value.
  set derates [exec grep {^set_timing_derate } $::env(RESULTS_DIR)/6_final_views.sdc]
  if { [llength [split $derates "\n"]] != 2 } {
    error "views: expected an early and a late set_timing_derate in 6_final_views.sdc, found '$derates'"
  }
  set inputs [all_inputs -no_clocks]
  set_input_delay 0.0 -clock [get_clocks clk_core] $inputs

  proc input_worst_slacks { inputs } {
    set slacks {}
    foreach port $inputs {
      foreach edge {rise fall} {
        foreach side {max min} {
          set worst ""
          foreach path_end [find_timing_paths -${edge}_from $port -path_delay $side \
                              -group_path_count 1 -endpoint_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
            if { $worst eq "" || $slack < $worst } {
              set worst $slack
            }
          }
          if { $worst ne "" } {
            dict set slacks "[get_full_name $port] $edge $side" $worst
          }
        }
      }
    }
    return $slacks
  }

  set corrections [open $corrections_path w]
  foreach slew $view_slews {
    set_input_transition $slew $inputs
    unset_timing_derate
    set nominal [input_worst_slacks $inputs]
    eval $derates
    set derated [input_worst_slacks $inputs]
    if { [dict size $nominal] == 0 || [lsort [dict keys $nominal]] ne [lsort [dict keys $derated]] } {
      error "views: the inputs timed with and without derates differ at a slew of $slew ns"
    }
    dict for {key slack} $nominal {
      puts $corrections [format "%s %s %.5f" $slew $key [expr { $slack - [dict get $derated $key] }]]
    }
  }
  close $corrections
  puts "views: derate shifts of [dict size $nominal] input edges and sides at each slew in $corrections_path"
  exit
}

set slew_views {}
foreach slew $view_slews {
  set_input_transition $slew [all_inputs -no_clocks]
  set slew_view $::env(VIEWS_DIR)/cov_partition_${corner}_slew_$slew.lib
  write_timing_model -scene $corner -library_name cov_partition_$corner $slew_view
  lappend slew_views $slew_view
}

# The derate shifts, measured in a session of their own (above)
file delete $corrections_path
set ::env(VIEWS_PHASE) derates
set executable [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
exec $executable -exit -no_init -no_splash -threads $threads $views_script >@ stdout 2>@ stderr
if { ![file exists $corrections_path] } {
  error "views: the derate session wrote no $corrections_path"
}

exec python3 [file dirname [info script]]/../tech/join_views.py $::env(VIEWS_DIR)/cov_partition_$corner.lib \
  --derates $corrections_path {*}[concat {*}[lmap slew $view_slews view $slew_views { list $slew $view }]] >@ stdout
file delete {*}$slew_views $corrections_path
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
lassign [abstract_antenna_areas $lef_path [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]] inputs outputs bare
puts "views: antenna areas stated on $inputs inputs and $outputs outputs of the abstract, $bare outputs without diffusion"
puts "views: $corner view written to $::env(VIEWS_DIR)"
