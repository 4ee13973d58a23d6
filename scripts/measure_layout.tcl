# Layout measures that sign-off does not report

# Partition utilization: standard cells and macros over the core, after scan,
# the tree and repair, held within this band of the plan's 53%
set utilization_target 0.53
set utilization_tolerance 0.02
set utilization_stages {cts grt route final}

# Plain channels between partitions at the top
set partition_master cov_partition
set channel_limit 40.0

# Clock figures on databases with a built tree
set clock_stages {cts grt route final}

set stage_databases {
  floorplan 2_floorplan.odb
  place 3_place.odb
  cts 4_cts.odb
  grt 5_1_grt.odb
  route 5_route.odb
  final 6_final.odb
}
set stage_logs {
  cts 4_1_cts.log
  grt 5_1_grt.log
  route 5_2_route.log
  final 6_report.log
}

set project [file dirname [file dirname [file normalize [info script]]]]
set failures 0
set corner ""
proc say { message } {
  puts "measure_layout: $message"
  flush stdout
}
proc fail { message } {
  say "FAIL $message"
  incr ::failures
}
proc finish {} {
  set scope [expr { $::corner eq "" ? "" : "$::corner corner: " }]
  if { $::failures } {
    say "${scope}FAILED with $::failures misses"
    exit 1
  }
  say "${scope}PASS"
  exit 0
}
proc microns { value } {
  return [expr { $value / double($::dbu) }]
}

# Options
foreach {name variable default} {
  MEASURE_BLOCK block_name ""
  MEASURE_STAGE stage final
  MEASURE_ODB odb ""
  MEASURE_CORNER corner ""
  MEASURE_FLOW flow ""
  MEASURE_OUT out ""
  MEASURE_SDC sdc ""
  MEASURE_CORNERS clock_corners "slow fast"
} {
  set $variable [expr { [info exists ::env($name)] ? $::env($name) : $default }]
}
if { $block_name eq "" } {
  fail "MEASURE_BLOCK is not set"
  finish
}
if { ![dict exists $stage_databases $stage] } {
  fail "stage $stage is none of [dict keys $stage_databases]"
  finish
}
if { $flow eq "" } {
  set flow $project/build/flow/$block_name
}
if { $out eq "" } {
  set out $project/build/margins/$block_name
}
if { $sdc eq "" } {
  set sdc $project/constraints/$block_name.func.sdc
}
set results $flow/results/ihp-sg13g2/$block_name/base
set logs $flow/logs/ihp-sg13g2/$block_name/base
if { $odb eq "" } {
  set odb $results/[dict get $stage_databases $stage]
}
if { ![file readable $odb] } {
  fail "$odb cannot be read; the $stage stage of $block_name was not run"
  finish
}
file mkdir $out

# Clock figures of one corner, in a session of its own
# Pin arrival queries take no corner, so the main run starts one session a
# corner, each with only that corner's Liberty files loaded.
if { $corner ne "" } {
  if { [catch {
    set log $logs/[dict get $stage_logs $stage]
    if { ![file readable $log] } {
      error "$log cannot be read, which names the Liberty files"
    }
    set libraries {}
    set channel [open $log]
    foreach line [split [read $channel] "\n"] {
      if { [regexp "^read_liberty -corner $corner (\\S+)\\s*$" $line -> library] } {
        lappend libraries $library
      }
    }
    close $channel
    if { ![llength $libraries] } {
      error "$log names no Liberty file of the $corner corner"
    }
    foreach library $libraries {
      read_liberty $library
    }
  } message] } {
    fail "$corner corner: $message"
    finish
  }
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $project/build/platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Parasitics of the stage
  switch $stage {
    cts {
      estimate_parasitics -placement
      set parasitics "placement estimates"
    }
    grt {
      estimate_parasitics -global_routing
      set parasitics "global-route estimates"
    }
    route {
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $project/build/platform/rcx_patterns.rules
      write_spef $out/route_$corner.spef
      read_spef $out/route_$corner.spef
      set parasitics "OpenRCX extraction"
    }
    final {
      if { ![file readable $results/6_final.spef] } {
        fail "$corner corner: $results/6_final.spef cannot be read"
        finish
      }
      read_spef $results/6_final.spef
      set parasitics "the flow's extracted SPEF"
    }
  }
  say "$corner corner: [llength $libraries] Liberty files, clocks propagated, $parasitics"

  # Every driver with a load must carry parasitics
  # Drivers without a load, such as unused SRAM outputs and the tree's dummy
  # loads, stay unannotated and are passed over.
  sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if { $name eq "" || [string match "Found *" $name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr { $pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin] }]
    if { $net eq "" } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
      incr bare
      if { $bare > 100 } {
        break
      }
    }
  }
  if { $bare } {
    fail "$corner corner: [expr { $bare > 100 ? "over 100" : $bare }] drivers with loads have no parasitics"
    finish
  }

  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      dict set macros [$inst getName] [[$inst getMaster] getName]
    }
  }

  # Mean insertion inside the partition, as measured on its final database
  set partition_figures $project/build/margins/$partition_master/clock_final_$corner.txt
  set partition_insertion {}
  foreach clock [all_clocks] {
    dict set partition_insertion [get_name $clock] ""
  }
  if { $block_name ne $partition_master && [file readable $partition_figures] } {
    set channel [open $partition_figures]
    foreach line [split [read $channel] "\n"] {
      if { [regexp {^(\S+) registers \d+ .* mean (\S+) } $line -> clock_name own] } {
        dict set partition_insertion $clock_name $own
      }
    }
    close $channel
  }

  set summary [open $out/clock_${stage}_$corner.txt w]
  puts $summary "# Clock arrivals of $block_name at $stage, $corner corner, written by scripts/measure_layout.tcl"

  # Register clock pins, with macro clock pins apart
  # Arrivals are late (derated) rise arrivals, so the spread carries no OCV.
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set arrivals {}
    set early {}
    set macro_pins {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
      set owner [get_full_name [get_cells -of_objects $pin]]
      if { [dict exists $macros $owner] } {
        dict set macro_pins [get_full_name $pin] [get_property $pin arrival_max_rise]
        continue
      }
      lappend arrivals [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
    dict for {owner master} $macros {
      foreach pin [get_pins -quiet $owner/*] {
        set name [get_full_name $pin]
        set reaching {}
        foreach reached [get_property $pin clocks] {
          lappend reaching [get_name $reached]
        }
        if { ![dict exists $macro_pins $name] && [get_property $pin direction] eq "input"
             && $clock_name in $reaching } {
          dict set macro_pins $name [get_property $pin arrival_max_rise]
        }
      }
    }
    if { ![llength $arrivals] } {
      fail "$corner corner: clock $clock_name reaches no register clock pin"
      continue
    }
    set arrivals [lsort -real $arrivals]
    set least [lindex $arrivals 0]
    set most [lindex $arrivals end]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr { $total + $arrival }]
    }
    set mean [expr { $total / [llength $arrivals] }]
    set earliest [tcl::mathfunc::min {*}$early]
    say [format "%s corner, %s: %d registers, insertion %.3f to %.3f ns (late), mean %.3f ns, spread %.3f ns; earliest (early) %.3f ns" \
      $corner $clock_name [llength $arrivals] $least $most $mean [expr { $most - $least }] $earliest]
    puts $summary [format "%s registers %d least %.4f most %.4f mean %.4f spread %.4f earliest %.4f" \
      $clock_name [llength $arrivals] $least $most $mean [expr { $most - $least }] $earliest]
    foreach name [lsort [dict keys $macro_pins]] {
      set arrival [dict get $macro_pins $name]
      set master [dict get $macros [get_full_name [get_cells -of_objects [get_pins $name]]]]
      say [format "%s corner, %s: macro pin %s (%s) at %.3f ns, %+.3f ns from the register mean" \
        $corner $clock_name $name $master $arrival [expr { $arrival - $mean }]]
      puts $summary [format "%s macro %s %s %.4f" $clock_name $name $master $arrival]

      # Add the partition's own mean insertion, from its routed database's figures
      if { $master eq $partition_master } {
        set own [dict get $partition_insertion $clock_name]
        if { $own eq "" } {
          say "$corner corner, $clock_name: $name: no figure of $partition_master's own insertion in $partition_figures"
        } else {
          say [format "%s corner, %s: %s: its flops at about %.3f ns (%.3f ns inside), %+.3f ns from the top's register mean" \
            $corner $clock_name $name [expr { $arrival + $own }] $own [expr { $arrival + $own - $mean }]]
        }
      }
    }
  }
  close $summary

  # The timer's own skew figure, for comparison
  # It counts the clock gate's enable check as a register pair, so it reads
  # the gate's early clock against the latest flop.
  say "$corner corner: report_clock_skew, for comparison only"
  report_clock_skew -setup -digits 3
  finish
}

read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
say "$block_name at stage $stage: $odb"

# Area of the union of rectangles, each {xMin yMin xMax yMax} in microns
proc union_area { boxes } {
  set xs {}
  foreach box $boxes {
    lappend xs [lindex $box 0] [lindex $box 2]
  }
  set xs [lsort -real -unique $xs]
  set area 0.0
  for { set i 0 } { $i < [llength $xs] - 1 } { incr i } {
    set left [lindex $xs $i]
    set right [lindex $xs [expr { $i + 1 }]]
    set spans {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x0 <= $left && $x1 >= $right } {
        lappend spans [list $y0 $y1]
      }
    }
    set covered 0.0
    set reach -1e30
    foreach span [lsort -real -index 0 $spans] {
      lassign $span y0 y1
      if { $y0 > $reach } {
        set covered [expr { $covered + $y1 - $y0 }]
        set reach $y1
      } elseif { $y1 > $reach } {
        set covered [expr { $covered + $y1 - $reach }]
        set reach $y1
      }
    }
    set area [expr { $area + ($right - $left) * $covered }]
  }
  return $area
}

proc box_of { rect } {
  return [list [microns [$rect xMin]] [microns [$rect yMin]] [microns [$rect xMax]] [microns [$rect yMax]]]
}

proc clip { box frame } {
  lassign $box x0 y0 x1 y1
  lassign $frame f0 g0 f1 g1
  set x0 [expr { max($x0, $f0) }]
  set y0 [expr { max($y0, $g0) }]
  set x1 [expr { min($x1, $f1) }]
  set y1 [expr { min($y1, $g1) }]
  if { $x1 <= $x0 || $y1 <= $y0 } {
    return {}
  }
  return [list $x0 $y0 $x1 $y1]
}

set core_box [box_of $core]
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] } {
    lappend hard_blockages [box_of [$blockage getBBox]]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [$inst isPlaced] } {
    lappend macro_boxes [box_of [$inst getBBox]]
  }
}

# Partition utilization
# Judged as the plan defines it: standard cells and macros over the core, with
# the cells counted as the floorplan check counts them (fill, tap, tie and
# antenna cells aside). The share of the free rows, cells over the core less
# macros and placement keep-outs, is printed beside it.
if { $block_name eq $partition_master } {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    switch [$master getType] {
      CORE { set cell_area [expr { $cell_area + $area }] }
      BLOCK { set macro_area [expr { $macro_area + $area }] }
    }
  }
  set core_area [union_area [list $core_box]]
  set keepouts {}
  foreach box $hard_blockages {
    set clipped [clip $box $core_box]
    if { $clipped ne "" } {
      lappend keepouts $clipped
    }
  }
  set covered [union_area [concat $macro_boxes $keepouts]]
  set utilization [expr { ($cell_area + $macro_area) / $core_area }]
  set free_share [expr { $cell_area / ($core_area - $covered) }]
  say [format "utilization %.2f%%: cells %.0f um2 and macros %.0f um2 over the core's %.0f um2" \
    [expr { 100 * $utilization }] $cell_area $macro_area $core_area]
  say [format "free-row share %.2f%%: cells over the core less macros and keep-outs (%.0f um2 covered)" \
    [expr { 100 * $free_share }] $covered]
  set low [expr { $utilization_target - $utilization_tolerance }]
  set high [expr { $utilization_target + $utilization_tolerance }]
  if { $stage ni $utilization_stages } {
    say "utilization is not judged at $stage, before the tree and repair that the plan's 53% includes"
  } elseif { $utilization < $low || $utilization > $high } {
    fail [format "utilization %.2f%% is outside %.0f%% to %.0f%%" [expr { 100 * $utilization }] \
      [expr { 100 * $low }] [expr { 100 * $high }]]
  } else {
    say [format "utilization %.2f%% is within %.0f%% to %.0f%%" [expr { 100 * $utilization }] \
      [expr { 100 * $low }] [expr { 100 * $high }]]
  }
} else {
  say "utilization: the target is the partition's, measured on $partition_master"
}

# Channels at the top
# Each partition edge faces the nearest partition edge beyond it whose span
# overlaps its own, or else the die edge. The arm and the spine hold logic by
# design, so only plain gaps are held to the limit. A gap holding a macro is
# never plain. At the floorplan, before any cell is placed, a gap is plain when
# its free placement rows are narrower than the limit; from placement on, when
# logic cells cover under 1% of its free rows. The rows count, and not the
# whole gap, because a gap to the die edge can take in the blocked notch.
if { $block_name ne $partition_master } {
  set partitions {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $partition_master } {
      if { ![$inst isPlaced] } {
        fail "[$inst getName] is not placed"
        continue
      }
      dict set partitions [$inst getName] [box_of [$inst getBBox]]
    }
  }
  if { [dict size $partitions] < 2 } {
    fail "[dict size $partitions] placed instances of $partition_master, so there is no channel to measure"
  }
  set die_box [box_of $die]
  lassign $die_box die_left die_bottom die_right die_top

  set gaps {}
  dict for {name box} $partitions {
    lassign $box x0 y0 x1 y1
    foreach side {west east south north} {
      set nearest ""
      set width 1e30
      dict for {other other_box} $partitions {
        if { $other eq $name } {
          continue
        }
        lassign $other_box u0 v0 u1 v1
        switch $side {
          west  { set apart [expr { $x0 - $u1 }]; set overlap [expr { min($y1, $v1) - max($y0, $v0) }] }
          east  { set apart [expr { $u0 - $x1 }]; set overlap [expr { min($y1, $v1) - max($y0, $v0) }] }
          south { set apart [expr { $y0 - $v1 }]; set overlap [expr { min($x1, $u1) - max($x0, $u0) }] }
          north { set apart [expr { $v0 - $y1 }]; set overlap [expr { min($x1, $u1) - max($x0, $u0) }] }
        }
        if { $apart >= 0 && $overlap > 0 && $apart < $width } {
          set nearest $other
          set width $apart
          switch $side {
            west  { set region [list $u1 [expr { max($y0, $v0) }] $x0 [expr { min($y1, $v1) }]] }
            east  { set region [list $x1 [expr { max($y0, $v0) }] $u0 [expr { min($y1, $v1) }]] }
            south { set region [list [expr { max($x0, $u0) }] $v1 [expr { min($x1, $u1) }] $y0] }
            north { set region [list [expr { max($x0, $u0) }] $y1 [expr { min($x1, $u1) }] $v0] }
          }
        }
      }
      if { $nearest eq "" } {
        set nearest "die edge"
        switch $side {
          west  { set width [expr { $x0 - $die_left }]; set region [list $die_left $y0 $x0 $y1] }
          east  { set width [expr { $die_right - $x1 }]; set region [list $x1 $y0 $die_right $y1] }
          south { set width [expr { $y0 - $die_bottom }]; set region [list $x0 $die_bottom $x1 $y0] }
          north { set width [expr { $die_top - $y1 }]; set region [list $x0 $y1 $x1 $die_top] }
        }
      }
      set key [lsort [list $name $nearest]]
      if { $nearest ne "die edge" && [dict exists $gaps $key] } {
        continue
      }
      if { $nearest eq "die edge" } {
        set key [list $name $side]
      }
      dict set gaps $key [list $name $side $nearest $width $region]
    }
  }

  # Contents of each gap: free rows, logic cells and macros
  set rows {}
  foreach row [$block getRows] {
    lappend rows [box_of [$row getBBox]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    if { [$inst isPlaced] && [[$inst getMaster] getType] in {CORE CORE_TIEHIGH CORE_TIELOW} } {
      lappend cells [box_of [$inst getBBox]]
    }
  }
  set logic_share_limit 0.01
  set channels 0
  dict for {key gap} $gaps {
    lassign $gap name side nearest width region
    lassign $region r0 s0 r1 s1
    set area [expr { ($r1 - $r0) * ($s1 - $s0) }]
    if { $width <= 0 || $area <= 0 } {
      say [format "%s %s: abuts %s" $name $side $nearest]
      continue
    }
    set row_parts {}
    foreach row $rows {
      set part [clip $row $region]
      if { $part ne "" } {
        lappend row_parts $part
      }
    }
    set obstacles {}
    foreach box [concat $hard_blockages $macro_boxes] {
      set part [clip $box $region]
      if { $part ne "" } {
        lappend obstacles $part
      }
    }
    set free [expr { [union_area [concat $row_parts $obstacles]] - [union_area $obstacles] }]
    set inside 0
    set cell_area 0.0
    foreach box $cells {
      set part [clip $box $region]
      if { $part ne "" } {
        incr inside
        set cell_area [expr { $cell_area + [union_area [list $part]] }]
      }
    }
    set held 0
    foreach box $macro_boxes {
      set part [clip $box $region]
      if { $part ne "" && [union_area [list $part]] > 1.0 } {
        incr held
      }
    }
    set facing [expr { $nearest eq "die edge" ? "the die edge" : $nearest }]
    set span [expr { $side in {west east} ? $s1 - $s0 : $r1 - $r0 }]
    set description [format "%s %s edge to %s: %.2f um wide over %.2f um" $name $side $facing $width $span]
    set contents [format "free rows %.2f um wide, %d logic cells over %.2f%% of them, %d macros" \
      [expr { $free / $span }] $inside [expr { $free > 0 ? 100 * $cell_area / $free : 0 }] $held]
    if { $held || ($stage eq "floorplan" && $free / $span > $channel_limit)
         || ($stage ne "floorplan" && $cell_area > $logic_share_limit * $free) } {
      say "$description, not a plain channel ($contents)"
      continue
    }
    incr channels
    if { $width > $channel_limit + 0.005 } {
      fail [format "%s, a plain channel over %.0f um (%s)" $description $channel_limit $contents]
    } else {
      say [format "%s, a plain channel within %.0f um (%s)" $description $channel_limit $contents]
    }
  }
  say "$channels plain channels judged"
} else {
  say "channels: measured at the top, between the instances of $partition_master"
}

# Clock figures, one session a corner
if { $stage ni $clock_stages } {
  say "clock figures are measured from the clock tree on, not at $stage"
  finish
}
if { ![llength $clock_corners] } {
  say "clock figures skipped: MEASURE_CORNERS names no corner"
  finish
}
foreach session_corner $clock_corners {
  say "$session_corner corner: starting its own session"
  set ::env(MEASURE_CORNER) $session_corner
  set ::env(MEASURE_BLOCK) $block_name
  set ::env(MEASURE_STAGE) $stage
  set ::env(MEASURE_ODB) $odb
  set ::env(MEASURE_SDC) $sdc
  set ::env(MEASURE_FLOW) $flow
  set ::env(MEASURE_OUT) $out
  set session [open "|openroad -no_init -no_splash -exit [info script] 2>@1" r]
  while { [gets $session line] >= 0 } {
    puts $line
    flush stdout
  }
  if { [catch { close $session } message] } {
    fail "$session_corner corner: the clock session failed"
  }
  unset ::env(MEASURE_CORNER)
}
finish
