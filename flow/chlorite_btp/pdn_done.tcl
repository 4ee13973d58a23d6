# Layers back to the signal router after the grid

# Remove the Metal5 obstruction that kept the grid's straps out of the snapshot pins' escape
if { ![info exists ::snapshot_strap_gap] } {
  error "pdn_done: the snapshot band obstruction was not made by pdn.tcl"
}
odb::dbObstruction_destroy $::snapshot_strap_gap
unset ::snapshot_strap_gap
puts "pdn_done: Metal5 open to signals over the snapshot pins' escape"

# Take the TopMetal2 tracks away again, so that no signal can be routed there
set block [ord::get_db_block]
odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer TopMetal2]]
puts "pdn_done: TopMetal2 tracks removed"
