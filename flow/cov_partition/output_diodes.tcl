# A diode at each output port of the partition

# The top's wire joins an output port on the port's layer (Metal3), but the
# partition's router may join the port to the cell that drives it only through
# a higher layer. In release-6's partition, 83 of the 139 outputs ran up to
# Metal4 or Metal5 between the driver and the port; row_data[35] went from its
# driver 108 um inside the core up to Metal4 and back down to a 54 um Metal3
# run to the port. A gate at the top on such a net then sees, at Metal3, the
# top's lower wire and the partition's Metal3 run with no diffusion joined:
# the strict antenna check read the top's hold delay cell hold32392/A on that
# net at 265.2 against 200 (release-6). So each output port gets an
# sg13g2_antennanp in the nearest free site at the core's edge beside the port,
# which the router joins to the port's own short Metal3 run. The abstract
# states only the diffusion that the partition's wire joins to a port on its
# own layer or below (flow/tech/abstract_antenna.tcl), so an output whose
# diode the router joined higher shows there as an output without diffusion.
#
# output_port_diodes: places the diodes, each legalized with every other cell
# locked, so that it takes the free site nearest to its port. Prints the
# number placed and the farthest distance from a diode to its port.
proc output_port_diodes { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "output_port_diodes: no sg13g2_antennanp in the libraries"
  }
  set core [$block getCoreArea]
  set added {}
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$bterm getBBox]
    # The port's point on the core's edge nearest to it
    set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max(([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    while { [$block findInst "output_port_diode_[incr count]"] ne "NULL" } {}
    set diode [odb::dbInst_create $block $master "output_port_diode_$count"]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend added [list $diode $bterm]
  }
  if { [llength $added] == 0 } {
    error "output_port_diodes: the partition has no output port"
  }
  set new {}
  foreach pair $added {
    dict set new [[lindex $pair 0] getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new [$inst getName]] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  set farthest 0.0
  foreach pair $added {
    lassign $pair diode bterm
    set diode_box [$diode getBBox]
    set port_box [$bterm getBBox]
    set distance [expr { (abs([$diode_box xMin] + [$diode_box xMax] - [$port_box xMin] - [$port_box xMax])
      + abs([$diode_box yMin] + [$diode_box yMax] - [$port_box yMin] - [$port_box yMax])) / 2.0 / $dbu }]
    set farthest [expr { max($farthest, $distance) }]
  }
  puts [format "output_port_diodes: %d diodes at the output ports, the farthest %.1f um from its port" \
    [llength $added] $farthest]
}
