# Antenna diodes beside the gates that a hardened block drives

# block_sink_diodes PREFIX REACH
# Puts an sg13g2_antennanp beside each input pin on a net that a macro's
# output drives (a master of class BLOCK: a hardened partition or an SRAM),
# where no diode on that net stands within REACH um
# of the pin's instance (Manhattan distance between the instances' origins;
# a REACH below zero gives every such pin a diode) and no diode on the net
# was put there for that instance. Each diode carries the name of the
# instance that it was put beside, as its string property block_sink_gate,
# so that a later call does not add a second diode for a gate whose first
# one legalization moved beyond REACH: in run release-3 the route stage's
# 463 diodes that found no free site within 10 um of their gates in the
# spine were all added again by the setup ECO, and the ECO's reroute of
# their 471 nets did not converge. A partition's abstract
# states the diffusion area of its driver, but the top's wire runs on the
# lower layers to each gate before the macro's driver joins it, so the gate
# needs diffusion of its own on the lowest metal. The diodes are named
# PREFIX_N from 1 up, placed at the instance's origin and left for the
# caller to legalize. Returns the new instances.
proc block_sink_diodes { prefix reach } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [$db findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "block_sink_diodes: no sg13g2_antennanp in the libraries"
  }
  set limit [expr { $reach < 0 ? -1 : round($reach * $dbu) }]
  set added {}
  set count 0
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || ![$iterm isOutputSignal] } {
        continue
      }
      set diodes {}
      set sinks {}
      set served {}
      foreach sink [$net getITerms] {
        set sink_master [[$sink getInst] getMaster]
        if { $sink_master eq $master } {
          lappend diodes [$sink getInst]
          set gate [odb::dbStringProperty_find [$sink getInst] block_sink_gate]
          if { $gate ne "NULL" } {
            dict set served [$gate getValue] 1
          }
        } elseif { [$sink isInputSignal] && ![$sink_master isBlock] } {
          lappend sinks [$sink getInst]
        }
      }
      foreach sink $sinks {
        if { [dict exists $served [$sink getName]] } {
          continue
        }
        lassign [$sink getLocation] x y
        set near 0
        if { $limit >= 0 } {
          foreach diode $diodes {
            lassign [$diode getLocation] dx dy
            if { abs($dx - $x) + abs($dy - $y) <= $limit } {
              set near 1
              break
            }
          }
        }
        if { $near } {
          continue
        }
        while { [$block findInst "${prefix}_[incr count]"] ne "NULL" } {}
        set diode [odb::dbInst_create $block $master "${prefix}_$count"]
        [$diode findITerm A] connect $net
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        odb::dbStringProperty_create $diode block_sink_gate [$sink getName]
        lappend diodes $diode
        lappend added $diode
      }
    }
  }
  return $added
}
