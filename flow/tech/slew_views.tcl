# Timing view with input constraints over input slew, derated as the SDC derates

set ::slew_views_dir [file dirname [file normalize [info script]]]

# write_slew_view LIBRARY_NAME OUT DERATES MODEL_ARGS
# Writes OUT, a Liberty view of the loaded design, from the constraints and
# parasitics read. OpenSTA's write_timing_model gives each input's setup and
# hold constraint as a scalar, worked out at one input slew and without the
# SDC's derates, so a view was kind to a level that drives its inputs with
# slow slopes and derates the view's arcs but no constraint. The view is
# written at each slew of the list, and for each input, edge and slew, the
# shift that the derates give its worst setup and hold slack
# (the input launched at zero against the clock, timed with and without the
# derates) is measured. flow/tech/join_views.py then joins the views into
# OUT with each constraint as a table over the input's slew, shift added.
# DERATES holds the SDC's set_timing_derate commands, which are run again
# after the timing without them. MODEL_ARGS go to write_timing_model.
# The session's input delays and slews are left changed.
proc write_slew_view { library_name out derates model_args } {
  set slews {0.01 0.05 0.1 0.2 0.4 0.8 1.6}
  set inputs [all_inputs -no_clocks]
  set work [file rootname $out]

  # The clocks that capture each input's paths, from the constraints as read
  set related {}
  foreach port $inputs {
    foreach path_end [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if { ![slew_view_register_end $path_end] || [$path_end target_clk] eq "NULL" } {
        continue
      }
      set clock [get_name [$path_end target_clk]]
      if { ![dict exists $related [get_full_name $port]] || $clock ni [dict get $related [get_full_name $port]] } {
        dict lappend related [get_full_name $port] $clock
      }
      # join_views.py keys a shift by pin, not by pin and clock
      if { [llength [dict get $related [get_full_name $port]]] > 1 } {
        error "write_slew_view: [get_full_name $port] is captured by [join [dict get $related [get_full_name $port]] { and }], and join_views.py takes one clock a pin"
      }
    }
  }

  puts "write_slew_view: [dict size $related] of [llength $inputs] inputs captured by a clock"
  flush stdout

  # One view at each slew
  set views {}
  foreach slew $slews {
    set_input_transition $slew $inputs
    set view ${work}_slew_$slew.lib
    write_timing_model -library_name $library_name {*}$model_args $view
    lappend views $slew $view
  }

  # Each input launched at zero against each clock that captures it
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock $inputs
  }
  dict for {name clocks} $related {
    foreach clock $clocks {
      set_input_delay 0.0 -add_delay -clock [get_clocks $clock] [get_ports $name]
    }
  }

  # The derates' shift of each worst slack
  set shifts_path ${work}_derates.txt
  set channel [open $shifts_path w]
  set count 0
  foreach slew $slews {
    set_input_transition $slew $inputs
    unset_timing_derate
    set nominal [slew_view_slacks $related]
    foreach command [split $derates "\n"] {
      eval $command
    }
    set derated [slew_view_slacks $related]
    if { [dict size $nominal] == 0 || [lsort [dict keys $nominal]] ne [lsort [dict keys $derated]] } {
      close $channel
      error "write_slew_view: the inputs timed with and without derates differ at a slew of $slew ns"
    }
    dict for {key slack} $nominal {
      puts $channel [format "%s %s %.5f" $slew $key [expr { $slack - [dict get $derated $key] }]]
    }
    set count [dict size $nominal]
    puts "write_slew_view: derate shifts measured at a slew of $slew ns"
    flush stdout
  }
  close $channel
  puts "write_slew_view: derate shifts of $count input edges and sides at [llength $slews] slews"

  if { [catch { exec python3 $::slew_views_dir/join_views.py $out --derates $shifts_path {*}$views 2>@1 } output] } {
    error "join_views.py failed, its views and shifts kept beside $out: $output"
  }
  puts $output
  file delete $shifts_path {*}[dict values $views]
}

# A path that ends at a register's check, also under a set_max_delay, and not at an output port
proc slew_view_register_end { path_end } {
  return [expr { ![$path_end is_output_delay] && ([$path_end is_check] || [$path_end is_path_delay]) }]
}

# Worst setup and hold slack from each input edge to the clock that captures it
# Keys are 'PIN EDGE SIDE'.
proc slew_view_slacks { related } {
  set slacks {}
  dict for {name clocks} $related {
    foreach clock $clocks {
      foreach edge {rise fall} {
        foreach side {max min} {
          set worst ""
          foreach path_end [find_timing_paths -${edge}_from [get_ports $name] -to [get_clocks $clock] \
                              -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
            if { ![slew_view_register_end $path_end] } {
              continue
            }
            set slack [sta::time_sta_ui [$path_end slack]]
            if { $worst eq "" || $slack < $worst } {
              set worst $slack
            }
          }
          if { $worst ne "" } {
            dict set slacks "$name $edge $side" $worst
          }
        }
      }
    }
  }
  return $slacks
}
