# Technology restrictions

# Upsize drive-1 cells on the block's ports
# Run it after every step that sizes or inserts cells. The port cells are not
# fixed with dont_touch, because hold repair must be free to add delay behind
# an input port's buffer.
proc keep_port_drives {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }

  set fixed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports } {
      continue
    }
    if { [llength [$net getITerms]] != 1 } {
      puts "keep_port_drives: port [$bterm getName] reaches [llength [$net getITerms]] cells, not one port cell"
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $master in $::env(PORT_BARRED_CELLS) } {
        set stronger [regsub {_1$} $master _2]
        puts "keep_port_drives: [$inst getName] at port [$bterm getName], $master to $stronger"
        replace_cell [$inst getName] $stronger
        incr fixed
      }
    }
  }
  puts "keep_port_drives: $fixed drive-1 cells upsized"
}

# Run hold repair with the delay cells released, and bar them again
proc repair_hold_with_delay_cells { args } {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  set failed [catch { repair_timing -hold {*}$args } message]
  set_dont_use $::env(HOLD_DELAY_CELLS)
  if { $failed } {
    error $message
  }
}

# Fail on any cell outside the clock-net list that drives a clock net
proc check_clock_net_cells {} {
  set wrong 0
  set clock_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    incr clock_nets
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if { $master ni $::env(CLOCK_NET_CELLS) } {
        puts "check_clock_net_cells: [[$iterm getInst] getName] ($master) drives clock net [$net getName]"
        incr wrong
      }
    }
  }
  if { $clock_nets == 0 } {
    error "check_clock_net_cells: no net is marked as a clock net"
  }
  if { $wrong } {
    error "check_clock_net_cells: $wrong cells on clock nets are not buffers, inverters or clock gates"
  }
  puts "check_clock_net_cells: $clock_nets clock nets hold only buffers, inverters and clock gates"
}
