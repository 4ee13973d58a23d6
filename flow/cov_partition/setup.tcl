# Covariance partition settings

# Die and utilization
# The height is fixed by the arm of the top, so growth goes into the width.
set die_height 997.92
set core_margin_x 4.8
set core_margin_y 3.78
set target_utilization 0.53
# Rebuffering, the tree and repair added 14% to the cell area of the scan
# netlist on the first full run, from synthesis to hold repair.
set tree_and_repair_growth 0.15

# SRAM strips
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_slots {
  u_ram_i0 {north west}
  u_ram_q0 {north east}
  u_ram_i1 {south west}
  u_ram_q1 {south east}
}
set strip_orientation {north R0 south MX}

# Gap between the two SRAMs of a strip
# Their NWells reach the macro edges, and the deck wants 1.8 um of PWell
# between them (NW.b1).
set sram_gap 2.4

# Placement keep-out in front of each SRAM pin edge
# Three rows leave 27 Metal3 tracks for the escapes of the SRAM's Metal2 pins
# and keep cell pins off them, while the read-data registers stay close.
set keepout_depth 11.34

# Ports on the west edge
set pin_layer Metal3
set pin_pitch_tracks 2

# Scan chains
set scan_chains 4
set lockup_master sg13g2_dllrq_1
