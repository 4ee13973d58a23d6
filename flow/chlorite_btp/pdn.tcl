# Chlorite-BTP top power grid

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Join cell, SRAM and partition supply pins to the two nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the Metal5 straps out of the snapshot pins' escape, at the arm's west edge
# The obstruction stands only while the grid is built. pdn_done.tcl removes
# it, so that the snapshot wires can leave their Metal5 pins eastwards. It
# blocks the stacked vias from the rails to TopMetal1 as well, so it covers
# only the first 60 um, up to the second column of TopMetal1 straps: run
# top-route-3, with the band clear across the whole arm, left its rails there
# without vias and fed from the spine, and dropped 3.4% of VDD.
set band_bottom {}
set band_top {}
foreach term [$block getBTerms] {
  if { [string match snap_* [$term getName]] } {
    set box [$term getBBox]
    lappend band_bottom [$box yMin]
    lappend band_top [$box yMax]
  }
}
if { [llength $band_bottom] == 0 } {
  error "pdn: no snap_* port found"
}
set escape_right [expr { [[$block getCoreArea] xMin] + 60 * [$block getDbUnitsPerMicron] }]
set margin [expr { 5 * [$block getDbUnitsPerMicron] }]
set ::snapshot_strap_gap [odb::dbObstruction_create $block [$tech findLayer Metal5] \
  [[$block getCoreArea] xMin] [expr { [tcl::mathfunc::min {*}$band_bottom] - $margin }] \
  $escape_right [expr { [tcl::mathfunc::max {*}$band_top] + $margin }]]

# Give TopMetal2 tracks while the grid is built
# pdngen puts every strap on a track, and the platform gives TopMetal2 none
# because no signal may use it. pdn_done.tcl removes them again.
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Cell grid
# Metal1 rails join TopMetal1 straps directly. Metal5 straps tie the straps
# together across the cell areas, and TopMetal2 straps over everything carry
# the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The Metal5 straps stand halfway between a VDD rail and the VSS rail above
# it (centres 1.89 um from each), so that they keep 0.58 um from the 0.62 um
# Metal5 pads of the rails' stacked vias to TopMetal1. The kit asks 0.24 um
# beside a line wider than 0.39 um over a run of more than 1.0 um (rule
# M5.e), and the TopMetal1 straps' offset would leave only 0.21 um.
add_pdn_stripe -grid core -layer Metal5 -width 2.0 -pitch 75.6 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grid: TopMetal2 straps onto each partition's TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAM grid: Metal5 straps across the SRAMs' upright Metal4 supply pins
# The array supply pins fill only the top 19 um of each macro, so the straps
# of each net repeat every 11.34 um to cross them in either orientation.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 11.34 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
