// Beam power
module beam_power #(
  parameter BEAMS = 4
) (
  input  wire                clk,
  input  wire                gated_clk,
  input  wire                rst_n,
  input  wire [24*BEAMS-1:0] weight,
  input  wire                weight_capture,
  input  wire                partial_last,
  input  wire                sum_last,
  input  wire                sum_grid,
  input  wire                sum_row_first,
  input  wire                sum_row_last,
  input  wire [59:0]         row_data,
  output reg                 pwr_valid,
  output reg  [47:0]         pwr_data
);

  localparam integer BEAM_COUNT = BEAMS;
  localparam [2:0] LANES = BEAM_COUNT[2:0];

  reg [24*BEAMS-1:0] captured;
  reg [24*BEAMS-1:0] weights;
  reg [48*BEAMS-1:0] powers;

  reg [2:0] lanes_left;
  reg       row_first;
  reg       row_last;
  reg       join_phase;
  reg       accumulate_phase;
  reg       output_phase;

  wire [42:0] partial_sum;
  wire [42:0] partial_carry;
  reg  [42:0] sum_vector;
  reg  [42:0] carry_vector;
  reg  [42:0] dot;

  wire [23:0] lane_weight = weights[24*(BEAMS-2) +: 24];

  wire [47:0] dot_wide = {{5{dot[42]}}, dot};
  wire [47:0] power_next = row_first ? dot_wide : powers[47:0] + dot_wide;

  // Capture the weights of element 8p+r for every lane
  always @(posedge gated_clk) begin
    if (weight_capture)
      captured <= weight;
  end

  // Load the ring two cycles before the row products, which puts lane b's weight in slot BEAMS-2
  // while lane b's row product is in slot 0. A later load would take the next group's first
  // weight when that group follows at once and the partition index is 0.
  always @(posedge gated_clk) begin
    if (partial_last)
      weights <= captured;
    else
      weights <= {weights[23:0], weights[24*BEAMS-1:24]};
  end

  // Step through the lanes after each grid row
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_left <= 3'd0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      join_phase <= 1'b0;
      accumulate_phase <= 1'b0;
      output_phase <= 1'b0;
      pwr_valid <= 1'b0;
    end else begin
      if (sum_last & sum_grid) begin
        lanes_left <= LANES;
        row_first <= sum_row_first;
        row_last <= sum_row_last;
      end else if (lanes_left != 3'd0) begin
        lanes_left <= lanes_left - 3'd1;
      end
      join_phase <= lanes_left != 3'd0;
      accumulate_phase <= join_phase;
      output_phase <= accumulate_phase;
      pwr_valid <= output_phase & row_last;
    end
  end

  // Form wI yI + wQ yQ of the lane at the head in carry-save form
  product_pair #(
    .WIDTH_A  (30),
    .WIDTH_B  (12),
    .WIDTH    (43),
    .SUBTRACT (0)
  ) u_product (
    .multiplicand_1 (row_data[29:0]),
    .multiplier_1   (lane_weight[11:0]),
    .multiplicand_2 (row_data[59:30]),
    .multiplier_2   (lane_weight[23:12]),
    .sum            (partial_sum),
    .carry          (partial_carry)
  );

  always @(posedge gated_clk) begin
    sum_vector <= partial_sum;
    carry_vector <= partial_carry;
  end

  // Resolve the carries
  always @(posedge gated_clk) begin
    dot <= sum_vector + carry_vector;
  end

  // Add the lane's row term at the head and rotate it to the tail
  always @(posedge gated_clk) begin
    if (accumulate_phase)
      powers <= {power_next, powers[48*BEAMS-1:48]};
  end

  // Send the tail, which holds the lane just finished
  always @(posedge gated_clk) begin
    pwr_data <= powers[48*BEAMS-1 -: 48];
  end

endmodule
