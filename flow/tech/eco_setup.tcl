# Setup ECO on the routed database

# Reads the filled, routed database (ECO_ODB) and times it as sign-off does
# (flow/tech/eco_timing.tcl). Where setup misses ECO_SETUP_MARGIN, the
# resizer's setup repair runs on the extracted parasitics: it sizes cells up,
# swaps pins and buffers, as at global route, but against the routed wires.
# The changed and new cells are legalized with every other cell locked, the
# nets on their pins routed again, and the database is written back when
# setup improves, hold loses at most ECO_HOLD_LOSS (the hold ECO runs next)
# and the router leaves no markers.
#
# Global route's repair sees estimated wires. In run top-signoff-3 sign-off's
# setup was 0.37 ns below global route's, and the routed layout had no stage
# that repaired against its own wires.
#
# Extraction leaves wires that the detailed router rejects (DRT-1010, a
# non-orthogonal wire), so the edit runs in a session of its own, on the
# database as it was read and on the parasitics that planning kept:
# ECO_PHASE is 'plan' (the default), then 'edit' and 'check', each started
# by the one before.
#
# Run through the flow's 'run' target, which loads the platform:
#   ECO_ODB=... make run RUN_SCRIPT=eco_setup.tcl

source $::env(SCRIPTS_DIR)/load.tcl
if { ![info exists ::env(ECO_ODB)] || ![file exists $::env(ECO_ODB)] } {
  error "eco_setup: ECO_ODB is not set or names no file"
}
set margin [expr { [info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.10 }]
set hold_loss [expr { [info exists ::env(ECO_HOLD_LOSS)] ? $::env(ECO_HOLD_LOSS) : 0.05 }]

set ::eco_script [file normalize [info script]]
set phase [expr { [info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "plan" }]
set slacks_file $::env(RESULTS_DIR)/5_4_setup_eco_before.tcl
set edited $::env(RESULTS_DIR)/5_4_setup_eco.odb
set markers_file $::env(RESULTS_DIR)/5_4_setup_eco_markers.tcl
load_design [file tail [expr { $phase eq "check" ? $edited : $::env(ECO_ODB) }]] 5_route.sdc
set ::clock_tree_built 1
set block [ord::get_db_block]

source [file dirname $::eco_script]/eco_timing.tcl
set ::eco_name eco_setup

if { $phase eq "plan" } {
  eco_read_corner_parasitics before 1
  set before [eco_mode_slacks before]
  set channel [open $slacks_file w]
  puts $channel [list set before $before]
  close $channel
  set setup_before [expr { min([dict get $before func_setup], [dict get $before shift_setup]) }]
  if { $setup_before >= $margin } {
    puts [format "eco_setup: setup %.3f ns meets the margin of %.2f ns, database left as it is" $setup_before $margin]
    foreach corner $::env(CORNERS) { file delete $::env(RESULTS_DIR)/eco_setup_before.spef.$corner }
    exit
  }
  report_checks -path_delay max -group_path_count 5 -format end
  eco_next_phase $::eco_script edit
  eco_next_phase $::eco_script check
  exit
}

if { $phase eq "edit" } {
  eco_read_kept_parasitics before
  set_propagated_clock [all_clocks]

  # Each cell's master before the repair
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Take out the fill and repair setup on the extracted wires
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin $margin -skip_buffer_removal -verbose
  if { [info procs keep_port_drives] ne "" } {
    keep_port_drives
  }

  # The cells that the repair added or resized, and the nets on their pins
  set changed {}
  set changed_names [dict create]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    lappend changed $inst
    dict set changed_names $name 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
        dict set touched [$net getName] 1
      }
    }
  }
  # Nets that the repair took out with a removed cell
  foreach name [dict keys $touched] {
    if { [$block findNet $name] eq "NULL" } {
      dict unset touched $name
    }
  }
  puts "eco_setup: [llength $changed] cells added or resized, [dict size $touched] nets to route again"
  if { [llength $changed] == 0 } {
    puts "eco_setup: the repair changed nothing"
    set channel [open $markers_file w]
    puts $channel [list set markers -1]
    close $channel
    exit
  }

  # Diodes beside the gates that the repair put on macro outputs
  # A buffer on a partition's net is a new gate there, which the diodes of
  # the global-route stage do not stand beside (flow/tech/block_diodes.tcl).
  source [file dirname $::eco_script]/block_diodes.tcl
  set diodes [block_sink_diodes eco_setup_diode 10.0]
  foreach diode $diodes {
    lappend changed $diode
    dict set changed_names [$diode getName] 1
    dict set touched [[[$diode findITerm A] getNet] getName] 1
  }
  puts "eco_setup: [llength $diodes] diodes beside gates on macro outputs"

  # Legalize the changed cells only, with every other cell locked
  # The whole die is searched, as at global route, since a new buffer may
  # land over an SRAM, far from a row.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {7000 1100}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Route the touched nets again, with antenna repair
  set markers [eco_route_again $touched $::env(REPORTS_DIR)/5_route_drc_setup_eco.rpt]
  filler_placement $::env(FILL_CELLS)
  global_connect
  set channel [open $markers_file w]
  puts $channel [list set markers $markers]
  close $channel
  orfs_write_db $edited
  exit
}

# Time again and keep the result only if it is better
foreach corner $::env(CORNERS) { file delete $::env(RESULTS_DIR)/eco_setup_before.spef.$corner }
source $slacks_file
source $markers_file
if { $markers < 0 } {
  puts "eco_setup: WARNING the repair changed nothing, database left as it is"
  exit
}
eco_read_corner_parasitics after
set after [eco_mode_slacks after]
set hold_before [expr { min([dict get $before func_hold], [dict get $before shift_hold]) }]
set hold_after [expr { min([dict get $after func_hold], [dict get $after shift_hold]) }]
set setup_after [expr { min([dict get $after func_setup], [dict get $after shift_setup]) }]
set setup_before [expr { min([dict get $before func_setup], [dict get $before shift_setup]) }]
puts [format "eco_setup: %d router markers after the ECO; setup %.3f ns before, %.3f after; hold %.3f before, %.3f after" \
  $markers $setup_before $setup_after $hold_before $hold_after]
if { $markers == 0 && $setup_after > $setup_before && $hold_after >= min(0.0, $hold_before) - $hold_loss } {
  file copy -force $::env(ECO_ODB) [file rootname $::env(ECO_ODB)]_pre_setup_eco.odb
  file copy -force $edited $::env(ECO_ODB)
  puts "eco_setup: wrote $::env(ECO_ODB), the original kept as [file rootname $::env(ECO_ODB)]_pre_setup_eco.odb"
} else {
  puts "eco_setup: WARNING the ECO did not improve the database, which is left as it is"
}
