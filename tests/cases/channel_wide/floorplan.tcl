# Stand-in top floorplan with a wide channel between u_part2 and u_part3

# The west column is stacked as in the top's floorplan, but the channel
# between u_part2 and u_part3 is MOCK_CHANNEL um wide (60 unless set), over
# the 40 um limit, so the channel check must fail on it.
set channel [expr { [info exists ::env(MOCK_CHANNEL)] ? $::env(MOCK_CHANNEL) : 60.0 }]
set here [file dirname [file normalize [info script]]]
set platform $::env(MOCK_PLATFORM)
set output $::env(MOCK_ODB)
file mkdir [file dirname $output]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $here/cov_partition.lef

# Write the netlist: four partitions, a snapshot register in the arm and one in the spine
set netlist [file rootname $output].v
set channel_file [open $netlist w]
puts $channel_file "module chlorite_btp (clk_core, snap_data, snap_q, spine_q);"
puts $channel_file "  input clk_core, snap_data;"
puts $channel_file "  output snap_q, spine_q;"
foreach part {u_part0 u_part1 u_part2 u_part3} {
  puts $channel_file "  cov_partition $part (.clk_core(clk_core));"
}
puts $channel_file "  sg13g2_dfrbpq_1 u_arm_flop (.CLK(clk_core), .D(snap_data), .RESET_B(1'b1), .Q(snap_q));"
puts $channel_file "  sg13g2_dfrbpq_1 u_spine_flop (.CLK(clk_core), .D(snap_q), .RESET_B(1'b1), .Q(spine_q));"
puts $channel_file "endmodule"
close $channel_file
read_verilog $netlist
link_design chlorite_btp

# Die, core and rows as the top's die_area.tcl sizes them
set row_height 3.78
set site_width 0.48
set margin_x 4.8
set margin_y 3.78
set width 1417.92
set height 997.92
set die_height [expr { ceil(3520.0 / $row_height) * $row_height }]
set die_width [expr { ceil(($margin_x + $width + 200.0 + 1480.0) / $site_width) * $site_width }]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

# Place the partitions, u_part3 against the core's top and u_part2 one channel below it
set core_top [expr { $die_height - $margin_y }]
set part3_y [expr { $margin_y + floor(($core_top - $height - $margin_y) / $row_height) * $row_height }]
set part2_y [expr { $part3_y - $channel - $height }]
set part1_x [expr { $margin_x + floor(($die_width - 2 * $margin_x - $width) / $site_width) * $site_width }]
foreach {name x y orientation} [list u_part0 $margin_x $margin_y MY u_part1 $part1_x $margin_y R0 \
    u_part2 $margin_x $part2_y MY u_part3 $margin_x $part3_y MY] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  puts "mock floorplan: $name at ($x, $y) $orientation"
}

# Block placement in the channel, as the top's floorplan does
create_blockage -region [list $margin_x [expr { $part2_y + $height }] [expr { $margin_x + $width }] $part3_y]

# Put one flop in the arm and one in the spine
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {name x y} [list u_arm_flop 400.0 [expr { $margin_y + $height + 10 * $row_height }] \
    u_spine_flop [expr { $margin_x + $width + 50.0 }] [expr { $margin_y + 20 * $row_height }]] {
  set inst [$block findInst $name]
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}
write_db $output
puts "mock floorplan: channel of $channel um, written to $output"
