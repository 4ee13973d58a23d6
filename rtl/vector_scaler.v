// Vector scaler
module vector_scaler (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        y_valid,
  input  wire [59:0] y_data,
  input  wire [15:0] factor,
  input  wire [5:0]  shift,
  output wire        v_valid,
  output wire [23:0] v_data
);

  reg [2:0] valid_pipe;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      valid_pipe <= 3'd0;
    else
      valid_pipe <= {valid_pipe[1:0], y_valid};
  end

  assign v_valid = valid_pipe[2];

  // Add 2^(sh-1) for rounding as one more row
  wire [45:0] rounding = 46'd1 << (shift - 6'd1);

  genvar part;
  generate
    for (part = 0; part < 2; part = part + 1) begin : component
      wire [29:0] y = y_data[30*part +: 30];

      // Multiply y F in carry-save form. F is below 2^15, so bit 15 can act as a sign.
      wire [46*9-1:0] product_rows;
      wire [91:0] product_pair;

      booth_products #(
        .A_WIDTH (30),
        .B_WIDTH (16),
        .WIDTH   (46)
      ) u_products (
        .a    (y),
        .b    (factor),
        .rows (product_rows)
      );

      carry_save_tree #(
        .WIDTH    (46),
        .IN_ROWS  (10),
        .OUT_ROWS (2)
      ) u_tree (
        .rows   ({rounding, product_rows}),
        .result (product_pair)
      );

      reg [45:0] partial_sum;
      reg [45:0] partial_carry;

      always @(posedge clk_core) begin
        partial_sum <= product_pair[45:0];
        partial_carry <= product_pair[91:46];
      end

      // Add the low half, and the high half for both values of the carry out of the low half, so
      // that no carry runs over more than 24 bits. Bits below 14 only give the carry.
      wire [23:0] low_total;
      wire [22:0] high_total;
      wire [22:0] high_total_carry;

      prefix_adder #(
        .WIDTH (24)
      ) u_low_adder (
        .a        ({1'b0, partial_sum[22:0]}),
        .b        ({1'b0, partial_carry[22:0]}),
        .carry_in (1'b0),
        .sum      (low_total)
      );

      prefix_adder #(
        .WIDTH (23)
      ) u_high_adder (
        .a        (partial_sum[45:23]),
        .b        (partial_carry[45:23]),
        .carry_in (1'b0),
        .sum      (high_total)
      );

      prefix_adder #(
        .WIDTH (23)
      ) u_high_carry_adder (
        .a        (partial_sum[45:23]),
        .b        (partial_carry[45:23]),
        .carry_in (1'b1),
        .sum      (high_total_carry)
      );

      reg [8:0]  rounded_low;
      reg        rounded_carry;
      reg [22:0] rounded_high;
      reg [22:0] rounded_high_carry;

      always @(posedge clk_core) begin
        rounded_low <= low_total[22:14];
        rounded_carry <= low_total[23];
        rounded_high <= high_total;
        rounded_high_carry <= high_total_carry;
      end

      // Shift right by sh and saturate to 12 bits
      wire signed [31:0] window = {rounded_carry ? rounded_high_carry : rounded_high, rounded_low};
      wire signed [31:0] shifted = window >>> (shift - 6'd14);
      wire in_range = (&shifted[31:11]) | ~(|shifted[31:11]);
      reg [11:0] element;

      always @(posedge clk_core) begin
        if (in_range)
          element <= shifted[11:0];
        else
          element <= shifted[31] ? 12'h800 : 12'h7ff;
      end

      assign v_data[12*part +: 12] = element;
    end
  endgenerate

endmodule
