# Test controls before repair

source [file dirname [info script]]/../tech/repair.tcl

# Free the test controls from case analysis, so that repair_design buffers
# their nets by fanout, slew and capacitance. Held at a constant, scan_en
# kept one buffer for all 6,868 scan flops of the top.
unset_case_analysis [get_ports {scan_en test_mode}]

# Free the spine flops for the detailed placer
# spine.tcl set them FIRM, abutted in rows, so that global placement kept them
# beside their partition pins. Repair may upsize one to drive its long wire,
# and a FIRM flop then overlaps its neighbour for good (run top-route-4:
# DPL-0033 on u_spine3/hub_pwr_data[46], grown to sg13g2_sdfrbpq_2). Placed
# as ordinary cells, they move only as far as legalization needs.
set freed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
if { $freed == 0 } {
  error "resize: no FIRM spine flop found"
}
puts "resize: $freed spine flops placed as ordinary cells for legalization"
