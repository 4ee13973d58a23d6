# Hold ECO on the routed database

# Reads the filled, routed database (ECO_ODB) and times it as sign-off does:
# OpenRCX extraction with the platform's rules, read at the slow corner with
# its capacitance unit scaled by 1.12 and at the fast corner by 0.88, in the
# functional and the shift mode. Each endpoint under ECO_HOLD_MARGIN gets
# delay cells on its load pin, enough for the fast corner's delay to cover the
# shortfall, where its setup slack takes the slow corner's delay with room to
# spare. The new cells are legalized with every other cell locked, their nets
# routed again, and the database is written back when hold improves, setup
# stays met and the router leaves no markers.
#
# Extraction leaves wires that the detailed router rejects (DRT-1010, a
# non-orthogonal wire), so the edit runs in a session of its own on the
# database as it was read: ECO_PHASE is 'plan' (the default), then 'edit'
# and 'check', each started by the one before.
#
# Run through the flow's 'run' target, which loads the platform:
#   ECO_ODB=... make run RUN_SCRIPT=eco_hold.tcl

source $::env(SCRIPTS_DIR)/load.tcl
if { ![info exists ::env(ECO_ODB)] || ![file exists $::env(ECO_ODB)] } {
  error "eco_hold: ECO_ODB is not set or names no file"
}
set margin [expr { [info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.03 }]
set delay_master sg13g2_dlygate4sd1_1
set macro_buffer sg13g2_buf_2

# Delay of one delay cell at each corner, on a short wire, from the kit's Liberty
set fast_delay 0.146
set slow_delay 0.327
set setup_room 0.10

set ::eco_script [file normalize [info script]]
set phase [expr { [info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "plan" }]
set plan_file $::env(RESULTS_DIR)/5_4_hold_eco_plan.tcl
set edited $::env(RESULTS_DIR)/5_4_hold_eco.odb
set slacks_file $::env(RESULTS_DIR)/5_4_hold_eco_before.tcl
load_design [file tail [expr { $phase eq "check" ? $edited : $::env(ECO_ODB) }]] 5_route.sdc
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname $::eco_script]/eco_timing.tcl
set ::eco_name eco_hold

# Hold endpoints under the margin, with their worst slack, in one mode
proc hold_endpoints { margin } {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set pin [$path_end pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set name [get_full_name $pin]
    set slack [sta::time_sta_ui [$path_end slack]]
    if { ![dict exists $found $name] || $slack < [dict get $found $name] } {
      dict set found $name $slack
    }
  }
  return $found
}

# The load pin of the endpoint's worst hold path nearest its startpoint
# whose worst setup slack is at least need ns, or "" when none has it
proc hold_branch_pin { endpoint need } {
  set path_end [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay min] 0]
  if { $path_end eq "" } {
    return ""
  }
  # The path's pins run from the endpoint back through its launch clock.
  # Only the load pins between the endpoint and the startpoint are taken: in
  # eco-trial-2 the first version of this step, which read the whole list,
  # chose a clock buffer of the launch clock's tree.
  set path [$path_end path]
  set start [[$path start_path] pin]
  set loads {}
  foreach pin [$path pins] {
    if { $pin eq $start } {
      break
    }
    if { [$pin is_load] && ![sta::is_clock $pin] && [get_full_name $pin] ne $endpoint } {
      set loads [linsert $loads 0 $pin]
    }
  }
  foreach pin $loads {
    if { [get_property $pin slack_max] >= $need } {
      return [get_full_name $pin]
    }
  }
  return ""
}

if { $phase eq "plan" } {
  eco_read_corner_parasitics before
  set before [eco_mode_slacks before]
  report_check_types -max_slew -max_capacitance -max_fanout -violators

  # Collect the endpoints of both modes
  set_propagated_clock [all_clocks]
  set endpoints [hold_endpoints $margin]
  mode_read_shift
  set_propagated_clock [all_clocks]
  dict for {name slack} [hold_endpoints $margin] {
    if { ![dict exists $endpoints $name] || $slack < [dict get $endpoints $name] } {
      dict set endpoints $name $slack
    }
  }
  mode_read_functional
  set_propagated_clock [all_clocks]
  puts "eco_hold: [dict size $endpoints] endpoints under a hold slack of $margin ns"
  if { [dict size $endpoints] == 0 } {
    puts "eco_hold: nothing to mend, database left as it is"
    exit
  }

  # Plan the delay cells of each endpoint, where setup leaves room for them
  # An endpoint whose own setup is too small gets them on its worst hold
  # path instead, at the load pin nearest the startpoint whose worst setup
  # leaves room: in release-12, u_track.vector_cal[11] missed hold by 0.015
  # ns with 0.188 ns of setup, on a path from a register-file flop whose
  # gated clock arrives 0.79 ns before the endpoint's.
  set plan {}
  dict for {name slack} $endpoints {
    set count [expr { int(ceil(($margin - $slack) / $fast_delay)) }]
    set need [expr { $count * $slow_delay + $setup_room }]
    set setup [get_property [get_pins $name] slack_max]
    if { $setup >= $need } {
      dict set plan $name $count
      puts [format "eco_hold: %s, hold %.3f ns, setup %.3f ns: %d delay cells" $name $slack $setup $count]
      continue
    }
    set branch [hold_branch_pin $name $need]
    if { $branch eq "" } {
      puts [format "eco_hold: %s left, hold %.3f ns, setup %.3f ns too small for %d delay cells, and no pin of its worst hold path has room" \
        $name $slack $setup $count]
      continue
    }
    if { ![dict exists $plan $branch] || [dict get $plan $branch] < $count } {
      dict set plan $branch $count
    }
    puts [format "eco_hold: %s, hold %.3f ns, setup %.3f ns: %d delay cells at %s on its worst hold path" \
      $name $slack $setup $count $branch]
  }

  set channel [open $plan_file w]
  puts $channel [list set plan $plan]
  close $channel
  set channel [open $slacks_file w]
  puts $channel [list set before $before]
  close $channel
  if { [dict size $plan] == 0 } {
    puts "eco_hold: no endpoint has room for a delay cell, database left as it is"
    exit
  }
  eco_next_phase $::eco_script edit
  eco_next_phase $::eco_script check
  exit
}

if { $phase eq "edit" } {
  source $plan_file

  # Take out the fill and start an incremental route
  remove_fillers
  global_route -start_incremental

  # Put the delay cells in front of each load pin, beside its instance
  set touched {}
  set added 0
  set buffered 0
  dict for {name count} $plan {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      error "eco_hold: no pin $name in the database"
    }
    dict set touched [[$iterm getNet] getName] 1
    # At the pin itself: an SRAM's origin lies up to its width from the pin.
    # In top-signoff-7 a delay cell legalized near u_ram1_low's origin drove
    # A_DIN[34] at 0.696 ns of slew against the macro's 0.595.
    set box [$iterm getBBox]
    set location [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] \
      [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
    set on_macro [[[$iterm getInst] getMaster] isBlock]
    # Each delay cell goes in front of the load pin itself, so that a second
    # one lands between the first and the pin. insert_buffer may add a number
    # to the names that it is given, so the chain is not followed by name:
    # in run top-route-9, 'eco_hold_delay_N/A' was not found and the second
    # cell of four endpoints was never inserted (RSZ-3015).
    for { set step 0 } { $step < $count } { incr step } {
      incr added
      set before [llength [$block getInsts]]
      insert_buffer -load_pins $pin -buffer_cell $delay_master -buffer_name eco_hold_delay_$added \
        -net_name eco_hold_net_$added -location $location
      if { [llength [$block getInsts]] != $before + 1 } {
        error "eco_hold: no delay cell inserted in front of $name"
      }
      dict set touched [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
    # A macro's input gets a buffer between the last delay cell and the pin,
    # since the delay cell's weak output is slow on an SRAM pin's limit.
    if { $on_macro } {
      incr buffered
      set before [llength [$block getInsts]]
      insert_buffer -load_pins $pin -buffer_cell $macro_buffer -buffer_name eco_hold_delay_buf_$buffered \
        -net_name eco_hold_buf_net_$buffered -location $location
      if { [llength [$block getInsts]] != $before + 1 } {
        error "eco_hold: no buffer inserted in front of $name"
      }
      dict set touched [[[sta::sta_to_db_pin $pin] getNet] getName] 1
    }
  }
  puts "eco_hold: $added delay cells on [dict size $plan] endpoints, $buffered buffers in front of macro pins"

  # Diodes beside delay cells that now stand on macro outputs (flow/tech/block_diodes.tcl)
  source [file dirname $::eco_script]/block_diodes.tcl
  set diodes [block_sink_diodes eco_hold_diode 10.0]
  foreach diode $diodes {
    dict set touched [[[$diode findITerm A] getNet] getName] 1
  }
  puts "eco_hold: [llength $diodes] diodes beside gates on macro outputs"

  # Legalize the new cells only, with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match eco_hold_delay_* [$inst getName]]
         && ![string match eco_hold_diode_* [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Route the touched nets again, with antenna repair
  set markers [eco_route_again $touched $::env(REPORTS_DIR)/5_route_drc_hold_eco.rpt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  set channel [open $plan_file a]
  puts $channel [list set markers $markers]
  close $channel
  orfs_write_db $edited
  exit
}

# Time again and keep the result only if it is better
source $plan_file
source $slacks_file
eco_read_corner_parasitics after
set after [eco_mode_slacks after]
set hold_before [expr { min([dict get $before func_hold], [dict get $before shift_hold]) }]
set hold_after [expr { min([dict get $after func_hold], [dict get $after shift_hold]) }]
set setup_after [expr { min([dict get $after func_setup], [dict get $after shift_setup]) }]
set setup_before [expr { min([dict get $before func_setup], [dict get $before shift_setup]) }]
puts [format "eco_hold: %d router markers after the ECO; hold %.3f ns before, %.3f after; setup %.3f before, %.3f after" \
  $markers $hold_before $hold_after $setup_before $setup_after]
# Setup may lose a little where it already misses: in run top-route-9 the
# ECO took hold from -0.127 to -0.007 ns and setup from -0.343 to -0.352 ns,
# and a rule of no loss at all threw that away. The ECO is kept where setup
# loses at most setup_tolerance against the lower of zero and its value before.
set setup_tolerance 0.02
if { $markers == 0 && $hold_after > $hold_before && $setup_after >= min(0.0, $setup_before) - $setup_tolerance
     && [eco_limits_kept $before $after] } {
  file copy -force $::env(ECO_ODB) [file rootname $::env(ECO_ODB)]_pre_hold_eco.odb
  file copy -force $edited $::env(ECO_ODB)
  puts "eco_hold: wrote $::env(ECO_ODB), the original kept as [file rootname $::env(ECO_ODB)]_pre_hold_eco.odb"
} else {
  puts "eco_hold: WARNING the ECO did not improve the database, which is left as it is"
}
