# Hand-off constraints with resolved port budgets

set failures 0
proc fail { message } {
  puts "handoff_sdc: FAIL $message"
  incr ::failures
}
proc stop_if_failed {} {
  if { $::failures } {
    puts "handoff_sdc: FAILED"
    exit 1
  }
}

# Check the inputs
foreach name {HANDOFF_ODB HANDOFF_SDC HANDOFF_LIBERTY HANDOFF_SPEF HANDOFF_OUT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
stop_if_failed
foreach file [concat $::env(HANDOFF_ODB) $::env(HANDOFF_SDC) $::env(HANDOFF_LIBERTY) $::env(HANDOFF_SPEF)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}
stop_if_failed
set out $::env(HANDOFF_OUT)
puts "handoff_sdc: [file tail $::env(HANDOFF_SDC)] on [file tail $::env(HANDOFF_SPEF)] to $out"

# Load the corner as sign-off does
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(HANDOFF_ODB)

# Read the SPEF with its own divider
# Sign-off writes '|' where the flat names of the top hold slashes.
set spef $::env(HANDOFF_SPEF)
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Read the mode's constraints on the built tree
# The budgets then name the register nearest the clock's mean arrival as their reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
file mkdir [file dirname $out]
set written $out.written
write_sdc $written

# Replace each reference pin by its clock arrival
# The timer takes the reference pin's late arrival for a -max delay and its
# early arrival for a -min delay, on inputs and outputs alike, so an input
# delay grows by that arrival and an output delay shrinks by it.
set channel [open $written]
set lines [split [read $channel] "\n"]
close $channel
set resolved {}
set arrivals {}
set count 0
foreach line $lines {
  if { ![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
         $line -> command direction delay before pin_name after] } {
    lappend resolved $line
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    fail "reference pin $pin_name not found"
    continue
  }
  set edge [expr { [string match "*-clock_fall*" $line] ? "fall" : "rise" }]
  set side [expr { [string match "* -max*" $line] ? "max" : "min" }]
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    fail "no clock arrival at $pin_name"
    continue
  }
  dict set arrivals $pin_name [list $early $late]
  set shift [expr { $side eq "max" ? $late : $early }]
  if { $direction eq "input" } {
    set value [expr { $delay + $shift }]
  } else {
    set value [expr { $delay - $shift }]
  }
  lappend resolved [format "%s %.4f %s%s" $command $value $before $after]
  incr count
}
stop_if_failed
if { $count == 0 } {
  fail "no port delay with a reference pin in the written constraints"
  stop_if_failed
}

# Write the resolved file
set channel [open $out w]
puts $channel "# [file rootname [file tail $out]]: port budgets resolved on the final layout"
dict for {pin_name pair} $arrivals {
  lassign $pair early late
  puts $channel [format "# reference pin %s, clock arrival %.4f early, %.4f late" $pin_name $early $late]
}
puts -nonewline $channel [join $resolved "\n"]
close $channel
file delete $written
dict for {pin_name pair} $arrivals {
  puts [format "handoff_sdc: reference pin %s at %.4f ns early, %.4f ns late" $pin_name {*}$pair]
}
puts "handoff_sdc: $count port delays resolved"

# Check that the file reads alone
set channel [open $out]
set text [read $channel]
close $channel
foreach word {reference_pin at_mean_arrival sdc.tcl} {
  if { [string first $word $text] >= 0 } {
    fail "$out still names $word"
  }
}
stop_if_failed
puts "handoff_sdc: wrote $out"
