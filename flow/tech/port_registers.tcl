# Registers at the ports and the clock gates of their branches

# Sign-off holds each register that a port reaches, or that reaches a port,
# through buffers and inverters alone, within a bound of its clock's mean
# arrival (port skew), since the port budgets are set against that mean.
# These procedures find those registers and the clock gate whose branch
# clocks each one, in the database of the session.

# Sign-off's clock-arrival procedures, which the constraints source
if { [info commands ::clock_arrival::measure] eq "" } {
  source /opt/signoff/sdc.tcl
}

# True for a master that passes a signal on unchanged or inverted
proc port_repeater_master { master } {
  return [regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [$master getName]]
}

# The flops at the ports: a data pin D that an input port reaches, or an
# output Q that reaches an output port, through repeaters alone
proc port_registers { } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set io [$bterm getIoType]
    set todo [list $net]
    set seen {}
    while { [llength $todo] } {
      set net [lindex $todo 0]
      set todo [lrange $todo 1 end]
      if { [dict exists $seen [$net getId]] } {
        continue
      }
      dict set seen [$net getId] 1
      if { $io eq "INPUT" } {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if { [port_repeater_master $master] } {
            foreach out [$inst getITerms] {
              if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
                lappend todo [$out getNet]
              }
            }
          } elseif { [string match sg13g2_*df* [$master getName]] && [[$iterm getMTerm] getName] eq "D" } {
            dict set found [$inst getName] $inst
          }
        }
      } elseif { $io eq "OUTPUT" } {
        set driver [$net getFirstOutput]
        if { $driver eq "NULL" } {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if { [port_repeater_master $master] } {
          foreach in [$inst getITerms] {
            if { [$in isInputSignal] && [$in getNet] ne "NULL" } {
              lappend todo [$in getNet]
            }
          }
        } elseif { [string match sg13g2_*df* [$master getName]] && [[$driver getMTerm] getName] eq "Q" } {
          dict set found [$inst getName] $inst
        }
      }
    }
  }
  return [dict values $found]
}

# The clock gate whose branch clocks a flop, found back through repeaters;
# "" when the branch reaches something else first
proc port_clock_gate { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 && $net ne "NULL" } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if { [string match sg13g2_*lgcp* [$master getName]] } {
      return $cell
    }
    if { ![port_repeater_master $master] } {
      return ""
    }
    set net [[$cell findITerm A] getNet]
  }
  return ""
}

# The clock port at the root of a clock pin, found back through repeaters and gates
proc port_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 128 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      break
    }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if { [string match sg13g2_*lgcp* [$master getName]] } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [port_repeater_master $master] } {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "port_clock_root: no clock port found behind [[$iterm getInst] getName]"
}

# The port registers' clock gates, as a dict: gate name -> {clock {flop names}}
proc port_register_gates { } {
  set flops [port_registers]
  if { [llength $flops] == 0 } {
    error "port_register_gates: no register found at the ports"
  }
  set gates {}
  foreach flop $flops {
    set gate [port_clock_gate $flop]
    if { $gate eq "" } {
      continue
    }
    set name [$gate getName]
    if { ![dict exists $gates $name] } {
      dict set gates $name [list [port_clock_root [$gate findITerm CLK]] {}]
    }
    set entry [dict get $gates $name]
    lset entry 1 [concat [lindex $entry 1] [list [$flop getName]]]
    dict set gates $name $entry
  }
  puts "port_registers: [llength $flops] registers at the ports, [dict size $gates] clock gates among their branches"
  return $gates
}

# Each port register's latency at a corner, as sign-off's port budgets read
# it (clock_arrival::measure of the sourced sdc.tcl), against its clock's
# mean: a dict gate name -> {clock mean earliest latest average count}
proc port_gate_arrivals { gates corner } {
  set result {}
  set measured {}
  dict for {gate entry} $gates {
    lassign $entry clock flops
    if { ![dict exists $measured $clock] } {
      lassign [::clock_arrival::measure $clock] name pins means
      if { ![dict exists $means $corner] } {
        error "port_gate_arrivals: no mean arrival of $clock at the corner $corner"
      }
      set by_name {}
      dict for {pin corners} $pins {
        if { [dict exists $corners $corner] } {
          # Names are compared without their escapes
          dict set by_name [string map {\\ {}} [get_full_name $pin]] [dict get $corners $corner]
        }
      }
      dict set measured $clock [list [sta::time_sta_ui [dict get $means $corner]] $by_name]
    }
    lassign [dict get $measured $clock] mean by_name
    set times {}
    foreach flop $flops {
      set key [string map {\\ {}} "$flop/CLK"]
      if { ![dict exists $by_name $key] } {
        error "port_gate_arrivals: no latency of $key at the corner $corner"
      }
      lappend times [sta::time_sta_ui [dict get $by_name $key]]
    }
    dict set result $gate [list $clock $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [llength $times]]
  }
  return $result
}
