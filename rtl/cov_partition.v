// Covariance partition
module cov_partition #(
  parameter BEAMS = 3
) (
  input  wire                  clk_core,
  input  wire                  rst_core_n,
  input  wire                  acc_valid,
  input  wire [7:0]            acc_addr,
  input  wire                  acc_first,
  input  wire                  acc_last,
  input  wire [15:0]           acc_row,
  input  wire [15:0]           acc_col,
  input  wire                  cfg_bank,
  input  wire [1:0]            cfg_index,
  input  wire                  swp_valid,
  input  wire [7:0]            swp_addr,
  input  wire                  swp_mode,
  input  wire                  swp_half,
  input  wire [4:0]            swp_exponent,
  input  wire [24*BEAMS-1:0]   swp_weight,
  output wire                  row_valid,
  output wire [59:0]           row_data,
  output wire                  pwr_valid,
  output wire [47:0]           pwr_data,
  output wire                  diag_valid,
  output wire [23:0]           diag_max,
  input  wire                  scan_en,
  input  wire                  test_mode,
  input  wire [3:0]            scan_in,
  output wire [3:0]            scan_out
);

  reg  [1:0]  index;

  wire        accumulate_read;
  wire        accumulate_half;
  wire [7:0]  accumulate_address;
  wire        scan_read;
  wire        scan_half;
  wire [7:0]  scan_address;

  wire [1:0]  read_enable;
  wire [7:0]  read_address_0;
  wire [7:0]  read_address_1;
  wire [31:0] read_data_i0;
  wire [31:0] read_data_q0;
  wire [31:0] read_data_i1;
  wire [31:0] read_data_q1;
  wire [31:0] stored_i0;
  wire [31:0] stored_q0;
  wire [31:0] stored_i1;
  wire [31:0] stored_q1;

  wire        write_valid;
  wire        write_half;
  wire        write_last;
  wire [7:0]  write_address;
  wire [31:0] write_data_i;
  wire [31:0] write_data_q;
  wire [1:0]  write_enable;

  wire        gate_enable;
  wire        gated_clk;
  wire [24*BEAMS-1:0] weight;
  wire        weight_capture;
  wire        partial_last;
  wire        sum_last;
  wire        sum_grid;
  wire        sum_row_first;
  wire        sum_row_last;

  // Tie off until scan insertion connects the chains
  assign scan_out = 4'd0;

  // Register the partition index
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      index <= 2'd0;
    else
      index <= cfg_index;
  end

  accumulation_lane u_accumulation (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .acc_valid     (acc_valid),
    .acc_addr      (acc_addr),
    .acc_first     (acc_first),
    .acc_last      (acc_last),
    .acc_row       (acc_row),
    .acc_col       (acc_col),
    .cfg_bank      (cfg_bank),
    .read_request  (accumulate_read),
    .read_half     (accumulate_half),
    .read_address  (accumulate_address),
    .stored_i0     (stored_i0),
    .stored_q0     (stored_q0),
    .stored_i1     (stored_i1),
    .stored_q1     (stored_q1),
    .write_valid   (write_valid),
    .write_half    (write_half),
    .write_last    (write_last),
    .write_address (write_address),
    .write_data_i  (write_data_i),
    .write_data_q  (write_data_q)
  );

  covariance_bank u_bank (
    .clk                (clk_core),
    .accumulate_read    (accumulate_read),
    .accumulate_half    (accumulate_half),
    .accumulate_address (accumulate_address),
    .scan_read          (scan_read),
    .scan_half          (scan_half),
    .scan_address       (scan_address),
    .write_valid        (write_valid),
    .write_half         (write_half),
    .read_enable        (read_enable),
    .read_address_0     (read_address_0),
    .read_address_1     (read_address_1),
    .write_enable       (write_enable),
    .read_data_i0       (read_data_i0),
    .read_data_q0       (read_data_q0),
    .read_data_i1       (read_data_i1),
    .read_data_q1       (read_data_q1),
    .stored_i0          (stored_i0),
    .stored_q0          (stored_q0),
    .stored_i1          (stored_i1),
    .stored_q1          (stored_q1)
  );

  // Half 0 macros
  sram_2p_256x32 u_ram_i0 (
    .clk           (clk_core),
    .read_enable   (read_enable[0]),
    .read_address  (read_address_0),
    .read_data     (read_data_i0),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data_i)
  );

  sram_2p_256x32 u_ram_q0 (
    .clk           (clk_core),
    .read_enable   (read_enable[0]),
    .read_address  (read_address_0),
    .read_data     (read_data_q0),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data_q)
  );

  // Half 1 macros
  sram_2p_256x32 u_ram_i1 (
    .clk           (clk_core),
    .read_enable   (read_enable[1]),
    .read_address  (read_address_1),
    .read_data     (read_data_i1),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data_i)
  );

  sram_2p_256x32 u_ram_q1 (
    .clk           (clk_core),
    .read_enable   (read_enable[1]),
    .read_address  (read_address_1),
    .read_data     (read_data_q1),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data_q)
  );

  diagonal_monitor u_diagonal (
    .clk           (clk_core),
    .rst_n         (rst_core_n),
    .index         (index),
    .write_valid   (write_valid),
    .write_last    (write_last),
    .write_address (write_address),
    .write_data_i  (write_data_i),
    .diag_valid    (diag_valid),
    .diag_max      (diag_max)
  );

  // Gate the scan and beam-power datapath while no scan work is in flight
  clock_gate u_scan_gate (
    .clk       (clk_core),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  scan_array #(
    .BEAMS (BEAMS)
  ) u_scan (
    .clk            (clk_core),
    .gated_clk      (gated_clk),
    .rst_n          (rst_core_n),
    .index          (index),
    .swp_valid      (swp_valid),
    .swp_addr       (swp_addr),
    .swp_mode       (swp_mode),
    .swp_half       (swp_half),
    .swp_exponent   (swp_exponent),
    .swp_weight     (swp_weight),
    .read_valid     (scan_read),
    .read_half      (scan_half),
    .read_address   (scan_address),
    .stored_i0      (stored_i0),
    .stored_q0      (stored_q0),
    .stored_i1      (stored_i1),
    .stored_q1      (stored_q1),
    .gate_enable    (gate_enable),
    .weight         (weight),
    .weight_capture (weight_capture),
    .partial_last   (partial_last),
    .sum_last       (sum_last),
    .sum_grid       (sum_grid),
    .sum_row_first  (sum_row_first),
    .sum_row_last   (sum_row_last),
    .row_valid      (row_valid),
    .row_data       (row_data)
  );

  beam_power #(
    .BEAMS (BEAMS)
  ) u_power (
    .clk            (clk_core),
    .gated_clk      (gated_clk),
    .rst_n          (rst_core_n),
    .weight         (weight),
    .weight_capture (weight_capture),
    .partial_last   (partial_last),
    .sum_last       (sum_last),
    .sum_grid       (sum_grid),
    .sum_row_first  (sum_row_first),
    .sum_row_last   (sum_row_last),
    .row_data       (row_data),
    .pwr_valid      (pwr_valid),
    .pwr_data       (pwr_data)
  );

endmodule
