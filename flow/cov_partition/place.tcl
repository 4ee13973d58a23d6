# Covariance partition scan stitching

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../tech/scan.tcl
set block [ord::get_db_block]

# Buffer the test controls beside their pins, because buffer_ports skips inputs under case analysis
foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer \
    -location [list [expr { [$box xMax] / double([$block getDbUnitsPerMicron]) }] \
      [expr { [$box yMin] / double([$block getDbUnitsPerMicron]) }]]
}

# Stitch the chains on the global placement, ahead of repair and legalization
stitch_scan_chains $scan_chains scan_in scan_out $lockup_master

# Join the new cells' supply pins
global_connect
