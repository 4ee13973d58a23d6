# Wire parasitics before routing, one set for each corner
# Shared by both levels: the flows read this file as LAYER_PARASITICS_FILE.

# Sign-off times the slow corner on extracted capacitance 12% above nominal
# and the fast corner on 12% below (the kit's maximum and minimum RC, its SPEF
# C_UNIT of 1.12 and 0.88 pF), while the platform's values, correlated with
# OpenRCX's nominal extraction (flow/tech/setRC.tcl), would serve every
# corner. At the partition's scale the difference fit in the margins. At the
# top's, run top-route-3 met setup by +0.05 ns in the flow and missed it by
# -0.43 ns at sign-off, with 32 pins over their capacitance limit that the
# flow saw under it. The platform's values are read here, and set again for
# each corner that the session loads (CORNERS) with the capacitance scaled;
# resistance is the same in every corner, and the typical corner keeps the
# nominal values. The per-layer correlation against OpenRCX (make
# rc-correlation) holds the nominal values, which this file only scales.

set rc_corner_scale [dict create slow 1.12 fast 0.88 typ 1.0]
set rc_corners {}
if { [info exists ::env(CORNERS)] } {
  set rc_corners $::env(CORNERS)
}
foreach corner $rc_corners {
  if { ![dict exists $rc_corner_scale $corner] } {
    error "rc_corners: no capacitance scale for the corner $corner"
  }
}
set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
if { ![file exists $platform_rc] } {
  error "rc_corners: no platform RC file $platform_rc"
}

# A level may add wire values of its own (LEVEL_WIRE_RC), read after the
# platform's so that they replace the platform's for the layers that they
# name. The platform's values were fitted on the partition; the top's long
# buses run side by side and carry about 15% more capacitance (run
# top-route-9, doc/correlation.rst).
set rc_files [list $platform_rc]
if { [info exists ::env(LEVEL_WIRE_RC)] && $::env(LEVEL_WIRE_RC) ne "" } {
  if { ![file exists $::env(LEVEL_WIRE_RC)] } {
    error "rc_corners: no level wire RC file $::env(LEVEL_WIRE_RC)"
  }
  lappend rc_files $::env(LEVEL_WIRE_RC)
}

# Read the calls without applying them
set ::rc_corner_calls {}
rename set_layer_rc rc_corners_set_layer_rc
rename set_wire_rc rc_corners_set_wire_rc
proc set_layer_rc { args } { lappend ::rc_corner_calls [list rc_corners_set_layer_rc $args] }
proc set_wire_rc { args } { lappend ::rc_corner_calls [list rc_corners_set_wire_rc $args] }
set read_error 0
foreach rc_file $rc_files {
  set read_error [catch { source $rc_file } message]
  if { $read_error } {
    set message "$rc_file: $message"
    break
  }
}
rename set_layer_rc {}
rename set_wire_rc {}
rename rc_corners_set_layer_rc set_layer_rc
rename rc_corners_set_wire_rc set_wire_rc
if { $read_error } {
  error "rc_corners: $message"
}
if { [llength $::rc_corner_calls] == 0 } {
  error "rc_corners: $platform_rc sets no wire parasitics"
}

# Apply them for each corner, with the capacitance scaled
set scaled 0
foreach call $::rc_corner_calls {
  lassign $call command arguments
  set command [string map {rc_corners_ {}} $command]
  if { [llength $rc_corners] == 0 } {
    $command {*}$arguments
    continue
  }
  foreach corner $rc_corners {
    set scale [dict get $rc_corner_scale $corner]
    set corner_args {}
    set next_is_cap 0
    foreach word $arguments {
      if { $next_is_cap } {
        set word [expr { $word * $scale }]
        set next_is_cap 0
        incr scaled
      } elseif { $word in {-capacitance -h_capacitance -v_capacitance} } {
        set next_is_cap 1
      }
      lappend corner_args $word
    }
    $command {*}$corner_args -corner $corner
  }
}
puts "rc_corners: [llength $::rc_corner_calls] settings from [llength $rc_files] files applied for the corners {$rc_corners}, $scaled capacitances scaled"
