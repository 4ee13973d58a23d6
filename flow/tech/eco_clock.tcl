# Clock ECO on the routed database: clock-pin slew and port skew

# Reads the filled, routed database (ECO_ODB) and times it as sign-off does
# (flow/tech/eco_timing.tcl), with the typical corner loaded, where the
# specification bounds clock slew (150 ps). Each register or macro clock pin
# whose typical slew exceeds ECO_CLOCK_SLEW (ns, below that bound) gets a
# repeater of the tree's own master: one for the flagged pins of each clock
# net, halfway between the net's driver and the flagged pins' centre, so that
# the routed wire to them is cut in two.
#
# Each clock gate whose branch clocks registers at the ports
# (flow/tech/port_registers.tcl) gets padding buffers of the same master
# ahead of its clock pin, when the mean latency of those registers at the
# slow corner lies more than ECO_PORT_BAND (ns) before its clock's mean: as
# many as bring it to the mean, at ECO_PAD_DELAY ns each. Sign-off holds
# every port register within 0.5 ns of the mean. The tree builder balanced
# the snapshot buffer's two slot gates with the rest at the tree's
# placement (0.03 ns before the mean in cts-probe-3 on release-12's
# placement), but on the routed wires their 1,024 registers came 0.27 ns
# before the mean on the flow's extraction of release-12, and sign-off read
# u_snapshot_buffer.slot_1[498] 0.579 ns before it: the gates' feed runs
# long wires that route faster than the tree's estimate.
#
# The new cells are legalized with every other cell locked, the touched
# nets routed again, and the database is written back when no clock pin is
# left over the slew target, no port register lies more than ECO_PORT_SKEW
# (ns) from its clock's mean, setup and hold lose at most ECO_CLOCK_LOSS,
# and the router leaves no markers. Padding takes hold margin from the paths
# into the padded registers, the snapshot inputs among them, so with padding
# hold may lose up to ECO_PAD_HOLD_LOSS instead, which the hold ECO after it
# restores: in eco-trial-4 on release-12's routed top, eleven padding
# buffers took the port registers from 0.580 to 0.242 ns off the mean and
# hold from -0.018 to -0.042 ns.
#
# The tree builder sizes its leaves on estimated wires: in run top-route-10
# a leaf of the register file's gated clocks reached 108 ps at the slow
# corner at the tree's placement, and 158 ps at the typical corner on the
# routed wires, since the route ran longer than the estimate.
#
# The session must load the typical corner: CORNERS holds typ, and
# TYP_LIB_FILES its Liberty. The edit runs in a session of its own, since
# extraction leaves wires that the detailed router rejects (DRT-1010):
# ECO_PHASE is 'plan' (the default), then 'edit' and 'check'.
#
# Run through the flow's 'run' target, which loads the platform:
#   ECO_ODB=... CORNERS="slow fast typ" TYP_LIB_FILES=... make run RUN_SCRIPT=eco_clock.tcl

source $::env(SCRIPTS_DIR)/load.tcl
if { ![info exists ::env(ECO_ODB)] || ![file exists $::env(ECO_ODB)] } {
  error "eco_clock: ECO_ODB is not set or names no file"
}
if { "typ" ni $::env(CORNERS) } {
  error "eco_clock: the typical corner is not loaded (CORNERS is '$::env(CORNERS)')"
}
set target [expr { [info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 0.135 }]
set loss [expr { [info exists ::env(ECO_CLOCK_LOSS)] ? $::env(ECO_CLOCK_LOSS) : 0.02 }]
set port_band [expr { [info exists ::env(ECO_PORT_BAND)] ? $::env(ECO_PORT_BAND) : 0.10 }]
set port_skew [expr { [info exists ::env(ECO_PORT_SKEW)] ? $::env(ECO_PORT_SKEW) : 0.40 }]
set pad_delay [expr { [info exists ::env(ECO_PAD_DELAY)] ? $::env(ECO_PAD_DELAY) : 0.11 }]
set pad_hold_loss [expr { [info exists ::env(ECO_PAD_HOLD_LOSS)] ? $::env(ECO_PAD_HOLD_LOSS) : 0.10 }]
set repeater_master [lindex $::env(CTS_BUF_LIST) end]

set ::eco_script [file normalize [info script]]
set phase [expr { [info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "plan" }]
set plan_file $::env(RESULTS_DIR)/5_4_clock_eco_plan.tcl
set slacks_file $::env(RESULTS_DIR)/5_4_clock_eco_before.tcl
set edited $::env(RESULTS_DIR)/5_4_clock_eco.odb
load_design [file tail [expr { $phase eq "check" ? $edited : $::env(ECO_ODB) }]] 5_route.sdc
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file dirname $::eco_script]/eco_timing.tcl
source [file dirname $::eco_script]/port_registers.tcl
set ::eco_name eco_clock

# Slew of a pin at the typical corner, the worse of rise and fall, in ns
proc typical_slew { pin } {
  array set keys {-scenes typ}
  set scenes [sta::parse_scenes_or_all keys]
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach rise_fall {rise fall} {
      set text [$vertex slew_scenes_string $rise_fall $scenes max 0 4]
      if { ![string is double -strict $text] } {
        error "$::eco_name: unread slew '$text' at [get_full_name $pin]"
      }
      set worst [expr { max($worst, $text) }]
    }
  }
  return $worst
}

# Register and macro clock pins over the target at the typical corner
# Returns a dict: clock net name -> list of {pin slew} pairs.
proc slow_clock_pins { target } {
  set found [dict create]
  set count 0
  set worst 0.0
  set pins [all_registers -clock_pins]
  if { [llength $pins] == 0 } {
    error "$::eco_name: no register clock pins found"
  }
  foreach pin $pins {
    set slew [typical_slew $pin]
    set worst [expr { max($worst, $slew) }]
    if { $slew <= $target } {
      continue
    }
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    dict lappend found [$net getName] [list $name $slew]
    incr count
    puts [format "%s: %s at %.1f ps (typical), net %s" $::eco_name $name [expr { $slew * 1000 }] [$net getName]]
  }
  puts [format "%s: %d of %d clock pins over %.0f ps at the typical corner, worst %.1f ps" $::eco_name $count \
    [llength $pins] [expr { $target * 1000 }] [expr { $worst * 1000 }]]
  return $found
}

# Port registers' clock gates at the slow corner, printed; returns
# {worst offset of any port register from its clock's mean, gate arrivals}
proc port_gate_report { gates } {
  set arrivals [port_gate_arrivals $gates slow]
  set worst 0.0
  dict for {gate entry} $arrivals {
    lassign $entry clock mean earliest latest average count
    set worst [expr { max($worst, $mean - $earliest, $latest - $mean) }]
    puts [format "%s: gate %s, %d port registers of %s at %.3f to %.3f ns, mean %.3f, against the clock's mean %.3f (slow)" \
      $::eco_name $gate $count $clock $earliest $latest $average $mean]
  }
  puts [format "%s: port registers behind clock gates at most %.3f ns from their clock's mean (slow)" $::eco_name $worst]
  return [list $worst $arrivals]
}

if { $phase eq "plan" } {
  eco_read_corner_parasitics before
  set_propagated_clock [all_clocks]
  set before [eco_mode_slacks before]
  set found [slow_clock_pins $target]
  set gates [port_register_gates]
  lassign [port_gate_report $gates] skew_before arrivals
  set channel [open $slacks_file w]
  puts $channel [list set before $before]
  puts $channel [list set skew_before $skew_before]
  close $channel

  # Padding buffers ahead of each gate whose port registers come early
  set pads {}
  dict for {gate entry} $arrivals {
    lassign $entry clock mean earliest latest average count
    if { $mean - $average <= $port_band } {
      continue
    }
    set extra [expr { max(1, int(floor(($mean - $average) / $pad_delay + 0.5))) }]
    lappend pads [list $gate $extra]
    puts [format "eco_clock: gate %s, %d padding buffers of %.3f ns for its registers %.3f ns before the mean" \
      $gate $extra $pad_delay [expr { $mean - $average }]]
  }
  if { [dict size $found] == 0 && [llength $pads] == 0 } {
    puts "eco_clock: no clock pin over the target and no port register's gate to pad, database left as it is"
    exit
  }

  # One repeater per net, halfway between its driver and its flagged pins
  set plan {}
  dict for {net_name entries} $found {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      error "eco_clock: clock net $net_name has no driver in the block"
    }
    set driver_box [$driver getBBox]
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach entry $entries {
      set box [[sta::sta_to_db_pin [get_pins [lindex $entry 0]]] getBBox]
      set sum_x [expr { $sum_x + [$box xCenter] }]
      set sum_y [expr { $sum_y + [$box yCenter] }]
      lappend pins [lindex $entry 0]
    }
    set count [llength $entries]
    set x [expr { ([$driver_box xCenter] + $sum_x / $count) / 2.0 / $dbu }]
    set y [expr { ([$driver_box yCenter] + $sum_y / $count) / 2.0 / $dbu }]
    lappend plan [list $net_name $pins $x $y]
    puts [format "eco_clock: net %s, %d pins, repeater at (%.1f, %.1f)" $net_name $count $x $y]
  }
  set channel [open $plan_file w]
  puts $channel [list set plan $plan]
  puts $channel [list set pads $pads]
  close $channel
  eco_next_phase $::eco_script edit
  eco_next_phase $::eco_script check
  exit
}

if { $phase eq "edit" } {
  source $plan_file
  remove_fillers
  global_route -start_incremental

  set touched {}
  set added 0
  foreach entry $plan {
    lassign $entry net_name pins x y
    incr added
    set before [llength [$block getInsts]]
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $repeater_master -buffer_name eco_clock_repeater_$added \
      -net_name eco_clock_net_$added -location [list $x $y]
    if { [llength [$block getInsts]] != $before + 1 } {
      error "eco_clock: no repeater inserted on $net_name"
    }
    set new_net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    $new_net setSigType CLOCK
    dict set touched $net_name 1
    dict set touched [$new_net getName] 1
  }
  puts "eco_clock: $added repeaters inserted"

  # Padding buffers, each inserted at the gate's clock pin, so that the
  # chain's last buffer drives the gate
  set padded 0
  foreach entry $pads {
    lassign $entry gate extra
    set inst [$block findInst $gate]
    if { $inst eq "NULL" } {
      error "eco_clock: no clock gate $gate"
    }
    set pin [$inst findITerm CLK]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    for { set stage 1 } { $stage <= $extra } { incr stage } {
      dict set touched [[$pin getNet] getName] 1
      incr padded
      set before [llength [$block getInsts]]
      insert_buffer -load_pins [sta::find_pin $gate/CLK] -buffer_cell $repeater_master \
        -buffer_name eco_clock_pad_$padded -net_name eco_clock_pad_net_$padded -location [list $x $y]
      if { [llength [$block getInsts]] != $before + 1 } {
        error "eco_clock: no padding buffer inserted ahead of $gate"
      }
      set new_net [$pin getNet]
      $new_net setSigType CLOCK
      dict set touched [$new_net getName] 1
    }
  }
  puts "eco_clock: $padded padding buffers inserted ahead of [llength $pads] clock gates"

  # Legalize the repeaters only, with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![string match eco_clock_repeater_* [$inst getName]]
         && ![string match eco_clock_pad_* [$inst getName]] } {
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

  set markers [eco_route_again $touched $::env(REPORTS_DIR)/5_route_drc_clock_eco.rpt]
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
set_propagated_clock [all_clocks]
set after [eco_mode_slacks after]
set left [slow_clock_pins $target]
set left_count 0
dict for {net_name entries} $left {
  incr left_count [llength $entries]
}
# The repeaters' own inputs are held to the same target
foreach inst [$block getInsts] {
  if { ![string match eco_clock_repeater_* [$inst getName]] } {
    continue
  }
  set input [get_pins [$inst getName]/A]
  set slew [typical_slew $input]
  puts [format "eco_clock: repeater input %s at %.1f ps (typical)" [get_full_name $input] [expr { $slew * 1000 }]]
  if { $slew > $target } {
    incr left_count
  }
}
lassign [port_gate_report [port_register_gates]] skew_after
set hold_before [expr { min([dict get $before func_hold], [dict get $before shift_hold]) }]
set hold_after [expr { min([dict get $after func_hold], [dict get $after shift_hold]) }]
set setup_before [expr { min([dict get $before func_setup], [dict get $before shift_setup]) }]
set setup_after [expr { min([dict get $after func_setup], [dict get $after shift_setup]) }]
puts [format "eco_clock: %d router markers, %d clock pins over the target after the ECO; port registers %.3f ns from the mean before, %.3f after; setup %.3f ns before, %.3f after; hold %.3f before, %.3f after" \
  $markers $left_count $skew_before $skew_after $setup_before $setup_after $hold_before $hold_after]
if { $markers == 0 && $left_count == 0 && $skew_after <= max($port_skew, $skew_before) \
     && $setup_after >= min(0.0, $setup_before) - $loss \
     && $hold_after >= min(0.0, $hold_before) - ([llength $pads] ? $pad_hold_loss : $loss) } {
  file copy -force $::env(ECO_ODB) [file rootname $::env(ECO_ODB)]_pre_clock_eco.odb
  file copy -force $edited $::env(ECO_ODB)
  puts "eco_clock: wrote $::env(ECO_ODB), the original kept as [file rootname $::env(ECO_ODB)]_pre_clock_eco.odb"
} else {
  puts "eco_clock: WARNING the ECO did not clear the clock pins and the port registers' skew without loss, database left as it is"
}
