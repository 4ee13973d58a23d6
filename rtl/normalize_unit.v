// Power iteration normalize unit
module normalize_unit (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        prod_valid,
  input  wire [59:0] prod_data,
  input  wire        prod_first,
  input  wire        prod_last,
  input  wire [31:0] norm_floor,
  output reg         norm_done,
  output reg         norm_low,
  output reg  [15:0] norm_factor,
  output reg  [5:0]  norm_shift
);

  // Register the product
  reg        input_valid;
  reg        input_first;
  reg        input_last;
  reg [59:0] input_data;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= prod_valid;
      input_first <= prod_valid & prod_first;
      input_last <= prod_valid & prod_last;
    end
  end

  always @(posedge clk_core) begin
    input_data <= prod_data;
  end

  // Square the product
  wire [119:0] square;

  complex_squarer u_squarer (
    .product (input_data),
    .square  (square)
  );

  reg        square_valid;
  reg        square_first;
  reg        square_last;
  reg [59:0] square_sum;
  reg [59:0] square_carry;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= input_valid;
      square_first <= input_first;
      square_last <= input_last;
    end
  end

  always @(posedge clk_core) begin
    square_sum <= square[59:0];
    square_carry <= square[119:60];
  end

  // Add the square into the norm, restarting at the first product
  reg [65:0] norm;
  reg        norm_ready;

  wire [65:0] previous = square_first ? 66'd0 : norm;
  wire [65:0] addend_sum = previous ^ {6'd0, square_sum} ^ {6'd0, square_carry};
  wire [65:0] addend_carry = {(previous[64:0] & {5'd0, square_sum}) | (previous[64:0] & {5'd0, square_carry})
                             | ({5'd0, square_sum} & {5'd0, square_carry}), 1'b0};

  // Select the upper half by the lower half's carry to keep the 66-bit add in one cycle
  wire [33:0] low_sum;
  wire [32:0] high_sum_clear;
  wire [32:0] high_sum_set;

  prefix_adder #(
    .WIDTH (34)
  ) u_low_adder (
    .a        ({1'b0, addend_sum[32:0]}),
    .b        ({1'b0, addend_carry[32:0]}),
    .carry_in (1'b0),
    .sum      (low_sum)
  );

  prefix_adder #(
    .WIDTH (33)
  ) u_high_adder_clear (
    .a        (addend_sum[65:33]),
    .b        (addend_carry[65:33]),
    .carry_in (1'b0),
    .sum      (high_sum_clear)
  );

  prefix_adder #(
    .WIDTH (33)
  ) u_high_adder_set (
    .a        (addend_sum[65:33]),
    .b        (addend_carry[65:33]),
    .carry_in (1'b1),
    .sum      (high_sum_set)
  );

  always @(posedge clk_core) begin
    if (square_valid)
      norm <= {low_sum[33] ? high_sum_set : high_sum_clear, low_sum[32:0]};
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      norm_ready <= 1'b0;
    else
      norm_ready <= square_valid & square_last;
  end

  // Compare floor(N / 2^24) with max(NORM_FLOOR, 1)
  wire [31:0] floor_limit = {norm_floor[31:1], norm_floor[0] | ~|norm_floor[31:1]};
  wire        below_floor = ~|norm[65:56] & (norm[55:24] < floor_limit);

  // Find the highest nonzero bit pair from bits 25:24 up, which sets t = pair - 3
  wire [20:0] pair_nonzero;
  reg  [4:0]  pair;
  integer     index;

  genvar pair_index;
  generate
    for (pair_index = 0; pair_index < 21; pair_index = pair_index + 1) begin : pair_test
      assign pair_nonzero[pair_index] = |norm[2*pair_index+25:2*pair_index+24];
    end
  endgenerate

  always @(*) begin
    pair = 5'd0;
    for (index = 1; index < 21; index = index + 1)
      if (pair_nonzero[index])
        pair = index[4:0];
  end

  // Take M = N >> (2t + 16), the 16 bits below and including the leading pair
  wire [55:0] window = norm[65:10] >> {pair, 1'b0};

  reg        mantissa_low;
  reg [15:0] mantissa;
  reg [5:0]  mantissa_shift;
  reg        mantissa_start;

  always @(posedge clk_core) begin
    if (norm_ready) begin
      mantissa_low <= below_floor;
      mantissa <= window[15:0];
      mantissa_shift <= {1'b0, pair} + 6'd14;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      mantissa_start <= 1'b0;
    else
      mantissa_start <= norm_ready;
  end

  // Run the inverse square root
  wire        root_done;
  wire [14:0] root_factor;

  inverse_sqrt u_inverse_sqrt (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .start      (mantissa_start),
    .mantissa   (mantissa),
    .done       (root_done),
    .factor     (root_factor)
  );

  // Hold the results until the next sweep
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      norm_done <= 1'b0;
      norm_low <= 1'b0;
      norm_factor <= 16'd0;
      norm_shift <= 6'd0;
    end else begin
      norm_done <= root_done;
      if (root_done) begin
        norm_low <= mantissa_low;
        norm_factor <= {1'b0, root_factor};
        norm_shift <= mantissa_shift;
      end
    end
  end

endmodule
