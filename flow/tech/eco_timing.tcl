# Timing of the routed database as sign-off reads it, shared by the ECO stages

# OpenRCX extraction with the platform's rules, read at the slow corner with
# its capacitance unit scaled by 1.12, at the fast corner by 0.88 and at the
# typical one as extracted, as sign-off reads the same extraction, in the
# functional and the shift mode.
# A script that sources this sets ::eco_name (the prefix of its messages).

# Capacitance scale of each corner that a session may load
set ::eco_corner_scale [dict create slow 1.12 fast 0.88 typ 1.0]

# Extract, write the corner files under RESULTS_DIR, and read them
# With keep, the files stay for a later session of the same ECO.
proc eco_read_corner_parasitics { tag { keep 0 } } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(RESULTS_DIR)/$::eco_name\_$tag.spef
  write_spef $nominal
  set channel [open $nominal]
  set text [read $channel]
  close $channel
  foreach corner $::env(CORNERS) {
    if { ![dict exists $::eco_corner_scale $corner] } {
      error "$::eco_name: no capacitance scale for the corner $corner"
    }
    set scale [dict get $::eco_corner_scale $corner]
    set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF"]
    if { $scaled eq $text && $scale != 1.0 } {
      error "$::eco_name: no '*C_UNIT 1 PF' line in $nominal"
    }
    set channel [open $nominal.$corner w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner $nominal.$corner
  }
  file delete $nominal
  if { !$keep } {
    foreach corner $::env(CORNERS) {
      file delete $nominal.$corner
    }
  }
}

# Read the corner files that an earlier session of the ECO kept
proc eco_read_kept_parasitics { tag } {
  set nominal $::env(RESULTS_DIR)/$::eco_name\_$tag.spef
  foreach corner $::env(CORNERS) {
    if { ![file exists $nominal.$corner] } {
      error "$::eco_name: no parasitics $nominal.$corner from the planning session"
    }
    read_spef -corner $corner $nominal.$corner
  }
}

# Mode switches, as the flow's hold repair makes them, and antenna repair
# from 10% under each limit
source [file dirname [file normalize [info script]]]/modes.tcl
source [file dirname [file normalize [info script]]]/antenna_margin.tcl

# Worst hold and setup slack in both modes
# The shift mode is timed first, so that the functional figures come from
# the committed file read again on this session's parasitics, as sign-off
# reads it: its port budgets are set against the register nearest this
# layout's mean clock arrival, where the SDC that the route stage wrote names
# the register chosen on that stage's estimate. In eco-trial-4 that
# register's clock came 0.27 ns before the mean on the extraction, and the
# written file read the snapshot inputs' hold at -0.01 ns where the file read
# again gave +0.017 ns or more.
proc eco_mode_slacks { label } {
  mode_read_shift
  set_propagated_clock [all_clocks]
  set slacks [dict create shift_setup [sta::worst_slack_cmd max] shift_hold [sta::worst_slack_cmd min]]
  mode_read_functional
  set_propagated_clock [all_clocks]
  dict set slacks func_setup [sta::worst_slack_cmd max]
  dict set slacks func_hold [sta::worst_slack_cmd min]
  dict for {key value} $slacks {
    dict set slacks $key [sta::time_sta_ui $value]
  }
  # Pins over their slew or capacitance limit in the functional mode, at
  # every loaded corner: an ECO may not add one. In top-signoff-7 a hold
  # delay cell left an SRAM data pin at 0.696 ns against 0.595.
  dict set slacks slew [sta::max_slew_violation_count]
  dict set slacks cap [sta::max_capacitance_violation_count]
  puts [format "%s: %s: setup %.3f ns (func), %.3f (shift); hold %.3f ns (func), %.3f (shift); %d pins over their slew limit, %d over their capacitance limit" \
    $::eco_name $label [dict get $slacks func_setup] [dict get $slacks shift_setup] [dict get $slacks func_hold] \
    [dict get $slacks shift_hold] [dict get $slacks slew] [dict get $slacks cap]]
  return $slacks
}

# True when the slacks after an ECO have no more slew or capacitance misses than before
proc eco_limits_kept { before after } {
  set kept 1
  foreach key {slew cap} {
    if { [dict get $after $key] > [dict get $before $key] } {
      puts [format "%s: %d pins over their %s limit after the ECO, %d before" $::eco_name \
        [dict get $after $key] [expr { $key eq "cap" ? "capacitance" : "slew" }] [dict get $before $key]]
      set kept 0
    }
  }
  return $kept
}

# Start the next phase of a script in a session of its own
proc eco_next_phase { script phase } {
  set ::env(ECO_PHASE) $phase
  set executable [expr { [info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad" }]
  set threads [expr { [info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4 }]
  exec $executable -exit -no_init -no_splash -threads $threads $script >@ stdout 2>@ stderr
}

# Route the touched nets again, repair their antennas, and count the markers
# Returns the router's marker count after the last pass.
proc eco_route_again { touched report } {
  set block [ord::get_db_block]
  dict for {name value} $touched {
    set net [$block findNet $name]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $report -droute_end_iter 64 -verbose 1]
  if { [env_var_exists_and_non_empty OR_SEED] } {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args

  # Repair the antennas of the rerouted nets, as the route stage does
  # Small input gates at the end of long rerouted nets break the ratio: in
  # run top-signoff-3, 7 nets at the hold ECO's delay cells did (204 to 213
  # against 200), when the ECO had no repair of its own.
  # Each round repairs from 10% under each limit (antenna_margin.tcl) and
  # routes again where it added diodes.
  antenna_margin_on
  set rounds 0
  while { $rounds < 3 && [repair_antennas] } {
    incr rounds
    puts "$::eco_name: antenna repair round $rounds"
    detailed_route {*}$route_args
  }
  antenna_margin_off
  set antenna_nets [check_antennas -report_file [file rootname $report]_antennas.log]
  puts "$::eco_name: $antenna_nets antenna nets after $rounds repair rounds"
  if { ![design_is_routed] } {
    error "$::eco_name: the design has unrouted nets after the ECO"
  }
  set markers 0
  if { [file exists $report] } {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^\s*violation type:} $line] } {
        incr markers
      }
    }
    close $channel
  }
  puts "$::eco_name: $markers router markers after the ECO"
  return $markers
}
