# Wire RC correlation against OpenRCX

set tolerance_pct 5.0
set share_least_pct 5.0

set failures 0
proc fail { message } {
  puts "rc_correlation: FAIL $message"
  incr ::failures
}
proc add { name key value } {
  upvar #0 $name sums
  if { ![info exists sums] || ![dict exists $sums $key] } {
    dict set sums $key 0.0
  }
  dict set sums $key [expr { [dict get $sums $key] + $value }]
}
proc finish {} {
  if { $::failures } {
    puts "rc_correlation: FAILED with $::failures misses"
    exit 1
  }
  puts "rc_correlation: PASS"
  exit 0
}

# Inputs
foreach name {RC_ODB RC_PLATFORM RC_SETTINGS RC_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    fail "$name is not set"
  }
}
if { $failures } {
  finish
}
set platform $::env(RC_PLATFORM)
set liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach file [list $::env(RC_ODB) $::env(RC_SETTINGS) $platform/config.mk $liberty] {
  if { ![file readable $file] } {
    fail "$file cannot be read"
  }
}
if { $failures } {
  finish
}

# Find the extraction rules that the platform gives the flow
set rules ""
set channel [open $platform/config.mk]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s*export\s+RCX_RULES\s*[:?]?=\s*(\S+)\s*$} $line -> value] } {
    set rules [string map [list {$(PLATFORM_DIR)} $platform] $value]
  }
}
close $channel
if { $rules eq "" || ![file readable $rules] } {
  fail "no readable RCX_RULES in $platform/config.mk ('$rules')"
  finish
}

# Name the run by its database's date unless it is given
if { ![info exists ::env(RC_RUN)] || $::env(RC_RUN) eq "" } {
  set ::env(RC_RUN) "$::env(RC_ODB) of [clock format [file mtime $::env(RC_ODB)] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}
puts "rc_correlation: run $::env(RC_RUN)"
puts "rc_correlation: database $::env(RC_ODB)"
puts "rc_correlation: flow settings $::env(RC_SETTINGS)"
puts "rc_correlation: extraction rules $rules"

# Load the routed database, with the Liberty that sets the units of the settings
read_liberty $liberty
read_db $::env(RC_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set scene [sta::cmd_scene]

# Read the flow's values, in ohm/um and fF/um
# The settings are sourced as the flow sources them, and the values are read
# back from the estimator, so that any way of writing the file is judged alike.
if { [catch { source $::env(RC_SETTINGS) } message] } {
  fail "settings $::env(RC_SETTINGS) do not read: $message"
  finish
}
# A level's own wire values, read after the platform's as the flow reads them
if { [info exists ::env(RC_LEVEL_SETTINGS)] && $::env(RC_LEVEL_SETTINGS) ne "" } {
  puts "rc_correlation: level settings $::env(RC_LEVEL_SETTINGS)"
  if { [catch { source $::env(RC_LEVEL_SETTINGS) } message] } {
    fail "level settings $::env(RC_LEVEL_SETTINGS) do not read: $message"
    finish
  }
}
set routing_layers {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers $name
    dict set flow_r $name [expr { [est::layer_resistance $layer $scene] * 1e-6 }]
    dict set flow_c $name [expr { [est::layer_capacitance $layer $scene] * 1e9 }]
  } elseif { [$layer getType] eq "CUT" } {
    dict set flow_via $name [est::layer_resistance $layer $scene]
  }
}
dict set flow_r signal [expr { [est::wire_signal_resistance $scene] * 1e-6 }]
dict set flow_c signal [expr { [est::wire_signal_capacitance $scene] * 1e9 }]
dict set flow_r clock [expr { [est::wire_clk_resistance $scene] * 1e-6 }]
dict set flow_c clock [expr { [est::wire_clk_capacitance $scene] * 1e9 }]

# Extract with one resistor for each wire segment and via
puts "rc_correlation: extracting"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

# Sum length, resistance and capacitance by layer and by net type
# A segment's length is its centre line: its shape runs half a width past each
# end point, as the router writes it, and the estimates count from end point
# to end point. Coupling capacitance is counted in full, as the estimates
# count it.
puts "rc_correlation: summing segments"
set segments 0
set nets 0
set unextracted 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  incr nets
  if { [llength [$net getRSegs]] == 0 } {
    incr unextracted
    continue
  }
  set kind [expr { $type eq "CLOCK" ? "clock" : "signal" }]
  set seen {}
  foreach rseg [$net getRSegs] {
    set shape_id [$rseg getShapeId]
    if { [dict exists $seen $shape_id] } {
      fail "net [$net getName] has two resistors on shape $shape_id, so segments cannot be told apart"
      finish
    }
    dict set seen $shape_id 1
    set shape [$wire getShape $shape_id]
    set resistance [$rseg getResistance 0]
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set cut [[[$via getBottomLayer] getUpperLayer] getName]
      add via_count $cut 1
      add via_r $cut $resistance
      continue
    }
    set layer [[$shape getTechLayer] getName]
    set long [expr { max([$shape getDX], [$shape getDY]) }]
    set short [expr { min([$shape getDX], [$shape getDY]) }]
    set length [ord::dbu_to_microns [expr { $long - $short }]]
    set capacitance [$rseg getTotalCapacitance 0]
    foreach key [list $layer $kind] {
      add sum_length $key $length
      add sum_r $key $resistance
      add sum_c $key $capacitance
    }
    incr segments
  }
}
puts "rc_correlation: $segments wire segments on $nets nets"
if { $unextracted } {
  fail "$unextracted routed nets have no extracted resistor"
}
if { $segments == 0 } {
  fail "the database has no routed wire"
}
if { $failures } {
  finish
}

# Compare by layer, and the placement estimates with the mean of their net type
# A layer is held to the tolerance when it carries more than the least share of
# the wire. The rows of both net types are held to it as well.
set total_length 0.0
foreach layer $routing_layers {
  if { [dict exists $sum_length $layer] } {
    set total_length [expr { $total_length + [dict get $sum_length $layer] }]
  }
}
file mkdir $::env(RC_OUT)
set csv [open $::env(RC_OUT)/rc_correlation.csv w]
puts $csv "row,share_pct,flow_r_ohm_um,rcx_r_ohm_um,r_diff_pct,flow_c_ff_um,rcx_c_ff_um,c_diff_pct,held"
set header [format "%-10s %7s %10s %10s %8s %10s %10s %8s  %s" \
  row share% flow_R RCX_R diff% flow_C RCX_C diff% verdict]
puts "rc_correlation: R in ohm/um, C in fF/um, difference of the flow's value from the extracted one"
puts "rc_correlation: $header"
foreach row [concat $routing_layers {signal clock}] {
  if { ![dict exists $sum_length $row] || [dict get $sum_length $row] <= 0.0 } {
    continue
  }
  set length [dict get $sum_length $row]
  set share [expr { 100.0 * $length / $total_length }]
  set rcx_r [expr { [dict get $sum_r $row] / $length }]
  set rcx_c [expr { [dict get $sum_c $row] / $length }]
  dict set rcx_r_of $row $rcx_r
  dict set rcx_c_of $row $rcx_c
  set r_diff [expr { 100.0 * ([dict get $flow_r $row] - $rcx_r) / $rcx_r }]
  set c_diff [expr { $rcx_c > 0 ? 100.0 * ([dict get $flow_c $row] - $rcx_c) / $rcx_c : 0.0 }]
  set held [expr { $row in {signal clock} || $share > $share_least_pct }]
  set verdict "-"
  if { $held } {
    set verdict ok
    if { abs($r_diff) > $tolerance_pct || abs($c_diff) > $tolerance_pct } {
      set verdict FAIL
    }
  }
  puts "rc_correlation: [format "%-10s %7.2f %10.4f %10.4f %+8.1f %10.4f %10.4f %+8.1f  %s" \
    $row $share [dict get $flow_r $row] $rcx_r $r_diff [dict get $flow_c $row] $rcx_c $c_diff $verdict]"
  puts $csv [format "%s,%.3f,%.6g,%.6g,%.2f,%.6g,%.6g,%.2f,%s" \
    $row $share [dict get $flow_r $row] $rcx_r $r_diff [dict get $flow_c $row] $rcx_c $c_diff \
    [expr { $held ? "yes" : "no" }]]
  if { $verdict eq "FAIL" } {
    fail [format "%s is off by %+.1f%% in R and %+.1f%% in C, beyond %.0f%%" $row $r_diff $c_diff $tolerance_pct]
  }
}
close $csv
puts [format "rc_correlation: %.0f um of signal and clock wire" $total_length]

# Vias, for information
# A via of several cuts counts once, at their parallel resistance.
if { ![info exists via_count] } {
  set via_count {}
}
foreach cut [dict keys $via_count] {
  set count [dict get $via_count $cut]
  puts [format "rc_correlation: via %-8s %8.0f vias, RCX %.3f ohm each, flow %.3f ohm" \
    $cut $count [expr { [dict get $via_r $cut] / $count }] [dict get $flow_via $cut]]
}

# Write the extracted values as flow settings, for the record
set proposal [open $::env(RC_OUT)/setRC_extracted.tcl w]
puts $proposal "# Generated by scripts/rc_correlation.tcl from run $::env(RC_RUN); do not edit."
puts $proposal "# Resistance in kohm/um, capacitance in pF/um, as OpenRCX read $::env(RC_ODB)."
foreach layer $routing_layers {
  if { [dict exists $rcx_r_of $layer] } {
    puts $proposal [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" \
      $layer [expr { [dict get $rcx_r_of $layer] * 1e-3 }] [expr { [dict get $rcx_c_of $layer] * 1e-3 }]]
  }
}
foreach kind {signal clock} {
  if { [dict exists $rcx_r_of $kind] } {
    puts $proposal [format "set_wire_rc -%s -resistance %.5E -capacitance %.5E" \
      $kind [expr { [dict get $rcx_r_of $kind] * 1e-3 }] [expr { [dict get $rcx_c_of $kind] * 1e-3 }]]
  }
}
foreach cut [dict keys $via_count] {
  puts $proposal [format "set_layer_rc -via %s -resistance %.5E" \
    $cut [expr { [dict get $via_r $cut] / [dict get $via_count $cut] * 1e-3 }]]
}
close $proposal
puts "rc_correlation: table and extracted settings written to $::env(RC_OUT)"
finish
