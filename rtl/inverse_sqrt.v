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
  reg  [1:0] phase;
  reg  [2:0] operation;
  reg [14:0] root;
  reg [15:0] operand;
  reg [31:0] partial_sum;
  reg [31:0] partial_carry;
  reg        low_carry;

  // Register the seed, so that the table does not share a cycle with the search for the mantissa
  reg  [14:0] seed;
  reg         seeded;
  wire [14:0] table_seed;

  rsqrt_seed_table u_seed_table (
    .index (mantissa[15:10]),
    .seed  (table_seed)
  );

  always @(posedge clk_core) begin
    seed <= table_seed;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      seeded <= 1'b0;
    else
      seeded <= start;
  end

  // Seven multiplies of three cycles each: the partial products, the carry out of the
  // low 14 bits, then the upper bits. The operands hold for all three, so the partial
  // products need no enable. The kind of each multiply is decoded a cycle ahead to
  // drive the wide muxes from flops.
  reg square;
  reg scale;
  reg update;
  reg last;

  wire       finish = busy & (phase == 2'd2);
  wire [2:0] next_operation = seeded ? 3'd0 : operation + 3'd1;

  assign done = finish & (operation == 3'd6);

  // Step through the Newton-Raphson sequence
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      phase <= 2'd0;
      operation <= 3'd0;
      square <= 1'b0;
      scale <= 1'b0;
      update <= 1'b0;
      last <= 1'b0;
    end else if (seeded | finish) begin
      busy <= ~done;
      phase <= 2'd0;
      operation <= next_operation;
      square <= (next_operation == 3'd0) | (next_operation == 3'd3);
      scale <= (next_operation == 3'd1) | (next_operation == 3'd4);
      update <= (next_operation == 3'd2) | (next_operation == 3'd5);
      last <= next_operation == 3'd6;
    end else if (busy) begin
      phase <= phase + 2'd1;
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

  // Resolve the product in two cycles, since only bits 14 and up are used
  wire [14:0] low_total;
  wire [17:0] high_total;

  prefix_adder #(
    .WIDTH (15)
  ) u_low_adder (
    .a        ({1'b0, partial_sum[13:0]}),
    .b        ({1'b0, partial_carry[13:0]}),
    .carry_in (1'b0),
    .sum      (low_total)
  );

  always @(posedge clk_core) begin
    low_carry <= low_total[14];
  end

  prefix_adder #(
    .WIDTH (18)
  ) u_high_adder (
    .a        (partial_sum[31:14]),
    .b        (partial_carry[31:14]),
    .carry_in (low_carry),
    .sum      (high_total)
  );

  // Keep sq or h for the next multiply, and the new root
  always @(posedge clk_core) begin
    if (seeded)
      root <= seed;
    else if (finish & update)
      root <= high_total[15:1];
    if (finish & square)
      operand <= high_total[15:0];
    else if (finish & scale)
      operand <= high_total[17:2];
  end

  assign factor = high_total[16:2];

endmodule
