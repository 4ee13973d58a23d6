# Flat timing across the hierarchy

set failures 0
proc fail { message } {
  puts "flat_timing: FAIL $message"
  incr ::failures
}
proc finish {} {
  if { $::failures } {
    puts "flat_timing: FAILED with $::failures misses"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# Inputs
# The flat session starts a second session on the top with the partition's
# timing views (FLAT_VIEW=abstract), to print both side by side.
set view flat
if { [info exists ::env(FLAT_VIEW)] && $::env(FLAT_VIEW) ne "" } {
  set view $::env(FLAT_VIEW)
}
if { $view ni {flat abstract} } {
  fail "FLAT_VIEW is $view, not flat or abstract"
  finish
}
set names {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC FLAT_LIBERTY
  FLAT_BLOCK FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF FLAT_BLOCK_VIEW FLAT_INSTANCES FLAT_OUT}
foreach name $names {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
if { $failures } {
  finish
}
set files [concat $::env(FLAT_LIBERTY) $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_SDC) \
  $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_BLOCK_VIEW)]
foreach file $files {
  if { ![file readable $file] || [file size $file] == 0 } {
    fail "$file is missing or empty"
  }
}
if { $failures } {
  finish
}
set label "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
file mkdir $::env(FLAT_OUT)

# Time the top with the partition's views first, in its own session
if { $view eq "flat" } {
  set log $::env(FLAT_OUT)/abstract_$::env(FLAT_MODE)_$::env(FLAT_CORNER).log
  puts "flat_timing: $label: timing the top on the partition's views, log in $log"
  set ::env(FLAT_VIEW) abstract
  set failed [catch { exec sta -no_init -no_splash -exit [info script] > $log 2>@1 } message]
  set ::env(FLAT_VIEW) flat
  set abstract {}
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^flat_timing: result abstract (\S+) (\S+) (\S+)$} $line -> clock setup hold] } {
      dict set abstract $clock [list $setup $hold]
    } elseif { [regexp {^flat_timing: FAIL (.*)$} $line -> reason] } {
      fail "abstract session: $reason"
    }
  }
  close $channel
  if { $failed && $failures == 0 } {
    fail "abstract session stopped: [lindex [split $message "\n"] 0]"
  }
  if { $failures } {
    finish
  }
}

# Read the libraries of the corner, and the partition's view or its netlist
foreach liberty $::env(FLAT_LIBERTY) {
  read_liberty $liberty
}
if { $view eq "abstract" } {
  read_liberty $::env(FLAT_BLOCK_VIEW)
} else {
  read_verilog $::env(FLAT_BLOCK_NETLIST)
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $::env(FLAT_TOP)
puts "flat_timing: $label: $view link of $::env(FLAT_TOP), [llength [get_cells -hierarchical *]] instances"

# Check that each partition instance is there
foreach instance $::env(FLAT_INSTANCES) {
  set cell [get_cells -quiet $instance]
  if { [llength $cell] != 1 } {
    fail "no instance $instance in $::env(FLAT_TOP)"
  } elseif { [get_property $cell ref_name] ne $::env(FLAT_BLOCK) } {
    fail "$instance is a [get_property $cell ref_name], not a $::env(FLAT_BLOCK)"
  }
}
if { $failures } {
  finish
}

# Read the parasitics, the top's first and then each partition's under its instance
# In this order OpenSTA joins a net that crosses a partition pin into one
# network. Read the other way, the top's file replaces the partition's side
# of those nets, up to 0.12 pF on the row outputs.
puts "flat_timing: $label: reading $::env(FLAT_TOP_SPEF)"
read_spef $::env(FLAT_TOP_SPEF)
if { $view eq "flat" } {
  foreach instance $::env(FLAT_INSTANCES) {
    puts "flat_timing: $label: reading $::env(FLAT_BLOCK_SPEF) under $instance"
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}

# Fail on any driven net without parasitics
# Drivers with nothing on their output (tree dummy loads, unused RAM outputs) are left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
set unannotated 0
set partial 0
set section ""
foreach line [split $report "\n"] {
  if { [regexp {^Found (\d+) unannotated drivers} $line] } {
    set section whole
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line -> count] } {
    set section partial
    set partial $count
  } elseif { $section eq "whole" && [regexp {^ (\S+)$} $line -> pin_name] } {
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if { $net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      incr unannotated
      if { $unannotated <= 5 } {
        puts "flat_timing: no parasitics on the net of $pin_name"
      }
    }
  }
}
if { $unannotated } {
  fail "$unannotated driven nets have no parasitics"
}
if { $partial } {
  fail "$partial nets are only partly annotated"
}
if { $failures } {
  finish
}

# Read the mode's constraints on the propagated tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Worst setup and hold by capture clock
proc worst_slack { clock side } {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -to [get_clocks $clock] \
    -group_path_count 1 -endpoint_path_count 1] {
    set slack [$path_end slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  if { $worst eq "" } {
    return "-"
  }
  return [format "%.3f" [sta::time_sta_ui $worst]]
}
set clocks {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
}
set clocks [lsort $clocks]
foreach clock $clocks {
  set setup [worst_slack $clock max]
  set hold [worst_slack $clock min]
  dict set results $clock [list $setup $hold]
  puts "flat_timing: result $view $clock $setup $hold"
}
if { $view eq "abstract" } {
  exit 0
}

# The worst paths of each clock, for reading
set paths $::env(FLAT_OUT)/paths_$::env(FLAT_MODE)_$::env(FLAT_CORNER).rpt
file delete $paths
foreach clock $clocks {
  foreach side {max min} {
    report_checks -path_delay $side -to [get_clocks $clock] -group_path_count 10 -endpoint_path_count 1 \
      -format end >> $paths
    report_checks -path_delay $side -to [get_clocks $clock] -format full_clock_expanded -fields {slew cap fanout} \
      -digits 3 >> $paths
  }
}
puts "flat_timing: worst paths in $paths"

# Table, flat beside the top on the partition's views
# Flat timing and the views must agree within the plan's tolerance.
set tolerance 0.10
if { [info exists ::env(FLAT_TOLERANCE)] && $::env(FLAT_TOLERANCE) ne "" } {
  set tolerance $::env(FLAT_TOLERANCE)
}
puts "flat_timing: $label, worst slack in ns by capture clock"
puts [format "flat_timing: %-10s %10s %10s %10s %10s" clock "flat setup" "flat hold" "view setup" "view hold"]
foreach clock $clocks {
  lassign [dict get $results $clock] setup hold
  lassign {- -} view_setup view_hold
  if { [dict exists $abstract $clock] } {
    lassign [dict get $abstract $clock] view_setup view_hold
  }
  puts [format "flat_timing: %-10s %10s %10s %10s %10s" $clock $setup $hold $view_setup $view_hold]
  foreach {check slack view_slack} [list setup $setup $view_setup hold $hold $view_hold] {
    if { $slack eq "-" || $view_slack eq "-" } {
      fail "$clock has no $check check"
    } elseif { $slack < 0 } {
      fail "$clock $check slack $slack ns"
    }
    if { $slack ne "-" && $view_slack ne "-" && abs($slack - $view_slack) > $tolerance + 1e-9 } {
      fail [format "%s %s slack %.3f ns flat against %.3f ns on the views, %.3f apart (at most %.3f)" \
        $clock $check $slack $view_slack [expr { abs($slack - $view_slack) }] $tolerance]
    }
  }
}
finish
