// Scan lane
module scan_lane (
  input  wire        clk,
  input  wire [11:0] scaled_i,
  input  wire [11:0] scaled_q,
  input  wire [23:0] weight,
  input  wire        restart,
  output reg  [29:0] sum_i,
  output reg  [29:0] sum_q
);

  wire [11:0] weight_i = weight[11:0];
  wire [11:0] weight_q = weight[23:12];
  wire [24:0] partial_sum_i;
  wire [24:0] partial_carry_i;
  wire [24:0] partial_sum_q;
  wire [24:0] partial_carry_q;

  reg  [24:0] sum_vector_i;
  reg  [24:0] carry_vector_i;
  reg  [24:0] sum_vector_q;
  reg  [24:0] carry_vector_q;
  reg  [24:0] product_i;
  reg  [24:0] product_q;

  wire [29:0] product_wide_i = {{5{product_i[24]}}, product_i};
  wire [29:0] product_wide_q = {{5{product_q[24]}}, product_q};

  // Form sI wI - sQ wQ and sI wQ + sQ wI in carry-save form
  product_pair #(
    .WIDTH_A  (12),
    .WIDTH_B  (12),
    .WIDTH    (25),
    .SUBTRACT (1)
  ) u_product_i (
    .multiplicand_1 (weight_i),
    .multiplier_1   (scaled_i),
    .multiplicand_2 (weight_q),
    .multiplier_2   (scaled_q),
    .sum            (partial_sum_i),
    .carry          (partial_carry_i)
  );

  product_pair #(
    .WIDTH_A  (12),
    .WIDTH_B  (12),
    .WIDTH    (25),
    .SUBTRACT (0)
  ) u_product_q (
    .multiplicand_1 (weight_q),
    .multiplier_1   (scaled_i),
    .multiplicand_2 (weight_i),
    .multiplier_2   (scaled_q),
    .sum            (partial_sum_q),
    .carry          (partial_carry_q)
  );

  always @(posedge clk) begin
    sum_vector_i <= partial_sum_i;
    carry_vector_i <= partial_carry_i;
    sum_vector_q <= partial_sum_q;
    carry_vector_q <= partial_carry_q;
  end

  // Resolve the carries
  always @(posedge clk) begin
    product_i <= sum_vector_i + carry_vector_i;
    product_q <= sum_vector_q + carry_vector_q;
  end

  // Accumulate the row product, restarting at column 0
  always @(posedge clk) begin
    sum_i <= restart ? product_wide_i : sum_i + product_wide_i;
    sum_q <= restart ? product_wide_q : sum_q + product_wide_q;
  end

endmodule
