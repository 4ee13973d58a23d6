# Antenna areas of a hardened block's pins, written into its abstract

# OpenROAD's abstract (write_abstract_lef) states no antenna area, so the
# top's antenna repair and check_antennas, sign-off's among them, do not see
# the gates behind the block's inputs nor the drivers behind its outputs. This
# procedure adds to each signal pin of the abstract the areas that the block's
# own cells give the net of that pin: ANTENNAGATEAREA, the sum of the gate
# areas of the inputs on it, and ANTENNADIFFAREA, the sum of the diffusion
# areas of the outputs and antenna diodes on it, as the cells' LEF states them.
# The block's own wire up to its pin is not stated (no ANTENNAPARTIALMETALAREA):
# the block's router has already held that wire to the rule on its own.

# {master {pin {gate diff}}} from the cells' LEF files
proc abstract_antenna_cell_areas { lef_files } {
  set areas {}
  foreach lef_file $lef_files {
    set channel [open $lef_file]
    set master ""
    set pin ""
    while { [gets $channel line] >= 0 } {
      set words [regexp -all -inline {\S+} $line]
      set word [lindex $words 0]
      if { $word eq "MACRO" } {
        set master [lindex $words 1]
        set pin ""
      } elseif { $word eq "PIN" && $master ne "" } {
        set pin [lindex $words 1]
      } elseif { $word eq "END" && $pin ne "" && [lindex $words 1] eq $pin } {
        set pin ""
      } elseif { $word in {ANTENNAGATEAREA ANTENNADIFFAREA} && $pin ne "" } {
        set index [expr { $word eq "ANTENNAGATEAREA" ? 0 : 1 }]
        set pair [expr { [dict exists $areas $master $pin] ? [dict get $areas $master $pin] : {0.0 0.0} }]
        lset pair $index [expr { [lindex $pair $index] + [lindex $words 1] }]
        dict set areas $master $pin $pair
      }
    }
    close $channel
  }
  if { [dict size $areas] == 0 } {
    error "abstract_antenna: no antenna areas in $lef_files"
  }
  return $areas
}

# Add the areas to the abstract at lef_path; returns the counts {inputs outputs}
proc abstract_antenna_areas { lef_path cell_lef_files } {
  set cell_areas [abstract_antenna_cell_areas $cell_lef_files]
  set block [ord::get_db_block]

  # Areas on each block pin's net
  set pin_areas {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set gate 0.0
    set diff 0.0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      set key [list [$master getName] [[$iterm getMTerm] getName]]
      if { ![dict exists $cell_areas {*}$key] } {
        continue
      }
      lassign [dict get $cell_areas {*}$key] cell_gate cell_diff
      set gate [expr { $gate + $cell_gate }]
      set diff [expr { $diff + $cell_diff }]
    }
    dict set pin_areas [$bterm getName] [list [$bterm getIoType] $gate $diff]
  }

  # Rewrite the abstract, with the areas after each signal pin's USE line
  set channel [open $lef_path]
  set lines [split [read $channel] "\n"]
  close $channel
  set kept {}
  set pin ""
  set inputs 0
  set outputs 0
  foreach line $lines {
    lappend kept $line
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] eq "PIN" } {
      set pin [lindex $words 1]
      continue
    }
    if { $pin eq "" || [lindex $words 0] ne "USE" } {
      continue
    }
    set name [string map {\\ {}} $pin]
    set pin ""
    if { [lindex $words 1] ni {SIGNAL CLOCK} } {
      continue
    }
    if { ![dict exists $pin_areas $name] } {
      error "abstract_antenna: pin $name of $lef_path has no net in the block"
    }
    lassign [dict get $pin_areas $name] io_type gate diff
    if { $diff > 0 } {
      lappend kept [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    if { $gate > 0 } {
      lappend kept "    ANTENNAMODEL OXIDE1 ;"
      lappend kept [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if { $io_type eq "INPUT" } {
      if { $gate <= 0 } {
        error "abstract_antenna: input $name of the block reaches no gate"
      }
      incr inputs
    } elseif { $io_type eq "OUTPUT" } {
      if { $diff <= 0 } {
        error "abstract_antenna: output $name of the block has no driver with a diffusion area"
      }
      incr outputs
    }
  }
  set channel [open $lef_path w]
  puts -nonewline $channel [join $kept "\n"]
  close $channel
  return [list $inputs $outputs]
}
