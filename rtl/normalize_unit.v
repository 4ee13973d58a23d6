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

  // Register the product as ones' complement magnitudes and signs, zero when idle. The
  // squarer takes its in-phase part in the next cycle and its quadrature part in the
  // cycle after, so products must arrive at least two cycles apart.
  reg        in_phase_turn;
  reg        quadrature_turn;
  reg        input_first;
  reg        last_product;
  reg        input_last;
  reg [59:0] input_data;

  wire [29:0] product_i = prod_data[29:0];
  wire [29:0] product_q = prod_data[59:30];

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      in_phase_turn <= 1'b0;
      quadrature_turn <= 1'b0;
      input_first <= 1'b0;
      last_product <= 1'b0;
      input_last <= 1'b0;
    end else begin
      in_phase_turn <= prod_valid;
      quadrature_turn <= in_phase_turn;
      input_first <= prod_valid & prod_first;
      last_product <= prod_valid & prod_last;
      input_last <= last_product;
    end
  end

  always @(posedge clk_core) begin
    if (prod_valid)
      input_data <= {product_q[29], product_q[28:0] ^ {29{product_q[29]}}, product_i[29], product_i[28:0] ^ {29{product_i[29]}}};
    else if (!in_phase_turn)
      input_data <= 60'd0;
  end

  // Square one part of the product
  wire [119:0] square;

  complex_squarer u_squarer (
    .magnitude (input_data),
    .part      (quadrature_turn),
    .square    (square)
  );

  reg        square_first;
  reg        square_last;
  reg [59:0] square_sum;
  reg [59:0] square_carry;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      square_first <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_first <= input_first;
      square_last <= input_last;
    end
  end

  always @(posedge clk_core) begin
    square_sum <= square[59:0];
    square_carry <= square[119:60];
  end

  // Add the square into the norm, restarting at the first product. The upper half
  // takes the lower half's carries one cycle late to keep each add at 33 bits, so
  // a sweep's first product must follow the previous sweep's last by two cycles.
  reg [32:0] norm_low_half;
  reg [32:0] norm_high_half;
  reg [1:0]  pending_carry;
  reg [1:0]  ready_pipe;

  wire [32:0] low_previous = square_first ? 33'd0 : norm_low_half;
  wire [32:0] low_sum_in = square_sum[32:0];
  wire [32:0] low_carry_in = square_carry[32:0];
  wire [32:0] low_partial = low_previous ^ low_sum_in ^ low_carry_in;
  wire [32:0] low_majority = (low_previous & low_sum_in) | (low_previous & low_carry_in) | (low_sum_in & low_carry_in);
  wire [33:0] low_total;

  prefix_adder #(
    .WIDTH (34)
  ) u_low_adder (
    .a        ({1'b0, low_partial}),
    .b        ({1'b0, low_majority[31:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (low_total)
  );

  wire [32:0] high_previous = square_first ? 33'd0 : norm_high_half;
  wire [32:0] high_sum_in = {6'd0, square_sum[59:33]};
  wire [32:0] high_carry_in = {6'd0, square_carry[59:33]};
  wire [32:0] high_partial = high_previous ^ high_sum_in ^ high_carry_in;
  wire [32:0] high_majority = (high_previous & high_sum_in) | (high_previous & high_carry_in) | (high_sum_in & high_carry_in);
  wire [32:0] high_total;

  prefix_adder #(
    .WIDTH (33)
  ) u_high_adder (
    .a        (high_partial),
    .b        ({high_majority[31:0], pending_carry[1]}),
    .carry_in (pending_carry[0]),
    .sum      (high_total)
  );

  always @(posedge clk_core) begin
    norm_low_half <= low_total[32:0];
    norm_high_half <= high_total;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      pending_carry <= 2'd0;
      ready_pipe <= 2'd0;
    end else begin
      pending_carry <= {low_majority[32], low_total[33]};
      ready_pipe <= {ready_pipe[0], square_last};
    end
  end

  wire [65:0] norm = {norm_high_half, norm_low_half};
  wire        norm_ready = ready_pipe[1];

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

  // Take M = N >> (2t + 16), the 16 bits from the highest nonzero pair down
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
