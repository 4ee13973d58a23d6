# Chlorite-BTP placement hook

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/scan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the test controls beside their pins, because buffer_ports skips inputs under case analysis
# Without the buffer, scan_en reaches every scan flop of the top from its
# pin, and fanout repair leaves a port net under case analysis alone.
foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -net $port -buffer_cell sg13g2_buf_2 -buffer_name ${port}_buffer \
    -location [list [expr { [$box xMin] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}

# Stitch the chains on the global placement, ahead of repair and legalization
stitch_top_scan_chains $scan_chains $lockup_master $scan_end_master

# Join the new cells' supply pins
global_connect
