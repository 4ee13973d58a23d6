// Partition scan chains with a broken link and a stopped clock
module cov_partition (acc_first,
    acc_last,
    acc_valid,
    cfg_bank,
    clk_core,
    diag_valid,
    pwr_valid,
    row_valid,
    rst_core_n,
    scan_en,
    swp_half,
    swp_mode,
    swp_valid,
    test_mode,
    acc_addr,
    acc_col,
    acc_row,
    cfg_index,
    diag_max,
    pwr_data,
    row_data,
    scan_in,
    scan_out,
    swp_addr,
    swp_exponent,
    swp_weight);
 input acc_first;
 input acc_last;
 input acc_valid;
 input cfg_bank;
 input clk_core;
 output diag_valid;
 output pwr_valid;
 output row_valid;
 input rst_core_n;
 input scan_en;
 input swp_half;
 input swp_mode;
 input swp_valid;
 input test_mode;
 input [7:0] acc_addr;
 input [15:0] acc_col;
 input [15:0] acc_row;
 input [1:0] cfg_index;
 output [23:0] diag_max;
 output [47:0] pwr_data;
 output [59:0] row_data;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [7:0] swp_addr;
 input [4:0] swp_exponent;
 input [71:0] swp_weight;

 wire low;
 wire high;
 wire chain0_1;
 wire chain0_2;
 wire chain0_3;
 wire chain1_1;
 wire chain1_2;
 wire chain1_3;
 wire chain2_1;
 wire chain2_2;
 wire chain2_3;
 wire chain3_0;
 wire chain3_1;
 wire chain3_2;
 wire chain3_3;
 wire chain3_4;
 wire chain3_5;
 wire \scan_out_net[0] ;

 sg13g2_tielo tie_low (.L_LO(low));
 sg13g2_tiehi tie_high (.L_HI(high));

 // Chain 0, whole
 sg13g2_sdfrbpq_1 chain0_flop1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(chain0_1));
 sg13g2_sdfrbpq_1 chain0_flop2 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain0_1), .SCE(scan_en), .Q(chain0_2));
 sg13g2_sdfrbpq_1 chain0_flop3 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain0_2), .SCE(scan_en), .Q(chain0_3));
 sg13g2_dllrq_1 scan_lockup_0 (.D(chain0_3), .GATE_N(clk_core), .RESET_B(high), .Q(\scan_out_net[0] ));

 // Chain 1, with the second flop's scan input tied low
 // The netlist trace must stop at the first flop.
 sg13g2_sdfrbpq_1 chain1_flop1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(chain1_1));
 sg13g2_sdfrbpq_1 chain1_flop2 (.CLK(clk_core), .D(chain1_1), .RESET_B(rst_core_n), .SCD(low), .SCE(scan_en), .Q(chain1_2));
 sg13g2_sdfrbpq_1 chain1_flop3 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain1_2), .SCE(scan_en), .Q(chain1_3));
 sg13g2_dllrq_1 scan_lockup_1 (.D(chain1_3), .GATE_N(clk_core), .RESET_B(high), .Q(scan_out[1]));

 // Chain 2, with the second flop's clock tied low
 // The chain traces whole, but the shifted pattern never reaches scan_out[2].
 sg13g2_sdfrbpq_1 chain2_flop1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(chain2_1));
 sg13g2_sdfrbpq_1 chain2_flop2 (.CLK(low), .D(low), .RESET_B(rst_core_n), .SCD(chain2_1), .SCE(scan_en), .Q(chain2_2));
 sg13g2_sdfrbpq_1 chain2_flop3 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain2_2), .SCE(scan_en), .Q(chain2_3));
 sg13g2_dllrq_1 scan_lockup_2 (.D(chain2_3), .GATE_N(clk_core), .RESET_B(high), .Q(scan_out[2]));

 // Chain 3, whole, through a buffer and a pair of inverters
 sg13g2_buf_2 chain3_buffer (.A(scan_in[3]), .X(chain3_0));
 sg13g2_sdfrbpq_1 chain3_flop1 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain3_0), .SCE(scan_en), .Q(chain3_1));
 sg13g2_inv_1 chain3_invert1 (.A(chain3_1), .Y(chain3_2));
 sg13g2_inv_1 chain3_invert2 (.A(chain3_2), .Y(chain3_3));
 sg13g2_sdfrbpq_1 chain3_flop2 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain3_3), .SCE(scan_en), .Q(chain3_4));
 sg13g2_sdfrbpq_1 chain3_flop3 (.CLK(clk_core), .D(low), .RESET_B(rst_core_n), .SCD(chain3_4), .SCE(scan_en), .Q(chain3_5));
 sg13g2_dllrq_1 scan_lockup_3 (.D(chain3_5), .GATE_N(clk_core), .RESET_B(high), .Q(scan_out[3]));

 assign scan_out[0] = \scan_out_net[0] ;
endmodule
