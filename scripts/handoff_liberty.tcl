# Hand-off timing view of one corner

proc fail { message } {
  puts "handoff_liberty: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {HANDOFF_LEVEL HANDOFF_CORNER HANDOFF_ODB HANDOFF_SDC HANDOFF_LIBERTY HANDOFF_SPEF HANDOFF_OUT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_SDC) $::env(HANDOFF_LIBERTY) $::env(HANDOFF_SPEF)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)
puts "handoff_liberty: $level at the $corner corner, one corner in this session"

# Load the corner's cells and the final layout
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)

# Read the SPEF with its own divider
set spef $::env(HANDOFF_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Read the resolved constraints without the port drivers
# write_timing_model would count a driving cell into every arc from the
# port, the clock port's included, while the next level times its own drivers.
file mkdir [file dirname $out]
set view_sdc [file rootname $out].sdc
exec grep -v {^set_driving_cell} $::env(HANDOFF_SDC) > $view_sdc
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the view, its input constraints as tables over input slew and derated
# as the constraints derate (flow/tech/slew_views.tcl)
set derates [exec grep {^set_timing_derate } $view_sdc]
if { [llength [split $derates "\n"]] != 2 } {
  fail "expected an early and a late set_timing_derate in $::env(HANDOFF_SDC), found '$derates'"
}
source [file join [file dirname [file normalize [info script]]] .. flow tech slew_views.tcl]
if { [catch { write_slew_view ${level}_$corner $out $derates {} } message] } {
  fail "the view was not written: $message"
}
file delete $view_sdc
if { ![file exists $out] || [file size $out] == 0 } {
  fail "no view written to $out"
}
puts "handoff_liberty: wrote $out"
