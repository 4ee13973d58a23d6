# Metal4 keep-out over each weight-store SRAM and along its back edge

# The SRAM's supply pins (VDD!, VDDARRAY!, VSS!) are Metal4 stripes that run
# to both of its horizontal edges. Where the back edge, the one without signal
# pins, lies over rows of the spine, the detailed router ended Metal4 wires and
# via landings 0.145 um inside those stripes and could not clear the shorts
# (run top-route-2: every marker of 5_route_drc.rpt lies within 50 um of the
# lower-west SRAM's back edge, where it overhangs the spine and abuts u_part1).
# A Metal4 obstruction in a band beside every back edge keeps signal wires
# and landings clear of the stripes' ends. Signal pins, Metal2 and Metal3 are untouched.
#
# The obstruction also covers the whole SRAM. With the result and register
# ports at the notch's corner, run top-route-5 sent signals across both SRAM
# rows on Metal4 between the supply stripes, and detailed routing stalled at
# 550 markers, most of them shorts to VDD! and VSS! near the SRAMs' edges.
# Signals now cross the SRAMs on Metal5 and TopMetal1.

set sram_edge_band 1.0

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set metal4 [$tech findLayer Metal4]
if { $metal4 eq "NULL" } {
  error "sram_edges: no Metal4 layer"
}
set band [expr { round($sram_edge_band * $dbu) }]
set bands 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "RM_IHPSG13_1P_64x64_c2_bm_bist" } {
    continue
  }
  set box [$inst getBBox]
  # The signal pins are on the master's bottom edge, so the back edge is the
  # placed top edge in R0 and the placed bottom edge in MX.
  switch [$inst getOrient] {
    R0 { set y0 [$box yMin]; set y1 [expr { [$box yMax] + $band }] }
    MX { set y0 [expr { [$box yMin] - $band }]; set y1 [$box yMax] }
    default { error "sram_edges: [$inst getName] has orientation [$inst getOrient]" }
  }
  # The band runs along the whole edge, over a partition that the SRAM abuts
  # as well, since the router ran wires along the partition's edge too. No
  # pin of another block may lie in it.
  foreach other [$block getInsts] {
    if { $other eq $inst || ![[$other getMaster] isBlock] } {
      continue
    }
    foreach iterm [$other getITerms] {
      if { [[$iterm getMTerm] getMPins] eq "" } {
        continue
      }
      set pbox [$iterm getBBox]
      if { [$pbox yMax] > $y0 && [$pbox yMin] < $y1
           && [$pbox xMax] > [$box xMin] && [$pbox xMin] < [$box xMax] } {
        error "sram_edges: pin [$other getName]/[[$iterm getMTerm] getName] lies in the band beside [$inst getName]"
      }
    }
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  odb::dbObstruction_create $block $metal4 $x0 $y0 $x1 $y1
  incr bands
  puts [format "sram_edges: %s Metal4 keep-out %.2f..%.2f x %.2f..%.2f um" [$inst getName] \
    [expr { $x0 / double($dbu) }] [expr { $x1 / double($dbu) }] \
    [expr { $y0 / double($dbu) }] [expr { $y1 / double($dbu) }]]
}
puts "sram_edges: $bands Metal4 keep-outs over the SRAMs and beside their back edges"
