# Chlorite-BTP clock tree
# This file runs before and after clock_tree_synthesis. Before, the weight
# store's clock pins are taken off the clock net, so that the tree builder
# does not put the SRAMs on the partitions' macro tree. After, they are hung
# on the register tree. The partitions' clock pins stay on the macro tree,
# which the tree builder balances by the insertion delay of their timing views.

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/hold.tcl
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $sram_master } {
    dict set sram_clocks $inst [list [$inst findITerm A_CLK]]
  }
}
set before_tree [expr { [[lindex [dict values $sram_clocks] 0 0] getNet] ne "NULL" }]

# Before the tree: free the SRAM clock pins, noting the net of each
if { $before_tree } {
  dict for {inst pins} $sram_clocks {
    dict set ::sram_clock_roots $inst [[lindex $pins 0] getNet]
    foreach pin $pins {
      $pin disconnect
    }
    puts "clock: [$inst getName] clock pins held back from the tree"
  }
  return
}

# Net at the root of a tree net, found back through the tree's buffers
proc tree_root { net } {
  while { 1 } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return $net
    }
    set inst [$driver getInst]
    if { [[$inst getMaster] getName] ni $::env(CTS_BUF_LIST) } {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# After the tree: find the leaf buffers, which drive flop clock pins
# A buffer that feeds only clock gates sits a subtree above the flops, so it
# does not count as a leaf.
set leaves {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $::env(CTS_BUF_LIST) } {
    continue
  }
  set output [[$inst findITerm X] getNet]
  if { $output eq "NULL" } {
    continue
  }
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"
         && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
      lappend leaves $inst
      break
    }
  }
}

# Give each SRAM a twin of its nearest leaf buffer, fed from that leaf's input,
# so the SRAM clock arrives with the registers' and the input net stays within
# the kit's fanout of 8
dict for {inst pins} $sram_clocks {
  set box [[lindex $pins 0] getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set ranked {}
  foreach leaf $leaves {
    if { [tree_root [[$leaf findITerm A] getNet]] ne [dict get $::sram_clock_roots $inst] } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    lappend ranked [list [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }] $leaf]
  }
  set chosen ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set leaf [lindex $entry 1]
    if { [llength [[[$leaf findITerm A] getNet] getITerms]] < 8 } {
      set chosen $leaf
      break
    }
  }
  if { $chosen eq "" } {
    error "clock: no leaf buffer with a free fanout for [$inst getName]"
  }
  set twin [odb::dbInst_create $block [$chosen getMaster] "[$chosen getName]_sram"]
  set net [odb::dbNet_create $block "[$chosen getName]_sram_clock"]
  $net setSigType CLOCK
  [$twin findITerm A] connect [[$chosen findITerm A] getNet]
  [$twin findITerm X] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  lassign [$chosen getLocation] leaf_x leaf_y
  $twin setLocation $leaf_x $leaf_y
  $twin setPlacementStatus PLACED
  puts "clock: [$inst getName] clocked by [$twin getName], beside leaf [$chosen getName]"
}
global_connect

# Buffer the clock wires that the tree builder left long
# In run top-route-3 a net of the tree's eighth level ran 600 um from the hub
# into the spine to two flops, whose clock pins then had 286 ps of slew at the
# typical corner, against sign-off's 150 ps.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 300

# Time with the built tree and repair from the committed constraints
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
repair_timing_helper -setup
repair_hold_in_both_modes
keep_port_drives
detailed_placement {*}$::env(LEGALIZE_ARGS)
check_placement -verbose
check_clock_net_cells
report_clock_skew
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
