// Weight store
module weight_store #(
  parameter BEAMS = 4
) (
  input  wire                clk_core,
  input  wire                rst_core_n,
  input  wire                read_valid,
  input  wire [7:0]          read_address,
  input  wire                read_mode,
  input  wire                read_buffer,
  input  wire                read_fast,
  input  wire                generator_write,
  input  wire                generator_buffer,
  input  wire [4:0]          generator_word,
  input  wire [24*BEAMS-1:0] generator_data,
  input  wire                vector_valid,
  input  wire [4:0]          vector_index,
  input  wire [23:0]         vector_data,
  input  wire                product_write,
  input  wire [4:0]          product_word_low,
  input  wire [59:0]         product_low,
  input  wire [4:0]          product_word_high,
  input  wire [59:0]         product_high,
  input  wire                readback_valid,
  input  wire [4:0]          readback_index,
  output reg                 readback_out_valid,
  output wire [59:0]         readback_data,
  output reg  [24*BEAMS-1:0] broadcast_weight
);

  localparam WEIGHT_BITS = 24 * BEAMS;
  localparam LOW_BITS = (WEIGHT_BITS > 64) ? 64 : WEIGHT_BITS;
  localparam HIGH_BITS = (WEIGHT_BITS > 64) ? WEIGHT_BITS - 64 : 1;

  wire [127:0] generator_word_data;

  wire grid_read;
  wire vector_read;
  wire read0_low;
  wire read0_high;
  wire read1;
  wire write0;
  wire write1;
  wire readback_low;
  wire readback_high;

  wire        enable_read0_low;
  wire        enable_write0_low;
  wire [5:0]  address0_low;
  wire [63:0] data0_low;
  wire [63:0] out0_low;
  wire [5:0]  address0_high;
  wire [63:0] out0_high;

  wire        enable_read1_low;
  wire        enable_write1_low;
  wire [5:0]  address1_low;
  wire [63:0] data1_low;
  wire [63:0] out1_low;
  wire        enable_read1_high;
  wire        enable_write1_high;
  wire [5:0]  address1_high;
  wire [63:0] data1_high;
  wire [63:0] out1_high;

  reg [LOW_BITS-1:0]  held0_low;
  reg [63:0]          held1_low;
  reg [59:0]          held1_high;

  wire take_vector;
  wire take_first;
  wire take_second;
  reg  select_mode_1;
  reg  select_buffer_1;
  reg  select_vector_1;
  reg  select_first_1;
  reg  select_second_1;
  reg  select_mode_2;
  reg  select_buffer_2;
  reg  select_vector_2;
  reg  select_first_2;
  reg  select_second_2;

  reg  [23:0] first_weight;
  reg  [23:0] second_weight;
  wire [23:0] lane0_weight;
  wire [WEIGHT_BITS-1:0] grid_word0;
  wire [WEIGHT_BITS-1:0] grid_word1;

  reg readback_valid_1;
  reg readback_select_1;
  reg readback_select_2;

  assign generator_word_data = {{(128-WEIGHT_BITS){1'b0}}, generator_data};

  // Decode the broadcast read
  assign grid_read = read_valid & ~read_mode;
  assign vector_read = read_valid & read_mode & (~read_fast | ((read_address[7:5] != 3'd0) & (read_address[4:1] != 4'd0)));
  assign read0_low = (grid_read & ~read_buffer) | vector_read;
  assign read0_high = grid_read & ~read_buffer;
  assign read1 = grid_read & read_buffer;

  // Decode the writes and the row product readback
  assign write0 = generator_write & ~generator_buffer;
  assign write1 = generator_write & generator_buffer;
  assign readback_low = readback_valid & ~readback_index[3];
  assign readback_high = readback_valid & readback_index[3];

  // Buffer 0 low macro: weights and the tracking vector
  assign enable_read0_low = read0_low;
  assign enable_write0_low = write0 | vector_valid;
  assign address0_low[5] = 1'b0;
  assign address0_low[4:0] = read0_low ? read_address[4:0] : (write0 ? generator_word : vector_index);
  assign data0_low = write0 ? generator_word_data[63:0] : {40'd0, vector_data};

  sram_1p_64x64 u_ram0_low (
    .clk          (clk_core),
    .read_enable  (enable_read0_low),
    .write_enable (enable_write0_low),
    .address      (address0_low),
    .write_data   (data0_low),
    .read_data    (out0_low)
  );

  // Buffer 0 high macro: upper weights
  assign address0_high[5] = 1'b0;
  assign address0_high[4:0] = read0_high ? read_address[4:0] : generator_word;

  sram_1p_64x64 u_ram0_high (
    .clk          (clk_core),
    .read_enable  (read0_high),
    .write_enable (write0),
    .address      (address0_high),
    .write_data   (generator_word_data[127:64]),
    .read_data    (out0_high)
  );

  // Buffer 1 low macro: weights and row products of even partitions
  assign enable_read1_low = read1 | readback_low;
  assign enable_write1_low = write1 | product_write;
  assign address1_low[5] = 1'b0;
  assign address1_low[4:0] = read1 ? read_address[4:0] : (write1 ? generator_word : (product_write ? product_word_low : readback_index));
  assign data1_low = write1 ? generator_word_data[63:0] : {4'd0, product_low};

  sram_1p_64x64 u_ram1_low (
    .clk          (clk_core),
    .read_enable  (enable_read1_low),
    .write_enable (enable_write1_low),
    .address      (address1_low),
    .write_data   (data1_low),
    .read_data    (out1_low)
  );

  // Buffer 1 high macro: upper weights and row products of odd partitions
  assign enable_read1_high = read1 | readback_high;
  assign enable_write1_high = write1 | product_write;
  assign address1_high[5] = 1'b0;
  assign address1_high[4:0] = read1 ? read_address[4:0] : (write1 ? generator_word : (product_write ? product_word_high : readback_index));
  assign data1_high = write1 ? generator_word_data[127:64] : {4'd0, product_high};

  sram_1p_64x64 u_ram1_high (
    .clk          (clk_core),
    .read_enable  (enable_read1_high),
    .write_enable (enable_write1_high),
    .address      (address1_high),
    .write_data   (data1_high),
    .read_data    (out1_high)
  );

  // Register every macro output directly, because its access time leaves under 2 ns
  always @(posedge clk_core) begin
    held0_low <= out0_low[LOW_BITS-1:0];
    held1_low <= out1_low;
    held1_high <= out1_high[59:0];
  end

  generate
    if (WEIGHT_BITS > 64) begin : g_high
      reg [HIGH_BITS-1:0] held0_high;

      always @(posedge clk_core) begin
        held0_high <= out0_high[HIGH_BITS-1:0];
      end

      assign grid_word0 = {held0_high, held0_low};
      assign grid_word1 = {held1_high[HIGH_BITS-1:0], held1_low};
    end else begin : g_low
      assign grid_word0 = held0_low;
      assign grid_word1 = held1_low[LOW_BITS-1:0];
    end
  endgenerate

  // Choose the weight source of each read
  assign take_vector = read_mode & read_fast & (read_address[7:5] == 3'd0);
  assign take_first = read_mode & read_fast & (read_address[7:5] != 3'd0) & (read_address[4:0] == 5'd0);
  assign take_second = read_mode & read_fast & (read_address[7:5] != 3'd0) & (read_address[4:0] == 5'd1);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      select_mode_1 <= 1'b0;
      select_buffer_1 <= 1'b0;
      select_vector_1 <= 1'b0;
      select_first_1 <= 1'b0;
      select_second_1 <= 1'b0;
      select_mode_2 <= 1'b0;
      select_buffer_2 <= 1'b0;
      select_vector_2 <= 1'b0;
      select_first_2 <= 1'b0;
      select_second_2 <= 1'b0;
    end else begin
      select_mode_1 <= read_mode;
      select_buffer_1 <= read_buffer;
      select_vector_1 <= take_vector;
      select_first_1 <= take_first;
      select_second_1 <= take_second;
      select_mode_2 <= select_mode_1;
      select_buffer_2 <= select_buffer_1;
      select_vector_2 <= select_vector_1;
      select_first_2 <= select_first_1;
      select_second_2 <= select_second_1;
    end
  end

  // Keep v(0) and v(1) for passes 2 to 8, because the buffer is still being written when they are due
  always @(posedge clk_core) begin
    if (vector_valid & (vector_index == 5'd0)) begin
      first_weight <= vector_data;
    end
    if (vector_valid & (vector_index == 5'd1)) begin
      second_weight <= vector_data;
    end
  end

  assign lane0_weight = select_vector_2 ? vector_data : (select_first_2 ? first_weight : (select_second_2 ? second_weight : held0_low[23:0]));

  // Load the hub weight register, lane 0 only in a sweep
  always @(posedge clk_core) begin
    if (select_mode_2) begin
      broadcast_weight <= {{(WEIGHT_BITS-24){1'b0}}, lane0_weight};
    end else if (select_buffer_2) begin
      broadcast_weight <= grid_word1;
    end else begin
      broadcast_weight <= grid_word0;
    end
  end

  // Return the row products two cycles after their read
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readback_valid_1 <= 1'b0;
      readback_out_valid <= 1'b0;
      readback_select_1 <= 1'b0;
      readback_select_2 <= 1'b0;
    end else begin
      readback_valid_1 <= readback_valid;
      readback_out_valid <= readback_valid_1;
      readback_select_1 <= readback_index[3];
      readback_select_2 <= readback_select_1;
    end
  end

  assign readback_data = readback_select_2 ? held1_high : held1_low[59:0];

endmodule
