# Mode switches of a flow session, shared by both levels' hold repair and the ECOs

# read_sdc adds to the constraints that a session holds. A path exception
# stays until it is unset, and one whose -to names pins outranks one whose
# -to names a clock over the same paths, so reading the functional file after
# the shift file would leave the shift file's exceptions in force. A switch
# therefore unsets every path exception and every output delay that the
# session holds before it reads the other mode's file: the files' exceptions
# each start at a clock or an input port, or end at a clock or an output
# port. Input delays stay, since the sign-off SDC helper (at_mean_arrival)
# refuses to unset one that has a reference pin; both files of a level set
# every input port's delays on the same clock, and the file read replaces
# them.
#
# mode_read_shift notes the session's functional constraints as write_sdc
# gives them. mode_read_functional reads the functional file and stops the
# stage when the constraints then differ from those noted. Port delay values
# and reference pins are left out of the comparison, since they follow the
# layout's clock arrivals at the time of reading.
#
# The files are FLOW_SDC_FILE (functional) and SHIFT_SDC_FILE (shift).

# The session's constraints as sorted lines of write_sdc, port delay values
# and reference pins left out
proc mode_constraints {} {
  set channel [file tempfile path mode_constraints.sdc]
  close $channel
  write_sdc -no_timestamp $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  file delete $path
  regsub -all {\\\n\s*} $text " " text
  set lines {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line eq "" || [string index $line 0] eq "#" } {
      continue
    }
    if { [regexp {^set_(input|output)_delay } $line] } {
      regsub {^(set_(input|output)_delay) \S+} $line {\1 *} line
      regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line "" line
    }
    lappend lines $line
  }
  return [lsort $lines]
}

# Unset every path exception and output delay of the session
proc mode_unset {} {
  if { [llength [all_clocks]] } {
    unset_path_exceptions -from [all_clocks]
    unset_path_exceptions -to [all_clocks]
    foreach clock [all_clocks] {
      unset_output_delay -clock $clock [all_outputs]
    }
  }
  unset_path_exceptions -from [all_inputs]
  unset_path_exceptions -to [all_outputs]
  unset_output_delay [all_outputs]
}

# Leave the functional mode for the shift mode
proc mode_read_shift {} {
  set ::mode_functional [mode_constraints]
  mode_unset
  read_sdc $::env(SHIFT_SDC_FILE)
}

# Return to the functional mode, and stop unless the session holds the
# constraints that mode_read_shift noted
proc mode_read_functional {} {
  if { ![info exists ::mode_functional] } {
    error "mode: no functional constraints were noted before the switch to shift"
  }
  mode_unset
  read_sdc $::env(FLOW_SDC_FILE)
  mode_check_functional
}

# Stop unless the session holds the functional constraints noted
proc mode_check_functional {} {
  set now [mode_constraints]
  set missing {}
  set extra {}
  foreach line $::mode_functional {
    if { [lsearch -exact -sorted $now $line] < 0 } {
      lappend missing $line
    }
  }
  foreach line $now {
    if { [lsearch -exact -sorted $::mode_functional $line] < 0 } {
      lappend extra $line
    }
  }
  if { [llength $missing] || [llength $extra] } {
    foreach line [lrange $missing 0 19] {
      puts "mode: missing after the switch: $line"
    }
    foreach line [lrange $extra 0 19] {
      puts "mode: left from the shift mode: $line"
    }
    error "mode: the session does not hold the functional constraints after the switch back\
      ([llength $missing] lines missing, [llength $extra] left over)"
  }
  puts "mode: functional constraints restored ([llength $now] lines of write_sdc as noted)"
}
