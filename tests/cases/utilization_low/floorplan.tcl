# Stand-in partition floorplan with too little logic

# The die and the SRAM strips are the partition's, but only a hundred flops
# stand between the strips, so utilization is near 28% and the utilization
# measure must fail on it.
set platform $::env(MOCK_PLATFORM)
set output $::env(MOCK_ODB)
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set flops 100
file mkdir [file dirname $output]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/$sram.lef

# Write the netlist: the four SRAMs and a row of flops
set netlist [file rootname $output].v
set channel [open $netlist w]
puts $channel "module cov_partition (clk_core, data_in, data_out);"
puts $channel "  input clk_core, data_in;"
puts $channel "  output data_out;"
puts $channel "  wire \[$flops:0\] chain;"
puts $channel "  assign chain\[0\] = data_in;"
puts $channel "  assign data_out = chain\[$flops\];"
foreach name {u_ram_i0 u_ram_q0 u_ram_i1 u_ram_q1} {
  puts $channel "  $sram $name ();"
}
for { set k 0 } { $k < $flops } { incr k } {
  puts $channel "  sg13g2_dfrbpq_1 u_flop_$k (.CLK(clk_core), .D(chain\[$k\]), .RESET_B(1'b1), .Q(chain\[[expr { $k + 1 }]\]));"
}
puts $channel "endmodule"
close $channel
read_verilog $netlist
link_design cov_partition

# Die and core of the partition
set margin_x 4.8
set margin_y 3.78
set die_width 1417.92
set die_height 997.92
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr { $die_width - $margin_x }] [expr { $die_height - $margin_y }]]

# Put the SRAMs in their strips and the flops in a row between them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sram_height 136.97
set core_top [expr { $die_height - $margin_y }]
foreach {name x y orientation} [list u_ram_i0 $margin_x [expr { $core_top - $sram_height }] R0 \
    u_ram_q0 709.92 [expr { $core_top - $sram_height }] R0 u_ram_i1 $margin_x $margin_y MX \
    u_ram_q1 709.92 $margin_y MX] {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
for { set k 0 } { $k < $flops } { incr k } {
  set inst [$block findInst u_flop_$k]
  $inst setLocation [expr { round((20.0 + 12.0 * $k) * $dbu) }] [expr { round(498.96 * $dbu) }]
  $inst setPlacementStatus PLACED
}
write_db $output
puts "mock floorplan: four SRAMs and $flops flops, written to $output"
