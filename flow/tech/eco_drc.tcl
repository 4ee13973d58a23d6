# Metal-only ECO of the routing markers and antenna faults that detailed routing leaves

# Reads the routed database (ECO_ODB, before fill) and the router's last
# marker report (ECO_DRC). Where the report has markers, the wires of every
# signal net whose global-route guides cross a marker's gcells are taken out,
# so that the router finds the region free, and detailed routing runs again
# on the same guides. Antenna repair from 10% under each limit
# (antenna_margin.tcl) follows once, with one more routing pass if it adds
# diodes. The database is written back when the new marker count
# is lower, or when it is no higher and fewer nets break an antenna rule or
# come within 10% of one.
# Markers that remain are printed and left for sign-off's routing and drc
# checks, which report each of them; the stage goes on to fill and GDS, so
# that a first pass gets its whole sign-off run.
#
# Run through the flow's 'run' target, which loads the platform:
#   ECO_ODB=... ECO_DRC=... ECO_MARGIN=5 make run RUN_SCRIPT=eco_drc.tcl

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [file normalize [info script]]]/antenna_margin.tcl
foreach name {ECO_ODB ECO_DRC} {
  if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
    error "eco_drc: $name is not set or names no file"
  }
}
set margin_um [expr { [info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 5.0 }]

# Read the markers: each is a 'srcs' line followed by a 'bbox' line
proc read_markers { path } {
  set markers {}
  set srcs {}
  set file [open $path]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*srcs:\s*(.*)$} $line -> list] } {
      set srcs {}
      foreach src [regexp -all -inline {\S+} $list] {
        if { [regexp {^net:(.*)$} $src -> name] } {
          # The report keeps the database's escapes, as in bus\[3\]
          lappend srcs $name
        }
      }
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $x0 $y0 $x1 $y1 $layer $srcs]
    } elseif { [regexp {^\s*violation type:} $line] || [string trim $line] eq "" } {
      continue
    } else {
      close $file
      error "eco_drc: unread line in $path: $line"
    }
  }
  close $file
  return $markers
}

set markers [read_markers $::env(ECO_DRC)]
puts "eco_drc: [llength $markers] markers in $::env(ECO_DRC)"
load_design [file tail $::env(ECO_ODB)] 5_1_grt.sdc
set antennas_before [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_pre_eco.log]
antenna_margin_on
set near_before [check_antennas]
antenna_margin_off
puts "eco_drc: $antennas_before nets break an antenna rule, $near_before come within $::antenna_ratio_margin% of one"
if { [llength $markers] == 0 && $near_before == 0 } {
  puts "eco_drc: nothing to mend, database left as it is"
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr { round($margin_um * $dbu) }]

# The nets to reroute: those in a marker and those whose guides cross one
set nets [dict create]
foreach marker $markers {
  lassign $marker x0 y0 x1 y1 layer srcs
  set bx0 [expr { round($x0 * $dbu) - $margin }]
  set by0 [expr { round($y0 * $dbu) - $margin }]
  set bx1 [expr { round($x1 * $dbu) + $margin }]
  set by1 [expr { round($y1 * $dbu) + $margin }]
  foreach name $srcs {
    set net [$block findNet $name]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets $name $net
    }
  }
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $nets [$net getName]] } {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if { [$box xMax] >= $bx0 && [$box xMin] <= $bx1 && [$box yMax] >= $by0 && [$box yMin] <= $by1 } {
        dict set nets [$net getName] $net
        break
      }
    }
  }
}
puts "eco_drc: rerouting [dict size $nets] nets around the markers"
dict for {name net} $nets {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Route again with the flow's settings, then repair antennas once
set_propagated_clock [all_clocks]
set eco_report $::env(REPORTS_DIR)/5_route_drc_eco.rpt
file delete -force $eco_report
set route_args [list -output_drc $eco_report -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
if { [dict size $nets] > 0 } {
  detailed_route {*}$route_args
}
antenna_margin_on
if { [repair_antennas] } {
  detailed_route {*}$route_args
}
set near_after [check_antennas]
antenna_margin_off
set antennas_after [check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_eco.log]

set remaining [llength $markers]
if { [file exists $eco_report] } {
  set remaining [llength [read_markers $eco_report]]
}
puts "eco_drc: $remaining markers after the ECO, [llength $markers] before"
puts "eco_drc: $antennas_after antenna nets after the ECO, $antennas_before before"
puts "eco_drc: $near_after nets within $::antenna_ratio_margin% of an antenna limit after the ECO, $near_before before"
if { ![design_is_routed] } {
  error "eco_drc: the design has unrouted nets after the ECO"
}
if { $remaining < [llength $markers] || ($remaining <= [llength $markers] && $antennas_after < $antennas_before)
     || ($remaining <= [llength $markers] && $antennas_after <= $antennas_before && $near_after < $near_before) } {
  file copy -force $::env(ECO_ODB) [file rootname $::env(ECO_ODB)]_pre_eco.odb
  orfs_write_db $::env(ECO_ODB)
  puts "eco_drc: wrote $::env(ECO_ODB), the original kept as [file rootname $::env(ECO_ODB)]_pre_eco.odb"
}
if { $remaining > 0 } {
  puts "eco_drc: WARNING $remaining markers remain, listed in $eco_report"
}
