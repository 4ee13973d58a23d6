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
# The edit session writes no database where the repair changed nothing or
# its cells found no legal place; the check then has nothing to time.
if { $phase eq "check" && ![file exists $edited] } {
  foreach corner $::env(CORNERS) { file delete $::env(RESULTS_DIR)/eco_setup_before.spef.$corner }
  puts "eco_setup: WARNING no edited database to check, database left as it is"
  exit
}
load_design [file tail [expr { $phase eq "check" ? $edited : $::env(ECO_ODB) }]] 5_route.sdc
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname $::eco_script]/eco_timing.tcl
set ::eco_name eco_setup

# Free spans of the rows: each row segment's extent and its placed cells, by the row's y
proc eco_row_spans { block } {
  set ::eco_segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::eco_segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set ::eco_cells [dict create]
  set ::eco_cell_row [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    dict lappend ::eco_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
    dict set ::eco_cell_row [$inst getName] [$box yMin]
  }
}

# Slide each cell that the repair sized up within the free span of its row,
# or give it its old master back; returns the count of those given back
proc eco_fit_resized { block masters } {
  set misfits 0
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName] } {
      continue
    }
    if { ![dict exists $::eco_cell_row $name] } {
      continue
    }
    set y [dict get $::eco_cell_row $name]
    lassign [$inst getLocation] x0 location_y
    set width [[$inst getMaster] getWidth]
    set left -1
    set right -1
    foreach segment [dict get $::eco_segments $y] {
      lassign $segment sx0 sx1
      if { $x0 >= $sx0 && $x0 < $sx1 } {
        set left $sx0
        set right $sx1
      }
    }
    if { $left < 0 } {
      error "eco_setup: $name stands on no row at y $y"
    }
    set others {}
    foreach cell [dict get $::eco_cells $y] {
      lassign $cell cx0 cx1 cname
      if { $cname eq $name } {
        continue
      }
      lappend others $cell
      if { $cx1 <= $x0 && $cx1 > $left } {
        set left $cx1
      }
      if { $cx0 >= $x0 && $cx0 < $right } {
        set right $cx0
      }
    }
    if { $right - $left >= $width } {
      set x [expr { min(max($x0, $left), $right - $width) }]
      $inst setLocation $x $location_y
      lappend others [list $x [expr { $x + $width }] $name]
      dict set ::eco_cells $y $others
    } else {
      replace_cell $name [dict get $masters $name]
      set_dont_touch [get_cells $name]
      incr misfits
    }
  }
  return $misfits
}

if { $phase eq "plan" } {
  file delete $edited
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
  # The functional constraints read again on these parasitics, as in
  # eco_mode_slacks, so that the port budgets stand against this layout's mean
  mode_read_shift
  mode_read_functional
  set_propagated_clock [all_clocks]

  # Each cell's master before the repair
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Take out the fill and repair setup on the extracted wires
  remove_fillers
  global_route -start_incremental
  # Sizing only: the wires stay as extracted, so the parasitics that the
  # repair reads stay true. A pin swap moves a net to another pin, whose
  # extracted network then has no node: in run top-route-15 the repair
  # read +0.023 ns after one resize and five swaps, and the rerouted
  # layout timed -0.750 against -0.338 before. New buffers and clones
  # have no extracted wire either.
  #
  # A wider cell must also fit where it stands. Legalized with every other
  # cell locked, one resized cell of the spine moved 88.3 um in run
  # eco-probe-1 and its input net grew to 78 fF (-0.585 ns once routed);
  # with its neighbours free to move, one of them found no place within
  # 50 um (eco-probe-2). So each resized cell is slid within the free span
  # of its row between its neighbours; where the span is too short it gets
  # its old master back and is kept from the next round of repair.
  eco_row_spans $block
  for { set round 1 } { $round <= 6 } { incr round } {
    repair_timing -setup -setup_margin $margin -skip_buffer_removal -skip_pin_swap -skip_gate_cloning \
      -skip_buffering -verbose
    set misfits [eco_fit_resized $block $masters]
    puts "eco_setup: round $round: $misfits resized cells had no room and were given their old master back"
    if { $misfits == 0 } {
      break
    }
  }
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

  # Legalize the changed cells, every other cell locked
  # The resized cells already stand in free spans of their rows, so the
  # legalizer only checks them, within a bound that keeps each near its
  # nets.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set legal [catch { detailed_placement -max_displacement {20 16} } message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if { $legal != 0 } {
    puts "eco_setup: WARNING the changed cells found no legal place within 20 um: $message"
    set channel [open $markers_file w]
    puts $channel [list set markers -1]
    close $channel
    exit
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
  puts "eco_setup: WARNING the repair changed nothing or its cells found no legal place, database left as it is"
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
# Setup counts as better when one mode gains and neither loses. The lower of
# the two modes alone can hide a gain: the shift mode reads 0.000 ns at the
# crossing latch's borrow, and in release-12 the ECO took the functional mode
# from 0.039 to 0.110 ns and was thrown away.
set setup_gain [expr { [dict get $after func_setup] >= [dict get $before func_setup] - 0.001
  && [dict get $after shift_setup] >= [dict get $before shift_setup] - 0.001
  && ([dict get $after func_setup] > [dict get $before func_setup] + 0.001
      || [dict get $after shift_setup] > [dict get $before shift_setup] + 0.001) }]
if { $markers == 0 && $setup_gain && $hold_after >= min(0.0, $hold_before) - $hold_loss
     && [eco_limits_kept $before $after] } {
  file copy -force $::env(ECO_ODB) [file rootname $::env(ECO_ODB)]_pre_setup_eco.odb
  file copy -force $edited $::env(ECO_ODB)
  puts "eco_setup: wrote $::env(ECO_ODB), the original kept as [file rootname $::env(ECO_ODB)]_pre_setup_eco.odb"
} else {
  puts "eco_setup: WARNING the ECO did not improve the database, which is left as it is"
}
