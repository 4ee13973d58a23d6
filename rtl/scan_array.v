// Scan array
module scan_array #(
  parameter BEAMS = 4
) (
  input  wire                clk,
  input  wire                gated_clk,
  input  wire                rst_n,
  input  wire [1:0]          index,
  input  wire                swp_valid,
  input  wire [7:0]          swp_addr,
  input  wire                swp_mode,
  input  wire                swp_half,
  input  wire [4:0]          swp_exponent,
  input  wire [24*BEAMS-1:0] swp_weight,
  output reg                 read_valid,
  output reg                 read_half,
  output reg  [7:0]          read_address,
  input  wire [31:0]         stored_i0,
  input  wire [31:0]         stored_q0,
  input  wire [31:0]         stored_i1,
  input  wire [31:0]         stored_q1,
  output wire                gate_enable,
  output reg  [24*BEAMS-1:0] weight,
  output reg                 weight_capture,
  output reg                 partial_last,
  output reg                 sum_last,
  output reg                 sum_grid,
  output reg                 sum_row_first,
  output reg                 sum_row_last,
  output reg                 row_valid,
  output wire [59:0]         row_data
);

  // Keep the scan registers clocked until the last partial power leaves
  localparam integer LINGER_CYCLES = 8 + BEAMS;
  localparam [3:0] LINGER = LINGER_CYCLES[3:0];

  reg       read_mode;
  reg [4:0] read_exponent;

  reg       fetch_valid;
  reg       fetch_half;
  reg [4:0] fetch_exponent;
  reg       fetch_mode;
  reg       fetch_first;
  reg       fetch_last;
  reg       fetch_capture;
  reg       fetch_row_first;
  reg       fetch_row_last;

  reg       data_half;
  reg [4:0] data_exponent;
  reg       data_mode;
  reg       data_first;
  reg       data_last;
  reg       data_capture;
  reg       data_row_first;
  reg       data_row_last;

  reg       scaled_mode;
  reg       scaled_first;
  reg       scaled_last;
  reg       scaled_row_first;
  reg       scaled_row_last;

  reg       partial_mode;
  reg       partial_first;
  reg       partial_row_first;
  reg       partial_row_last;

  reg       product_mode;
  reg       product_first;
  reg       product_last;
  reg       product_row_first;
  reg       product_row_last;

  reg [3:0] linger;

  wire [31:0] data_i;
  wire [31:0] data_q;
  wire [11:0] scaled_i;
  wire [11:0] scaled_q;
  wire [60*BEAMS-1:0] sums;
  reg  [60*BEAMS-1:0] rows;

  wire [2:0] read_row = read_address[7:5];
  wire [4:0] read_column = read_address[4:0];

  // Register the request
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_address <= 8'd0;
      read_mode <= 1'b0;
      read_exponent <= 5'd0;
    end else begin
      read_valid <= swp_valid;
      read_half <= swp_half;
      read_address <= swp_addr;
      read_mode <= swp_mode;
      read_exponent <= swp_exponent;
    end
  end

  // Carry the entry position down the pipeline
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_half <= 1'b0;
      fetch_exponent <= 5'd0;
      fetch_mode <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_capture <= 1'b0;
      fetch_row_first <= 1'b0;
      fetch_row_last <= 1'b0;
      data_half <= 1'b0;
      data_exponent <= 5'd0;
      data_mode <= 1'b0;
      data_first <= 1'b0;
      data_last <= 1'b0;
      data_capture <= 1'b0;
      data_row_first <= 1'b0;
      data_row_last <= 1'b0;
      scaled_mode <= 1'b0;
      scaled_first <= 1'b0;
      scaled_last <= 1'b0;
      weight_capture <= 1'b0;
      scaled_row_first <= 1'b0;
      scaled_row_last <= 1'b0;
      partial_mode <= 1'b0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_row_first <= 1'b0;
      partial_row_last <= 1'b0;
      product_mode <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
      product_row_first <= 1'b0;
      product_row_last <= 1'b0;
      sum_grid <= 1'b0;
      sum_last <= 1'b0;
      sum_row_first <= 1'b0;
      sum_row_last <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      fetch_half <= read_half;
      fetch_exponent <= read_exponent;
      fetch_mode <= read_mode;
      fetch_first <= read_valid & (read_column == 5'd0);
      fetch_last <= read_valid & (read_column == 5'd31);
      fetch_capture <= read_valid & (read_column == {index, read_row});
      fetch_row_first <= read_row == 3'd0;
      fetch_row_last <= read_row == 3'd7;
      data_half <= fetch_half;
      data_exponent <= fetch_exponent;
      data_mode <= fetch_mode;
      data_first <= fetch_first;
      data_last <= fetch_last;
      data_capture <= fetch_capture;
      data_row_first <= fetch_row_first;
      data_row_last <= fetch_row_last;
      scaled_mode <= data_mode;
      scaled_first <= data_first;
      scaled_last <= data_last;
      weight_capture <= data_capture;
      scaled_row_first <= data_row_first;
      scaled_row_last <= data_row_last;
      partial_mode <= scaled_mode;
      partial_first <= scaled_first;
      partial_last <= scaled_last;
      partial_row_first <= scaled_row_first;
      partial_row_last <= scaled_row_last;
      product_mode <= partial_mode;
      product_first <= partial_first;
      product_last <= partial_last;
      product_row_first <= partial_row_first;
      product_row_last <= partial_row_last;
      sum_grid <= ~product_mode;
      sum_last <= product_last;
      sum_row_first <= product_row_first;
      sum_row_last <= product_row_last;
      row_valid <= sum_last;
    end
  end

  // Count down the scan work in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      linger <= 4'd0;
    else if (fetch_valid)
      linger <= LINGER;
    else if (linger != 4'd0)
      linger <= linger - 4'd1;
  end

  assign gate_enable = linger != 4'd0;

  // Select the frozen half
  assign data_i = data_half ? stored_i1 : stored_i0;
  assign data_q = data_half ? stored_q1 : stored_q0;

  block_scaler u_scaler_i (
    .clk       (gated_clk),
    .component (data_i),
    .exponent  (data_exponent),
    .scaled    (scaled_i)
  );

  block_scaler u_scaler_q (
    .clk       (gated_clk),
    .component (data_q),
    .exponent  (data_exponent),
    .scaled    (scaled_q)
  );

  // Register the weights, which arrive with the scaled entry
  always @(posedge gated_clk) begin
    weight <= swp_weight;
  end

  genvar lane;
  generate
    for (lane = 0; lane < BEAMS; lane = lane + 1) begin : g_lane
      scan_lane u_lane (
        .clk      (gated_clk),
        .scaled_i (scaled_i),
        .scaled_q (scaled_q),
        .weight   (weight[24*lane +: 24]),
        .restart  (product_first),
        .sum_i    (sums[60*lane +: 30]),
        .sum_q    (sums[60*lane + 30 +: 30])
      );
    end
  endgenerate

  // Take every lane's row product at the end of a row, then rotate lane b to slot 0 in cycle b
  always @(posedge gated_clk) begin
    if (sum_last)
      rows <= sums;
    else
      rows <= {rows[59:0], rows[60*BEAMS-1:60]};
  end

  assign row_data = rows[59:0];

endmodule
