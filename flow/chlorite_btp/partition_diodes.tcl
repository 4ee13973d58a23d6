# Antenna diodes at the partitions' edges

# Share the tie cells first, so that the diodes and the repair find their sites free
source [file dirname [info script]]/ties.tcl

# Put a diode beside every gate that a partition drives
# The partition's abstract states the gate area behind each of its inputs,
# and the diffusion of the driver and of the diode that the partition puts
# beside each port, where its wire joins them to the pin on the pin's layer
# or below (flow/tech/abstract_antenna.tcl, flow/cov_partition/port_diodes.tcl),
# so the antenna repair after global routing protects the inputs where their
# wires need it, with a diode that it joins as it routes. The diodes beside
# the gates that a partition drives stay, because those gates see a long top
# wire on the lower layers before the partition's driver joins it. The diodes
# are placed before global routing and legalized with the rest.

# Derate the lower layers less than the platform does
# The top's cells take a seventh of its core, but its buses crowd the spine,
# where the platform's derating of Metal2 and Metal3 for quick detailed
# routing left too few tracks. Run top-route-5 overflowed by one or two
# tracks on each of Metal2 to Metal5 (6 gcells) at the corners of u_part0,
# the lower SRAM row and u_part1, where every bus to the two lower
# partitions passes, once repair buffered every wire over 400 um. Each layer
# is derated 0.05 less than in top-route-4 for it. A region adjustment
# there instead (set_global_routing_region_adjustment) gave Metal2 a
# capacity of 3.7 million against 0.57 million, and 12,209 gcells overflowed,
# inside the partitions too. The vertical layers, Metal2 and Metal4, are
# derated 0.05 less again: the top built on the views of commit 22dce6c
# needed a second repair round at global route (375 buffers), after which 68
# of its 72 overflowing gcells were vertical, usage 24 to 26 against a
# capacity of 23, in the spine east of u_part2 at y 2,350 to 2,450 um (106
# tracks in all, GRT-0116, run release-2).
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.1

source [file dirname [info script]]/../tech/block_diodes.tcl
set sinks [llength [block_sink_diodes partition_sink_diode -1]]
puts "partition_diodes: $sinks diodes beside gates that partitions drive"

# Legalize the diodes and join their supplies
global_connect
detailed_placement {*}$::env(LEGALIZE_ARGS)
check_placement -verbose

# Keep Metal4 signal wires clear of the SRAMs' supply stripes at their back edges
source [file dirname [info script]]/sram_edges.tcl
