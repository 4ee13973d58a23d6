// Accumulation lane
module accumulation_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        acc_valid,
  input  wire [7:0]  acc_addr,
  input  wire        acc_first,
  input  wire        acc_last,
  input  wire [15:0] acc_row,
  input  wire [15:0] acc_col,
  input  wire        cfg_bank,
  output wire        read_request,
  output reg         read_half,
  output reg  [7:0]  read_address,
  input  wire [31:0] stored_i0,
  input  wire [31:0] stored_q0,
  input  wire [31:0] stored_i1,
  input  wire [31:0] stored_q1,
  output reg         write_valid,
  output reg         write_half,
  output reg         write_last,
  output reg  [7:0]  write_address,
  output reg  [31:0] write_data_i,
  output reg  [31:0] write_data_q
);

  reg        read_valid;
  reg        read_first;
  reg        read_last;
  reg [15:0] row_sample;
  reg [15:0] column_sample;

  reg        multiply_valid;
  reg        multiply_first;
  reg        multiply_last;
  reg        multiply_half;
  reg [7:0]  multiply_address;

  wire [16:0] partial_sum_i;
  wire [16:0] partial_carry_i;
  wire [16:0] partial_sum_q;
  wire [16:0] partial_carry_q;
  reg  [16:0] sum_vector_i;
  reg  [16:0] carry_vector_i;
  reg  [16:0] sum_vector_q;
  reg  [16:0] carry_vector_q;

  reg        add_valid;
  reg        add_first;
  reg        add_last;
  reg        add_half;
  reg [7:0]  add_address;
  reg [16:0] increment_i;
  reg [16:0] increment_q;

  wire [7:0] row_i = row_sample[7:0];
  wire [7:0] row_q = row_sample[15:8];
  wire [7:0] column_i = column_sample[7:0];
  wire [7:0] column_q = column_sample[15:8];

  wire [31:0] stored_i;
  wire [31:0] stored_q;
  wire [31:0] increment_wide_i = {{15{increment_i[16]}}, increment_i};
  wire [31:0] increment_wide_q = {{15{increment_q[16]}}, increment_q};

  // Register the entry
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
      read_half <= 1'b0;
      read_address <= 8'd0;
    end else begin
      read_valid <= acc_valid;
      read_first <= acc_first;
      read_last <= acc_last;
      read_half <= cfg_bank;
      read_address <= acc_addr;
    end
  end

  always @(posedge clk) begin
    row_sample <= acc_row;
    column_sample <= acc_col;
  end

  // The first snapshot of a dwell overwrites, so it skips the read
  assign read_request = read_valid & ~read_first;

  // Form x(i) conj(x(j)) in carry-save form
  product_pair #(
    .WIDTH_A  (8),
    .WIDTH_B  (8),
    .WIDTH    (17),
    .SUBTRACT (0)
  ) u_product_i (
    .multiplicand_1 (row_i),
    .multiplier_1   (column_i),
    .multiplicand_2 (row_q),
    .multiplier_2   (column_q),
    .sum            (partial_sum_i),
    .carry          (partial_carry_i)
  );

  product_pair #(
    .WIDTH_A  (8),
    .WIDTH_B  (8),
    .WIDTH    (17),
    .SUBTRACT (1)
  ) u_product_q (
    .multiplicand_1 (row_q),
    .multiplier_1   (column_i),
    .multiplicand_2 (row_i),
    .multiplier_2   (column_q),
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
    increment_i <= sum_vector_i + carry_vector_i;
    increment_q <= sum_vector_q + carry_vector_q;
  end

  // Carry the entry along with the RAM read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_first <= 1'b0;
      multiply_last <= 1'b0;
      multiply_half <= 1'b0;
      multiply_address <= 8'd0;
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_last <= 1'b0;
      add_half <= 1'b0;
      add_address <= 8'd0;
    end else begin
      multiply_valid <= read_valid;
      multiply_first <= read_first;
      multiply_last <= read_last;
      multiply_half <= read_half;
      multiply_address <= read_address;
      add_valid <= multiply_valid;
      add_first <= multiply_first;
      add_last <= multiply_last;
      add_half <= multiply_half;
      add_address <= multiply_address;
    end
  end

  // Add the product to the stored entry
  assign stored_i = add_half ? stored_i1 : stored_i0;
  assign stored_q = add_half ? stored_q1 : stored_q0;

  always @(posedge clk) begin
    write_data_i <= add_first ? increment_wide_i : stored_i + increment_wide_i;
    write_data_q <= add_first ? increment_wide_q : stored_q + increment_wide_q;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_half <= 1'b0;
      write_last <= 1'b0;
      write_address <= 8'd0;
    end else begin
      write_valid <= add_valid;
      write_half <= add_half;
      write_last <= add_last;
      write_address <= add_address;
    end
  end

endmodule
