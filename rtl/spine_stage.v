// Spine register stage
module spine_stage #(
  parameter BEAMS = 4
) (
  input  wire                clk_core,
  input  wire                rst_core_n,
  input  wire                hub_acc_valid,
  input  wire [7:0]          hub_acc_addr,
  input  wire                hub_acc_first,
  input  wire                hub_acc_last,
  input  wire [15:0]         hub_acc_row,
  input  wire [15:0]         hub_acc_col,
  input  wire                hub_cfg_bank,
  input  wire                hub_swp_valid,
  input  wire [7:0]          hub_swp_addr,
  input  wire                hub_swp_mode,
  input  wire                hub_swp_half,
  input  wire [4:0]          hub_swp_exponent,
  input  wire [24*BEAMS-1:0] hub_swp_weight,
  output reg                 acc_valid,
  output reg  [7:0]          acc_addr,
  output reg                 acc_first,
  output reg                 acc_last,
  output reg  [15:0]         acc_row,
  output reg  [15:0]         acc_col,
  output reg                 cfg_bank,
  output reg                 swp_valid,
  output reg  [7:0]          swp_addr,
  output reg                 swp_mode,
  output reg                 swp_half,
  output reg  [4:0]          swp_exponent,
  output reg  [24*BEAMS-1:0] swp_weight,
  input  wire                row_valid,
  input  wire [59:0]         row_data,
  input  wire                pwr_valid,
  input  wire [47:0]         pwr_data,
  input  wire                diag_valid,
  input  wire [23:0]         diag_max,
  output reg                 hub_row_valid,
  output reg  [59:0]         hub_row_data,
  output reg                 hub_pwr_valid,
  output reg  [47:0]         hub_pwr_data,
  output reg                 hub_diag_valid,
  output reg  [23:0]         hub_diag_max
);

  // Register the controls towards the partition
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      cfg_bank <= 1'b0;
      swp_valid <= 1'b0;
      swp_mode <= 1'b0;
      swp_half <= 1'b0;
    end else begin
      acc_valid <= hub_acc_valid;
      acc_first <= hub_acc_first;
      acc_last <= hub_acc_last;
      cfg_bank <= hub_cfg_bank;
      swp_valid <= hub_swp_valid;
      swp_mode <= hub_swp_mode;
      swp_half <= hub_swp_half;
    end
  end

  // Register the data towards the partition
  always @(posedge clk_core) begin
    acc_addr <= hub_acc_addr;
    acc_row <= hub_acc_row;
    acc_col <= hub_acc_col;
    swp_addr <= hub_swp_addr;
    swp_exponent <= hub_swp_exponent;
    swp_weight <= hub_swp_weight;
  end

  // Register the results towards the hub
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hub_row_valid <= 1'b0;
      hub_pwr_valid <= 1'b0;
      hub_diag_valid <= 1'b0;
    end else begin
      hub_row_valid <= row_valid;
      hub_pwr_valid <= pwr_valid;
      hub_diag_valid <= diag_valid;
    end
  end

  always @(posedge clk_core) begin
    hub_row_data <= row_data;
    hub_pwr_data <= pwr_data;
    hub_diag_max <= diag_max;
  end

endmodule
