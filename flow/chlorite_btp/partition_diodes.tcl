# Antenna diodes at the partitions' edges

# Put a diode beside every gate that a partition drives
# The partition's abstract states the gate area behind each of its inputs
# and the diffusion area behind each output (flow/tech/abstract_antenna.tcl),
# so the antenna repair after global routing protects the inputs where their
# wires need it, with a diode that it joins as it routes. The diodes beside
# the gates that a partition drives stay, because those gates see a long top
# wire on the lower layers before the partition's driver joins it. The diodes
# are placed before global routing and legalized with the rest.

# Derate the lower layers less than the platform does
# The top's cells take a seventh of its core, but its buses crowd the spine,
# where the platform's derating of Metal2 and Metal3 for quick detailed
# routing left too few tracks.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3

# Derate less where the hub meets the spine above u_part0 and u_part1
# Every bus to the two lower partitions passes there, between u_part0 and the
# lower SRAM row, beside the tracking loop's cells at the hub's south edge.
# Run top-route-5 overflowed there alone (6 gcells at 972 to 1030 um high),
# once repair buffered every wire over 400 um.
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set lower_west [[$block findInst u_part0] getBBox]
set lower_east [[$block findInst u_part1] getBBox]
set junction [list [expr { [$lower_west xMax] / $dbu - 40.0 }] [expr { [$lower_east yMax] / $dbu - 40.0 }] \
  [expr { [$lower_east xMin] / $dbu + 20.0 }] [expr { [$lower_east yMax] / $dbu + 40.0 }]]
foreach {layer adjustment} {Metal2 0.2 Metal3 0.15 Metal4 0.1 Metal5 0.1} {
  set_global_routing_region_adjustment $junction -layer $layer -adjustment $adjustment
}
puts "partition_diodes: junction above the lower partitions derated less, {$junction} um"

set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster sg13g2_antennanp]
if { $diode_master eq "NULL" } {
  error "partition_diodes: no sg13g2_antennanp in the libraries"
}

proc add_diode { block master net x y name } {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set sinks 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    if { [$iterm isOutputSignal] } {
      foreach sink [$net getITerms] {
        if { ![$sink isInputSignal] || [[$sink getInst] getMaster] eq $diode_master
             || [[[$sink getInst] getMaster] isBlock] } {
          continue
        }
        lassign [[$sink getInst] getLocation] x y
        add_diode $block $diode_master $net $x $y "partition_sink_diode_[incr sinks]"
      }
    }
  }
}
puts "partition_diodes: $sinks diodes beside gates that partitions drive"

# Legalize the diodes and join their supplies
global_connect
detailed_placement {*}$::env(LEGALIZE_ARGS)
check_placement -verbose

# Keep Metal4 signal wires clear of the SRAMs' supply stripes at their back edges
source [file dirname [info script]]/sram_edges.tcl
