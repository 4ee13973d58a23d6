# Hand-off netlists and abstract

proc fail { message } {
  puts "handoff_layout: FAIL $message"
  exit 1
}

# Check the inputs
foreach name {HANDOFF_LEVEL HANDOFF_ODB HANDOFF_OUT} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    fail "$name is not set"
  }
}
if { ![file readable $::env(HANDOFF_ODB)] } {
  fail "$::env(HANDOFF_ODB) cannot be read"
}
set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
puts "handoff_layout: reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the netlist without supplies
# Cells with no signal pin (fill, taps) are left out. The antenna diodes stay,
# because the SPEF names their pins.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] in {SIGNAL CLOCK ANALOG} } {
        incr signal_pins
      }
    }
    if { $signal_pins == 0 } {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out/verilog
write_verilog -remove_cells $physical $out/verilog/$level.v
puts "handoff_layout: wrote $out/verilog/$level.v without [llength $physical] cell types that have no signal pin"

# Write the netlist with supplies, every cell included
write_verilog -include_pwr_gnd $out/verilog/$level.pg.v
puts "handoff_layout: wrote $out/verilog/$level.pg.v"

if { ![info exists ::env(HANDOFF_ABSTRACT)] || $::env(HANDOFF_ABSTRACT) eq "" } {
  puts "handoff_layout: no abstract asked for"
  exit 0
}

# Find the notch: the placement blockage in the die's northeast corner
set die [$block getDieArea]
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]
       && [$box xMin] > [$die xMin] && [$box yMin] > [$die yMin] } {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if { $notch eq {} } {
  fail "no notch: no placement blockage reaches in from the die's northeast corner"
}
lassign $notch notch_left notch_bottom notch_right notch_top
proc um { value } {
  return [format %.3f [expr { $value / double($::dbu) }]]
}
puts "handoff_layout: notch ([um $notch_left], [um $notch_bottom]) to ([um $notch_right], [um $notch_top])"

# Write the abstract, each used layer obstructed over the block's bounding box
file mkdir $out/lef
set lef_path $out/lef/$level.lef
write_abstract_lef -bloat_occupied_layers $lef_path

# Cut the notch out of every obstruction
# The bounding box covers the notch, which belongs to the next level's block.
# Each rectangle is split into the parts outside the notch.
proc outside_notch { x0 y0 x1 y1 } {
  lassign $::notch nx0 ny0 nx1 ny1
  if { $x1 <= $nx0 || $x0 >= $nx1 || $y1 <= $ny0 || $y0 >= $ny1 } {
    return [list [list $x0 $y0 $x1 $y1]]
  }
  set parts {}
  if { $y0 < $ny0 } {
    lappend parts [list $x0 $y0 $x1 $ny0]
  }
  if { $y1 > $ny1 } {
    lappend parts [list $x0 $ny1 $x1 $y1]
  }
  set band_bottom [expr { max($y0, $ny0) }]
  set band_top [expr { min($y1, $ny1) }]
  if { $x0 < $nx0 } {
    lappend parts [list $x0 $band_bottom $nx0 $band_top]
  }
  if { $x1 > $nx1 } {
    lappend parts [list $nx1 $band_bottom $x1 $band_top]
  }
  return $parts
}
set channel [open $lef_path]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set in_obs 0
set cut 0
foreach line $lines {
  set words [regexp -all -inline {\S+} $line]
  if { [lindex $words 0] eq "OBS" } {
    set in_obs 1
  } elseif { $in_obs && [lindex $words 0] eq "END" } {
    # Add the L outline on the overlap layer
    set x0 [$die xMin]
    set y0 [$die yMin]
    set x1 [$die xMax]
    set y1 [$die yMax]
    set points [list $x0 $y0 $x1 $y0 $x1 $notch_bottom $notch_left $notch_bottom $notch_left $y1 $x0 $y1]
    lappend kept "    LAYER OVERLAP ;"
    lappend kept "     POLYGON [join [lmap value $points { um $value }] { }] ;"
    set in_obs 0
  } elseif { $in_obs && [lindex $words 0] eq "RECT" } {
    lassign [lmap value [lrange $words 1 4] { expr { round($value * $dbu) } }] x0 y0 x1 y1
    foreach part [outside_notch $x0 $y0 $x1 $y1] {
      lappend kept "     RECT  [join [lmap value $part { um $value }] { }] ;"
    }
    incr cut
    continue
  }
  lappend kept $line
}
if { $cut == 0 } {
  fail "no obstruction rectangle in $lef_path"
}
set channel [open $lef_path w]
puts -nonewline $channel [join $kept "\n"]
close $channel
puts "handoff_layout: notch cut out of $cut obstruction rectangles, L outline on OVERLAP"

# State the antenna areas behind each signal pin
if { ![info exists ::env(HANDOFF_CELL_LEFS)] || $::env(HANDOFF_CELL_LEFS) eq "" } {
  fail "HANDOFF_CELL_LEFS is not set"
}
source [file dirname [info script]]/../flow/tech/abstract_antenna.tcl
lassign [abstract_antenna_areas $lef_path $::env(HANDOFF_CELL_LEFS)] inputs outputs bare
puts "handoff_layout: antenna areas stated on $inputs inputs and $outputs outputs, $bare outputs without diffusion"

# Read the abstract back and hold it to the notch
read_lef $lef_path
set master [[ord::get_db] findMaster $level]
if { $master eq "NULL" } {
  fail "the abstract defines no macro $level"
}
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  fail "the abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the die [um [$die dx]] x [um [$die dy]] um"
}
set overlap_area 0
set inside 0
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if { $layer ne "NULL" && [$layer getType] eq "OVERLAP" } {
    set overlap_area [expr { $overlap_area + double([$box getDX]) * [$box getDY] }]
    continue
  }
  if { [$box xMax] > $notch_left && [$box xMin] < $notch_right
       && [$box yMax] > $notch_bottom && [$box yMin] < $notch_top } {
    incr inside
  }
}
set expected [expr { double([$die dx]) * [$die dy]
  - double($notch_right - $notch_left) * ($notch_top - $notch_bottom) }]
if { abs($overlap_area - $expected) > 1.0 } {
  fail "the OVERLAP outline covers [um [expr { $overlap_area / $dbu }]] um2, the L [um [expr { $expected / $dbu }]] um2"
}
if { $inside } {
  fail "$inside obstructions of the abstract reach into the notch"
}
set pins [llength [$master getMTerms]]
if { $pins != [llength [$block getBTerms]] } {
  fail "the abstract has $pins pins, the block [llength [$block getBTerms]]"
}
puts "handoff_layout: abstract read back: [um [$master getWidth]] x [um [$master getHeight]] um, $pins pins, L outline, notch free"
puts "handoff_layout: wrote $lef_path"
