# A diode at each signal port of the partition, output and input, fixed at
# the core's edge beside the port before placement

# The top's wire joins a port on the port's layer (Metal3), but the
# partition's router may join the port to the cell that drives it only through
# a higher layer. In release-6's partition, 83 of the 139 outputs ran up to
# Metal4 or Metal5 between the driver and the port; row_data[35] went from its
# driver 108 um inside the core up to Metal4 and back down to a 54 um Metal3
# run to the port. A gate at the top on such a net then sees, at Metal3, the
# top's lower wire and the partition's Metal3 run with no diffusion joined:
# the strict antenna check read the top's hold delay cell hold32392/A on that
# net at 265.2 against 200 (release-6).
#
# An input port has the same fault the other way round. The top's wire and
# the partition's wire behind the pin meet at the pin, and the gates inside
# the partition see both; the top's checker reads only the gate area that the
# abstract states, not the partition's own metal behind the pin. In
# release-12's top the strict antenna check read u_part0's hold delay cell
# hold9076/A behind the input swp_weight[71] at 206.1 against 200 (74.8 um
# of the top's Metal3 and the partition's wire from the pin to the cell),
# where the top's own check saw the net under its margin.
#
# So each signal port gets an sg13g2_antennanp in the row beside it at the
# core's west edge, fixed there before placement, so that the router joins
# it to the port by a few microns of the port's own layer or below. Placed
# after routing began (at global route, as this step first was, in
# trial-13's partition), the diodes found the sites by the ports taken and
# landed up to 65 um away: the router joined 57 of the 141 input diodes and
# 105 of the 139 output diodes to their ports on Metal3 or below.
#
# The abstract states only the diffusion that the partition's wire joins to a
# port on its own layer or below (flow/tech/abstract_antenna.tcl), so a port
# whose diode the router joined higher shows there as a port without
# diffusion, and its count is printed.
#
# The diodes are placed unjoined, each noting its port (the string property
# port_diode_port), and port_diodes_join, which the global route stage runs
# after its last repair, joins each one to its port's net. Joined at the
# floorplan, they moved with their ports' loads: the placement stage's port
# buffers and the hold repair put a cell between a port and its loads and
# move the loads, the diode among them, to the cell's output (trial-13: every
# input diode behind its port's buffer, none of the 142 inputs stated with
# diffusion). And a diode kept the net that a port had at the floorplan
# alive after the scan stitching gave the port a new one: in release-14 the
# four scan_out ports' first nets, each tied low by the RTL until the chains
# are stitched, kept their tie cells, which the written netlist then showed
# driving the ports beside the chains' buffers (sign-off's structure check:
# drivers that can fight, and an unknown scan_out in the four-state run).
#
# port_diodes: places the diodes, unjoined, in the rows that hold each port's centre,
# from the row's west end outwards in port order, each FIRM (fixed). Clock ports
# (the sources of the SDC's clocks) get none. Prints the number placed at
# each kind of port and the farthest distance from a diode to its port.
proc port_diodes { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "port_diodes: no sg13g2_antennanp in the libraries"
  }
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  if { [dict size $clock_ports] == 0 } {
    error "port_diodes: the constraints define no clock port"
  }
  set rows [$block getRows]
  set next_x {}
  set added {}
  set placed {}
  foreach kind {OUTPUT INPUT} prefix {output_port_diode input_port_diode} {
    dict set placed $kind 0
    set count 0
    foreach bterm [lsort -command port_diode_order [$block getBTerms]] {
      set net [$bterm getNet]
      if { $net eq "NULL" || [$bterm getIoType] ne $kind || [$net getSigType] in {POWER GROUND}
           || [dict exists $clock_ports [$bterm getName]] } {
        continue
      }
      set box [$bterm getBBox]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      # The westmost row that holds the port's centre
      set chosen ""
      foreach row $rows {
        set row_box [$row getBBox]
        if { $y >= [$row_box yMin] && $y < [$row_box yMax]
             && ($chosen eq "" || [$row_box xMin] < [[$chosen getBBox] xMin]) } {
          set chosen $row
        }
      }
      if { $chosen eq "" } {
        error "port_diodes: no row beside the port [$bterm getName]"
      }
      set row_box [$chosen getBBox]
      set key [$chosen getName]
      set x [expr { [dict exists $next_x $key] ? [dict get $next_x $key] : [$row_box xMin] }]
      if { $x + [$master getWidth] > [$row_box xMax] } {
        error "port_diodes: the row beside [$bterm getName] is full"
      }
      dict set next_x $key [expr { $x + [$master getWidth] }]
      while { [$block findInst "${prefix}_[incr count]"] ne "NULL" } {}
      set diode [odb::dbInst_create $block $master "${prefix}_$count"]
      $diode setOrient [$chosen getOrient]
      $diode setLocation $x [$row_box yMin]
      $diode setPlacementStatus FIRM
      odb::dbStringProperty_create $diode port_diode_port [$bterm getName]
      lappend added [list $diode $bterm]
      dict incr placed $kind
    }
    if { [dict get $placed $kind] == 0 } {
      error "port_diodes: the partition has no [string tolower $kind] port"
    }
  }
  set farthest 0.0
  foreach pair $added {
    lassign $pair diode bterm
    set diode_box [$diode getBBox]
    set port_box [$bterm getBBox]
    set distance [expr { (abs([$diode_box xMin] + [$diode_box xMax] - [$port_box xMin] - [$port_box xMax])
      + abs([$diode_box yMin] + [$diode_box yMax] - [$port_box yMin] - [$port_box yMax])) / 2.0 / $dbu }]
    set farthest [expr { max($farthest, $distance) }]
  }
  puts [format "port_diodes: %d diodes at the output ports and %d at the input ports, the farthest %.1f um from its port" \
    [dict get $placed OUTPUT] [dict get $placed INPUT] $farthest]
}

# Ports from south to north, so that each row's diodes run west to east in port order
proc port_diode_order { a b } {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  if { $ya != $yb } {
    return [expr { $ya < $yb ? -1 : 1 }]
  }
  return [string compare [$a getName] [$b getName]]
}

# Join each port diode to the net of its port, after the repairs that
# buffer the ports; prints how many
proc port_diodes_join { } {
  set block [ord::get_db_block]
  set total 0
  foreach inst [$block getInsts] {
    if { ![regexp {^(input|output)_port_diode_[0-9]+$} [$inst getName]] } {
      continue
    }
    set property [odb::dbStringProperty_find $inst port_diode_port]
    if { $property eq "NULL" } {
      error "port_diodes_join: [$inst getName] notes no port"
    }
    set bterm [$block findBTerm [$property getValue]]
    if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
      error "port_diodes_join: no port [$property getValue] for [$inst getName]"
    }
    incr total
    set iterm [$inst findITerm A]
    if { [$iterm getNet] ne "NULL" } {
      error "port_diodes_join: [$inst getName] is already joined to [[$iterm getNet] getName]"
    }
    $iterm connect [$bterm getNet]
  }
  if { $total == 0 } {
    error "port_diodes_join: no port diode in the block"
  }
  puts "port_diodes_join: $total port diodes joined to their ports' nets"
}
