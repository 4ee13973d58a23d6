# Chlorite-BTP top-level settings

# Die
# The die is the west column, one partition wide, plus the spine and the
# notch. Its height is rounded up to whole rows. The top's logic came out at
# three times its estimate, and the first placement spread it over the arm
# and the spine at 45% of the free area, with global-route overflow in the
# spine. The die is 300 um taller than planned, which adds that height to
# both the arm and the hub and leaves the notch as planned.
set die_height_target 3820.0
set core_margin_x 4.8
set core_margin_y 3.78
# The spine is 320 um wide, against about 200 planned, because the first global
# route of the top overflowed in it: about 600 buses and the clock trunk run up
# past u_part2, and the derated vertical layers held about 530 tracks there.
set spine_width 320.0

# Notch for the beam-steering controller, at the northeast corner
set notch_width 1480.0
set notch_height 2030.0

# West column from the south: u_part0, the arm, u_part2, a plain channel and u_part3
set partition_master cov_partition
set arm_min_height 400.0
set channel_height 40.0

# Weight store, two rows of two macros at the east end of the hub
set sram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_rows {
  upper {u_weight_store.u_ram0_low u_weight_store.u_ram0_high}
  lower {u_weight_store.u_ram1_low u_weight_store.u_ram1_high}
}
set sram_gap 20.16

# Placement keep-out in front of each SRAM pin edge, as in the partition
set keepout_depth 11.34

# Rows between the upper SRAM row and the notch's south edge
# The result FIFO, the result port and the register port sit at the notch's
# inner corner, and the result pins on the notch's south edge reach them on
# Metal4, which an SRAM below the edge would block.
# The strip is 180 um tall. At 100 um, with TopMetal1 on its true tracks, the
# nets between the strip (the register file, the register port and the result
# port) and the hub below the SRAM row could no longer cross the row on
# TopMetal1 as before, and went round its west end. Global routing then
# overflowed by one to five wires a gcell at the strip's west mouth, x 1,742
# to 1,786 um and y 1,670 to 1,814 um (runs top-route-7 and top-grt-10). At
# 140 um the first global route had no overflow, but after repair a complete
# route of the same cells ran over 100 extra iterations there and was stopped
# (top-route-8); at 180 um it routed and repaired with no overflow (top-grt-11).
set result_strip_height 180.0

# Pins
# The snapshot pins alternate between the two layers, each on every second track.
set snapshot_layers {Metal3 Metal5}
set side_pin_layer Metal3
set end_pin_layer Metal4
set pin_pitch_tracks 2

# Result and register pins start this far from the notch's inner corner
set notch_corner_gap 20.0

# Spine register stages, each beside its partition
set spine_stages {u_spine0 u_part0 u_spine1 u_part1 u_spine2 u_part2 u_spine3 u_part3}

# Spine flops start this far from their partition's port edge
set spine_edge_gap 2.4

# Scan
# Each top chain ends in a plain flop beside its scan_out pin.
set scan_chains 4
set lockup_master sg13g2_dllrq_1
set scan_end_master sg13g2_dfrbpq_2

# Partition clock feeds
# Each partition's clock pin hangs on a buffer chain of its own from the clock
# port, with a buffer at most every clock_feed_step um (the tree's wire repair
# length) and the last one clock_feed_pin_gap um outside the pin.
set clock_feed_master sg13g2_buf_16
set clock_feed_step 250.0
set clock_feed_pin_gap 10.0
