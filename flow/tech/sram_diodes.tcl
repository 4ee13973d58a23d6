# Antenna diodes at SRAM inputs, counting the ratio inside the macro

# The SRAMs' LEF states, for each input pin, the cumulative antenna ratio of
# the macro's own wire behind it (ANTENNAMAXAREACAR, up to 82.4 on an
# address pin), and OpenROAD's checker does not add it to the ratio that it
# reads for the wire outside. In release-16's partition the strict antenna
# check read the gate behind u_ram_i1's A_ADDR[6] at 221.1 against the rule's
# 200, where check_antennas read the pin at 148.24 on Metal3 (antenna-probe-3)
# and the LEF states 72.51 behind it: the repair, which stops at 180, left
# the net without a diode.
#
# sram_pin_diodes reads the checker's ratio at each SRAM input once more,
# adds the pin's inner ratio, and puts a diode beside each pin where the sum
# passes the limit less a margin. It runs after the global route stage's
# antenna repair, on the global routes; the margin allows for the detailed
# routes, whose antenna repair does not add the inner ratio. (Scaling the
# layers' rules for each net, as flow/tech/antenna_margin.tcl does for a
# whole session, does not serve here: the checker keeps the factor of its
# first call, and a probe on release-16's partition flagged no net.)

# sram_lef_car LEF_PATHS: dict of "MACRO PIN" to the largest inner cumulative
# ratio that a LEF of class BLOCK states for the pin
proc sram_lef_car { lef_paths } {
  set car {}
  foreach path $lef_paths {
    set file [open $path]
    set macro ""
    set pin ""
    set block 0
    foreach text [split [read $file] "\n"] {
      # Words, not a Tcl list: the LEFs hold quoted property strings
      set line [regexp -all -inline {\S+} $text]
      set word [lindex $line 0]
      if { $word eq "MACRO" } {
        set macro [lindex $line 1]
        set block 0
      } elseif { $word eq "CLASS" && $macro ne "" && $pin eq "" } {
        set block [expr { [lindex $line 1] eq "BLOCK" }]
      } elseif { $word eq "PIN" && $macro ne "" } {
        set pin [lindex $line 1]
      } elseif { $word eq "END" && $pin ne "" && [lindex $line 1] eq $pin } {
        set pin ""
      } elseif { $word eq "ANTENNAMAXAREACAR" && $block && $pin ne "" } {
        set value [lindex $line 1]
        if { ![string is double -strict $value] } {
          close $file
          error "sram_lef_car: unread ANTENNAMAXAREACAR line '$text' on $macro $pin in $path"
        }
        set key "$macro $pin"
        if { ![dict exists $car $key] || $value > [dict get $car $key] } {
          dict set car $key $value
        }
      }
    }
    close $file
  }
  return $car
}

# sram_pin_ratios PIN_NAMES: dict of each pin of PIN_NAMES (INSTANCE/PIN)
# to the list of {cumulative required} pairs that check_antennas gives it,
# one a layer that has a cumulative area rule
proc sram_pin_ratios { pin_names } {
  set wanted {}
  foreach pin_name $pin_names {
    dict set wanted [string map {\\ ""} $pin_name] 1
  }
  # One check of every net, its verbose report to a file of its own: on
  # global routes a check of one net took 0.3 s at the partition, over a
  # thousand times, and the report of a check of every net goes only to a
  # file (the log gets its counts)
  set folder [expr { [info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : [pwd] }]
  set path [file join $folder sram_pin_ratios.txt]
  file delete $path
  check_antennas -verbose -report_file $path
  if { ![file exists $path] } {
    error "sram_pin_ratios: check_antennas wrote no report to $path"
  }
  set file [open $path]
  set ratios {}
  set current ""
  set cumulative ""
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      # The report escapes brackets in instance names
      set name [string map {\\ ""} $name]
      set current [expr { [dict exists $wanted $name] ? $name : "" }]
      set cumulative ""
    } elseif { $current ne "" && [regexp {^\s*Cumulative area ratio:\s+(\S+)} $line -> value] } {
      set cumulative $value
    } elseif { $current ne "" && [regexp {^\s*Required ratio:\s+(\S+)\s+\(Cumulative area\)} $line -> value] } {
      if { $cumulative eq "" } {
        error "sram_pin_ratios: a required ratio without its cumulative ratio for $current"
      }
      if { $value > 0 } {
        dict lappend ratios $current [list $cumulative $value]
      }
      set cumulative ""
    }
  }
  close $file
  file delete $path
  foreach name [dict keys $wanted] {
    if { ![dict exists $ratios $name] } {
      error "sram_pin_ratios: the antenna report gives no cumulative area ratio for $name"
    }
  }
  return $ratios
}

# sram_pin_diodes PREFIX MARGIN LEF_PATHS OFFSET
# Reads the checker's cumulative ratio on each layer at each input pin of an
# SRAM (a macro of class BLOCK whose LEF states inner ratios), adds the pin's
# inner ratio, and puts an sg13g2_antennanp, named PREFIX_N, at each pin
# where the sum passes the layer's required ratio less MARGIN percent, for
# the caller to legalize, OFFSET um beyond the macro's edge in front of the
# pin (the legalizer stops on a point inside a macro). The required ratio is
# the one that the checker reads for the net's diffusion, so a net whose
# driver or diode is joined on a layer is not flagged there. Returns the new
# instances.
proc sram_pin_diodes { prefix margin lef_paths offset } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set step [expr { round($offset * [$block getDbUnitsPerMicron]) }]
  set master [$db findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "sram_pin_diodes: no sg13g2_antennanp in the libraries"
  }
  set car [sram_lef_car $lef_paths]
  if { [dict size $car] == 0 } {
    error "sram_pin_diodes: no inner ratio in $lef_paths"
  }
  # The SRAM inputs with an inner ratio, on signal nets
  set pins {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set macro [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if { ![dict exists $car "$macro $pin"] || ![$iterm isInputSignal] || $net eq "NULL"
           || [$net getSigType] in {POWER GROUND} } {
        continue
      }
      dict set pins "[$inst getName]/$pin" [list $inst $iterm [dict get $car "$macro $pin"]]
    }
  }
  if { [dict size $pins] == 0 } {
    error "sram_pin_diodes: no SRAM input with an inner ratio in the block"
  }
  set ratios [sram_pin_ratios [dict keys $pins]]
  set added {}
  set count 0
  set worst 0.0
  dict for {pin_name entry} $pins {
    lassign $entry inst iterm inner
    set flagged 0
    foreach pair [dict get $ratios [string map {\\ ""} $pin_name]] {
      lassign $pair cumulative required
      set share [expr { ($cumulative + $inner) / $required }]
      set worst [expr { max($worst, $share) }]
      if { $share > 1.0 - $margin / 100.0 } {
        set flagged 1
      }
    }
    if { !$flagged } {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set macro_box [$inst getBBox]
    if { [$box yCenter] < ([$macro_box yMin] + [$macro_box yMax]) / 2 } {
      set y [expr { [$macro_box yMin] - $step - [$master getHeight] }]
    } else {
      set y [expr { [$macro_box yMax] + $step }]
    }
    while { [$block findInst "${prefix}_[incr count]"] ne "NULL" } {}
    set diode [odb::dbInst_create $block $master "${prefix}_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation [$box xMin] $y
    $diode setPlacementStatus PLACED
    lappend added $diode
    puts [format "sram_pin_diodes: %s on %s (%s), inner ratio %.2f" [$diode getName] $pin_name [$net getName] $inner]
  }
  puts [format "sram_pin_diodes: %d SRAM inputs checked with their inner ratios, %d diodes; the highest sum before them %.1f%% of its limit (margin %s%%)" \
    [dict size $pins] [llength $added] [expr { 100.0 * $worst }] $margin]
  return $added
}

# place_sram_pin_diodes PREFIX MARGIN LEF_PATHS OFFSET
# Adds the diodes of sram_pin_diodes in a round of incremental global
# routing, each legalized alone with every other cell locked, so that it
# takes the nearest free site, and prints the farthest distance from a diode
# to its pin.
proc place_sram_pin_diodes { prefix margin lef_paths offset } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  set added [sram_pin_diodes $prefix $margin $lef_paths $offset]
  set new {}
  foreach diode $added {
    dict set new [$diode getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { [llength $added] > 0 } {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  set farthest 0.0
  foreach diode $added {
    set diode_box [$diode getBBox]
    set diode_x [expr { ([$diode_box xMin] + [$diode_box xMax]) / 2 }]
    set diode_y [expr { ([$diode_box yMin] + [$diode_box yMax]) / 2 }]
    foreach iterm [[[$diode findITerm A] getNet] getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set pin_box [$iterm getBBox]
      set distance [expr { (abs($diode_x - [$pin_box xCenter]) + abs($diode_y - [$pin_box yCenter])) / double($dbu) }]
      set farthest [expr { max($farthest, $distance) }]
    }
  }
  puts [format "place_sram_pin_diodes: %d diodes, the farthest %.1f um from an SRAM pin on its net" [llength $added] $farthest]
}
