# Worst setup paths of a stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement
set corner [lindex $::env(CORNERS) 0]

# Report the slack and the total negative slack at the slow corner
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Unit of an instance: its hierarchy without the register's own name
proc unit_of { name } {
  set parts [split [regsub -all {\\} $name ""] .]
  if { [llength $parts] < 2 } {
    return "(partition level)"
  }
  return [join [lrange $parts 0 end-1] .]
}

# List the worst endpoints with their start, depth and unit
set count $::env(REPORT_PATHS)
puts [format "%-8s %-6s %-60s %-60s %s" slack depth endpoint startpoint unit]
foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count $count \
                -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] eq "output" && [get_property $pin is_port] == 0 } {
      incr depth
    }
  }
  set endpoint [get_full_name [get_property $path endpoint]]
  set startpoint [get_full_name [get_property $path startpoint]]
  puts [format "%-8.3f %-6d %-60s %-60s %s" [get_property $path slack] [expr { $depth - 1 }] \
    $endpoint $startpoint [unit_of [regsub {/[^/]*$} $endpoint ""]]]
}

# Show the worst path in full
report_checks -path_delay max -scenes $corner -fields {fanout} -digits 3
