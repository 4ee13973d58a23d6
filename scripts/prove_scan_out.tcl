# Scan output false path proof

set failures 0
proc fail { message } {
  puts "prove_scan_out: FAIL $message"
  incr ::failures
}
proc finish {} {
  if { $::failures } {
    puts "prove_scan_out: FAILED with $::failures faults"
    exit 1
  }
  puts "prove_scan_out: PASS"
  exit 0
}

# Pick the databases
# The top defaults to its final database once the flow has written one, else to its placement.
set project [file normalize [file join [file dirname [info script]] ..]]
set top_results $project/build/flow/chlorite_btp/results/ihp-sg13g2/chlorite_btp/base
set top_odb $top_results/6_final.odb
if { ![file exists $top_odb] } {
  set top_odb $top_results/3_place.odb
}
set partition_odb $project/build/flow/cov_partition/results/ihp-sg13g2/cov_partition/base/6_final.odb
foreach {name variable} {PROVE_TOP_ODB top_odb PROVE_PARTITION_ODB partition_odb} {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    set $variable $::env($name)
  }
}
foreach path [list $top_odb $partition_odb] {
  if { ![file readable $path] } {
    fail "cannot read $path"
    finish
  }
}

proc load { path } {
  puts "prove_scan_out: reading $path"
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  return [[$database getChip] getBlock]
}

proc master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

# Collect the sinks of a net through buffers, inverters and delay cells
# Each sink is an iterm or {port bterm}, and the repeaters passed are only counted.
proc sinks_of { net start } {
  set sinks {}
  set repeaters 0
  set pending [list $net]
  set seen {}
  while { [llength $pending] } {
    set pending [lassign $pending net]
    if { $net in $seen } {
      continue
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      if { ![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $iterm]] } {
        lappend sinks $iterm
        continue
      }
      incr repeaters
      foreach output [[$iterm getInst] getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if { $bterm ne $start } {
        lappend sinks [list port $bterm]
      }
    }
  }
  return [list $sinks $repeaters]
}

# Trace a scan enable pin back to the level's scan_en port
# An odd number of inverters would enable scan while scan_en is 0, so it counts as a fault.
proc scan_enable_source { iterm } {
  set inversions 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    set port [[$net getBlock] findBTerm scan_en]
    if { $port ne "NULL" && [$port getNet] eq $net && [$port getIoType] eq "INPUT" } {
      return [expr { $inversions % 2 ? "inverted scan_en" : "scan_en" }]
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return "undriven net [$net getName]"
    }
    if { ![regexp {^sg13g2_(buf|inv|dlygate)} [master_of $driver]] } {
      return "[[$driver getInst] getName] ([master_of $driver])"
    }
    if { [string match sg13g2_inv* [master_of $driver]] } {
      incr inversions
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return "an unconnected repeater"
}

# Judge a sink that must be a scan data input deselected by scan_en, or an antenna diode
proc scan_data_sink { sink where } {
  if { [lindex $sink 0] eq "port" } {
    fail "$where reaches the port [[lindex $sink 1] getName]"
    return fault
  }
  set inst [$sink getInst]
  set pin [[$sink getMTerm] getName]
  if { [master_of $sink] eq "sg13g2_antennanp" } {
    return diode
  }
  if { [string match sg13g2_sdf* [master_of $sink]] && $pin eq "SCD" } {
    set source [scan_enable_source [$inst findITerm SCE]]
    if { $source eq "scan_en" } {
      return scan
    }
    fail "$where reaches SCD of [$inst getName], whose SCE comes from $source"
    return fault
  }
  fail "$where reaches $pin of [$inst getName] ([master_of $sink])"
  return fault
}

# Top: every partition scan_out[k] ends in a partition scan_in[k], a scan data input,
# the crossing's lockup latch, whose output reaches only scan data inputs, or the end flop
set top [load $top_odb]
set names [lsort [lmap inst [$top getInsts] {
  if { [[$inst getMaster] getName] ne "cov_partition" } {
    continue
  }
  $inst getName
}]]
if { [llength $names] != 4 } {
  fail "[$top getName] has [llength $names] instances of cov_partition, not 4"
}
set links {}
foreach name $names {
  # The partition's own proof ends at its scan_en pin, which must carry the top's scan_en.
  set source [scan_enable_source [[$top findInst $name] findITerm scan_en]]
  if { $source ne "scan_en" } {
    fail "$name/scan_en comes from $source"
  }
  for { set k 0 } { $k < 4 } { incr k } {
    set where "$name/scan_out\[$k\]"
    set iterm [[$top findInst $name] findITerm "scan_out\[$k\]"]
    dict set links "$name $k" {}
    if { [$iterm getNet] eq "NULL" } {
      fail "$where is not connected"
      continue
    }
    lassign [sinks_of [$iterm getNet] NULL] sinks repeaters
    set counts {scan 0 partition 0 crossing 0 end 0 diode 0 fault 0}
    foreach sink $sinks {
      set kind ""
      if { [lindex $sink 0] ne "port" } {
        set target [[$sink getInst] getName]
        set pin [[$sink getMTerm] getName]
        if { [master_of $sink] eq "cov_partition" && $pin eq "scan_in\[$k\]" && $target ne $name } {
          set kind partition
        } elseif { $target eq "scan_lockup_crossing_$k" && $pin eq "D" } {
          # The crossing's lockup latch on the top's clk_core passes the chain
          # on to the register port's flops, so each load of its output must be
          # a scan data input deselected by scan_en, or a diode.
          set kind crossing
          lassign [sinks_of [[[$sink getInst] findITerm Q] getNet] NULL] loads
          if { [llength $loads] == 0 } {
            fail "$where reaches scan_lockup_crossing_$k, whose output reaches nothing"
            set kind fault
          }
          foreach load $loads {
            if { [scan_data_sink $load "$where through scan_lockup_crossing_$k"] eq "fault" } {
              set kind fault
            }
          }
        } elseif { $target eq "scan_out_flop_$k" && $pin eq "D" } {
          set kind end
          set target scan_out_flop_$k
          # The end flop is plain, so its output must reach scan_out[k] and nothing else.
          lassign [sinks_of [[[$sink getInst] findITerm Q] getNet] NULL] ends
          foreach end $ends {
            if { [lindex $end 0] eq "port" ? [[lindex $end 1] getName] ne "scan_out\[$k\]" : [master_of $end] ne "sg13g2_antennanp" } {
              fail "$where reaches scan_out_flop_$k, whose output reaches more than scan_out\[$k\]"
              set kind fault
            }
          }
        }
      }
      if { $kind eq "" } {
        set kind [scan_data_sink $sink $where]
      }
      dict incr counts $kind
      if { $kind ne "diode" && $kind ne "fault" } {
        dict lappend links "$name $k" $target
      }
    }
    puts [format "prove_scan_out: %-18s scan inputs %d, partition inputs %d, crossing latches %d, end flops %d, diodes %d, repeaters %d, faults %d" \
      $where {*}[dict values [dict remove $counts fault]] $repeaters [dict get $counts fault]]
  }
}

# Report each chain from the partition that no other one feeds
for { set k 0 } { $k < 4 } { incr k } {
  set fed [concat {*}[lmap name $names {dict get $links "$name $k"}]]
  foreach head $names {
    if { $head in $fed } {
      continue
    }
    set chain [list $head]
    set next [dict get $links "$head $k"]
    while { [llength $next] == 1 && $next in $names && $next ni $chain } {
      lappend chain $next
      set next [dict get $links "$next $k"]
    }
    set tail [expr { [llength $next] ? [join $next " "] : "no scan input" }]
    puts "prove_scan_out: chain $k runs through [join $chain " "] and then to $tail"
  }
}

# Partition: every scan_in[k] ends in a scan data input, and every scan_out[k] comes from a latch
set partition [load $partition_odb]
for { set k 0 } { $k < 4 } { incr k } {
  set where "cov_partition scan_in\[$k\]"
  set port [$partition findBTerm "scan_in\[$k\]"]
  if { $port eq "NULL" || [$port getNet] eq "NULL" } {
    fail "$where is missing or unconnected"
    continue
  }
  lassign [sinks_of [$port getNet] $port] sinks repeaters
  set counts {scan 0 diode 0 fault 0}
  foreach sink $sinks {
    dict incr counts [scan_data_sink $sink $where]
  }
  puts [format "prove_scan_out: %-26s scan inputs %d, diodes %d, repeaters %d, faults %d" \
    $where [dict get $counts scan] [dict get $counts diode] $repeaters [dict get $counts fault]]

  set port [$partition findBTerm "scan_out\[$k\]"]
  set driver [expr { $port eq "NULL" || [$port getNet] eq "NULL" ? "NULL" : [[$port getNet] getFirstOutput] }]
  while { $driver ne "NULL" && [string match sg13g2_buf* [master_of $driver]] } {
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [expr { $net eq "NULL" ? "NULL" : [$net getFirstOutput] }]
  }
  if { $driver eq "NULL" || ![regexp {^sg13g2_dl[hl]} [master_of $driver]] } {
    fail "cov_partition scan_out\[$k\] is not driven by a latch through buffers"
    continue
  }
  puts "prove_scan_out: cov_partition scan_out\[$k\] comes from the latch [[$driver getInst] getName]"
}

finish
