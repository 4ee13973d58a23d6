# Routing tracks

# Put Metal1 to Metal5 on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}

# Keep TopMetal1 for signals at the top; TopMetal2 gets no tracks because it carries power only
# TopMetal1 takes the kit's own pitch and offset (3.28 and 1.64 um in the
# kit's technology LEF), which is its width plus its spacing. The flow's copy
# of that LEF gives a pitch of 2.28 um: on those tracks, global routing
# counted about 1.4 times the layer's capacity, and neighbouring wires stood
# 0.64 um apart against a spacing of 1.64 um, which the detailed router of
# run top-route-6 could not clear over the upper SRAM row.
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
