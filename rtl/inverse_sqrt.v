// Inverse square root
module inverse_sqrt (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        start,
  input  wire [15:0] mantissa,
  output wire        done,
  output wire [14:0] factor
);

  localparam [15:0] HALF_ROOT_TWO = 16'd46341;
  localparam [31:0] THREE_HALVES_OFFSET = 32'hC001_0001;

  reg        busy;
  reg  [3:0] step;
  reg [14:0] root;
  reg [15:0] operand;
  reg [31:0] partial_sum;
  reg [31:0] partial_carry;

  // Seven multiplies, each started on an even step and finished on the next odd step.
  // The kind of each multiply is decoded a cycle ahead to drive the wide muxes from flops.
  reg square;
  reg scale;
  reg update;
  reg last;

  wire [3:0] next_step = start ? 4'd0 : step + 4'd1;
  wire [2:0] next_operation = next_step[3:1];

  assign done = busy & (step == 4'd13);

  wire [14:0] seed;

  rsqrt_seed_table u_seed_table (
    .index (mantissa[15:10]),
    .seed  (seed)
  );

  // Step through the Newton-Raphson sequence
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      step <= 4'd0;
      square <= 1'b0;
      scale <= 1'b0;
      update <= 1'b0;
      last <= 1'b0;
    end else if (start | busy) begin
      busy <= ~done;
      step <= next_step;
      square <= (next_operation == 3'd0) | (next_operation == 3'd3);
      scale <= (next_operation == 3'd1) | (next_operation == 3'd4);
      update <= (next_operation == 3'd2) | (next_operation == 3'd5);
      last <= next_operation == 3'd6;
    end
  end

  // Select the operands, the mantissa only for M sq
  wire [15:0] multiplicand = scale ? mantissa : {1'b0, root};
  wire [15:0] multiplier = square ? {1'b0, root} : last ? HALF_ROOT_TWO : operand;

  wire [32*10-1:0] product_rows;
  wire [63:0] product_pair;

  booth_products #(
    .A_WIDTH (17),
    .B_WIDTH (18),
    .WIDTH   (32)
  ) u_products (
    .a    ({1'b0, multiplicand}),
    .b    ({2'b00, multiplier}),
    .rows (product_rows)
  );

  carry_save_tree #(
    .WIDTH    (32),
    .IN_ROWS  (10),
    .OUT_ROWS (2)
  ) u_tree (
    .rows   (product_rows),
    .result (product_pair)
  );

  // Form h = 49152 - (P >> 16) as (49152 * 2^16 + 65535 - P) >> 16, with -P = ~sum + ~carry + 2
  wire [31:0] pair_sum = product_pair[31:0];
  wire [31:0] pair_carry = product_pair[63:32];
  wire [31:0] offset_sum = ~pair_sum ^ ~pair_carry ^ THREE_HALVES_OFFSET;
  wire [31:0] offset_carry = (~pair_sum & ~pair_carry) | (~pair_sum & THREE_HALVES_OFFSET)
                           | (~pair_carry & THREE_HALVES_OFFSET);

  always @(posedge clk_core) begin
    partial_sum <= scale ? offset_sum : pair_sum;
    partial_carry <= scale ? {offset_carry[30:0], 1'b0} : pair_carry;
  end

  wire [31:0] product;

  prefix_adder #(
    .WIDTH (32)
  ) u_adder (
    .a        (partial_sum),
    .b        (partial_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

  // Keep sq or h for the next multiply, and the new root
  always @(posedge clk_core) begin
    if (start)
      root <= seed;
    else if (busy & step[0] & update)
      root <= product[29:15];
    if (busy & step[0] & square)
      operand <= product[29:14];
    else if (busy & step[0] & scale)
      operand <= product[31:16];
  end

  assign factor = product[30:16];

endmodule
