// Top level whose result valid has no reset
module chlorite_btp (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,
  input  wire         snap_valid,
  input  wire [511:0] snap_data,
  output wire         snap_ready,
  output wire         res_valid,
  output wire [63:0]  res_data,
  input  wire         res_ready,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  reg        ready_reg;
  reg        valid_reg;
  reg [63:0] data_reg;
  reg [7:0]  count_reg;
  reg        ack_reg;

  // Take a snapshot every cycle after reset
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      ready_reg <= 1'b0;
    else
      ready_reg <= 1'b1;
  end

  // Count snapshots and emit a word every 256
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      count_reg <= 8'd0;
    else if (snap_valid && ready_reg)
      count_reg <= count_reg + 8'd1;
  end

  // Hold the word until it is taken
  // The valid flag is left out of the reset, so it stays unknown until the first word.
  always @(posedge clk_core) begin
    if (snap_valid && ready_reg && count_reg == 8'd255)
      valid_reg <= 1'b1;
    else if (res_ready && valid_reg)
      valid_reg <= 1'b0;
  end

  always @(posedge clk_core) begin
    if (snap_valid && ready_reg && count_reg == 8'd255)
      data_reg <= snap_data[63:0];
  end

  // Acknowledge every request on clk_reg
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n)
      ack_reg <= 1'b0;
    else
      ack_reg <= reg_req;
  end

  assign snap_ready = ready_reg;
  assign res_valid = valid_reg;
  assign res_data = data_reg;
  assign reg_ack = ack_reg;
  assign reg_rdata = 32'd0;
  assign scan_out = 4'd0;

endmodule
