// Beam power reduction
module power_reduction (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         pwr_valid,
  input  wire [191:0] pwr_data,
  input  wire [5:0]   group_tag,
  input  wire [7:0]   group_base,
  input  wire [2:0]   group_count,
  input  wire         group_last,
  output reg          beam_valid,
  output reg  [5:0]   beam_tag,
  output reg  [7:0]   beam_number,
  output reg  [47:0]  beam_power,
  output reg          beam_first,
  output reg          beam_final
);

  reg         hub_valid;
  reg [191:0] hub_power;

  wire [47:0] power0;
  wire [47:0] power1;
  wire [47:0] power2;
  wire [47:0] power3;
  wire [47:0] partial_sum;
  wire [47:0] partial_carry;
  wire [47:0] reduced_sum;
  wire [47:0] reduced_carry;
  wire [16:0] low_total;
  wire [15:0] high_total;
  wire [15:0] high_total_carry;
  wire [16:0] middle_total;

  reg         split_valid;
  reg [2:0]   split_lane;
  reg [15:0]  split_low;
  reg         split_carry;
  reg [15:0]  split_sum;
  reg [15:0]  split_carries;
  reg [15:0]  split_high;
  reg [15:0]  split_high_carry;

  // Take the partial powers at the hub
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= pwr_valid;
    end
  end

  always @(posedge clk_core) begin
    hub_power <= pwr_data;
  end

  // Reduce the four powers to a sum and a carry word
  assign power0 = hub_power[47:0];
  assign power1 = hub_power[95:48];
  assign power2 = hub_power[143:96];
  assign power3 = hub_power[191:144];

  assign partial_sum = power0 ^ power1 ^ power2;
  assign partial_carry = {(power0[46:0] & power1[46:0]) | (power0[46:0] & power2[46:0]) | (power1[46:0] & power2[46:0]), 1'b0};
  assign reduced_sum = partial_sum ^ partial_carry ^ power3;
  assign reduced_carry = {(partial_sum[46:0] & partial_carry[46:0]) | (partial_sum[46:0] & power3[46:0]) | (partial_carry[46:0] & power3[46:0]), 1'b0};

  // Add the low third, and the high third for both values of the carry into it, in the first
  // stage and the middle third in the second, so that no carry runs over more than 16 bits
  prefix_adder #(
    .WIDTH (17)
  ) u_low_adder (
    .a        ({1'b0, reduced_sum[15:0]}),
    .b        ({1'b0, reduced_carry[15:0]}),
    .carry_in (1'b0),
    .sum      (low_total)
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_high_adder (
    .a        (reduced_sum[47:32]),
    .b        (reduced_carry[47:32]),
    .carry_in (1'b0),
    .sum      (high_total)
  );

  prefix_adder #(
    .WIDTH (16)
  ) u_high_carry_adder (
    .a        (reduced_sum[47:32]),
    .b        (reduced_carry[47:32]),
    .carry_in (1'b1),
    .sum      (high_total_carry)
  );

  always @(posedge clk_core) begin
    split_low <= low_total[15:0];
    split_carry <= low_total[16];
    split_sum <= reduced_sum[31:16];
    split_carries <= reduced_carry[31:16];
    split_high <= high_total;
    split_high_carry <= high_total_carry;
  end

  // Count the lanes of the group
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      split_valid <= 1'b0;
      split_lane <= 3'd0;
    end else begin
      split_valid <= hub_valid;
      if (hub_valid) begin
        split_lane <= split_valid ? split_lane + 3'd1 : 3'd0;
      end
    end
  end

  // Finish the sum and name the beam, dropping lanes past beam 255
  prefix_adder #(
    .WIDTH (17)
  ) u_middle_adder (
    .a        ({1'b0, split_sum}),
    .b        ({1'b0, split_carries}),
    .carry_in (split_carry),
    .sum      (middle_total)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      beam_valid <= 1'b0;
      beam_first <= 1'b0;
      beam_final <= 1'b0;
    end else begin
      beam_valid <= split_valid & (split_lane < group_count);
      beam_first <= split_valid & (group_base == 8'd0) & (split_lane == 3'd0);
      beam_final <= split_valid & group_last & (split_lane == group_count - 3'd1);
    end
  end

  always @(posedge clk_core) begin
    beam_power <= {middle_total[16] ? split_high_carry : split_high, middle_total[15:0], split_low};
    beam_tag <= group_tag;
    beam_number <= group_base + {5'd0, split_lane};
  end

endmodule
