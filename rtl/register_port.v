// Register port
module register_port (
  input  wire        clk_reg,
  input  wire        rst_reg_n,
  input  wire        test_mode,
  input  wire        reg_req,
  input  wire        reg_write,
  input  wire [7:0]  reg_addr,
  input  wire [31:0] reg_wdata,
  output reg         reg_ack,
  output reg  [31:0] reg_rdata,
  output reg         req_level,
  output reg         hold_write,
  output reg  [7:0]  hold_addr,
  output reg  [31:0] hold_wdata,
  input  wire        ack_level,
  input  wire [31:0] read_hold,
  input  wire        core_reset_flag
);

  reg        idle;
  reg [1:0]  settle_count;

  wire       ack_seen;
  wire       core_in_reset;
  wire       issue;
  wire       waiting;
  wire       acknowledge;
  wire       abandon;
  wire       finish;
  wire       lower;
  wire       settled;
  wire       hold_clk;
  wire       read_clk;

  // Synchronize the core side
  sync_2ff u_ack_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (ack_level),
    .q     (ack_seen)
  );

  sync_2ff u_core_reset_sync (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .d     (core_reset_flag),
    .q     (core_in_reset)
  );

  // Decode the handshake steps
  assign issue = idle & reg_req & ~ack_seen & ~core_in_reset;
  assign waiting = req_level & ~reg_ack;
  assign acknowledge = waiting & ack_seen;
  assign abandon = waiting & ~ack_seen & core_in_reset;
  assign finish = reg_ack & ~reg_req;
  assign lower = abandon | finish;

  // A request can fall without a handshake, after a port reset or when the core
  // resets. The core may still act on it for three of its own cycles, and its
  // acknowledge takes two more edges to arrive, so the crossing counts as idle
  // only three cycles after every fall.
  assign settled = ~req_level & (settle_count == 2'd0) & ~ack_seen;

  // Step the handshake
  always @(posedge clk_reg or negedge rst_reg_n) begin
    if (!rst_reg_n) begin
      req_level <= 1'b0;
      reg_ack <= 1'b0;
      idle <= 1'b0;
      settle_count <= 2'd3;
    end else begin
      if (issue)
        req_level <= 1'b1;
      else if (lower)
        req_level <= 1'b0;

      if (acknowledge)
        reg_ack <= 1'b1;
      else if (finish)
        reg_ack <= 1'b0;

      idle <= settled & ~issue;

      if (lower)
        settle_count <= 2'd3;
      else if (settle_count != 2'd0)
        settle_count <= settle_count - 2'd1;
    end
  end

  // Capture the request for the core
  // These flops have no reset, so a port reset can never change what the core
  // is using. They load only when a request is issued.
  clock_gate u_hold_gate (
    .clk       (clk_reg),
    .enable    (issue),
    .test_mode (test_mode),
    .gated_clk (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_write <= reg_write;
    hold_addr <= reg_addr;
    hold_wdata <= reg_wdata;
  end

  // Take the read data with the acknowledge
  // The gate also opens during reset, so that the reset reaches reg_rdata
  // with a clock edge in simulation from any start state.
  clock_gate u_read_gate (
    .clk       (clk_reg),
    .enable    (acknowledge | ~rst_reg_n),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk or negedge rst_reg_n) begin
    if (!rst_reg_n)
      reg_rdata <= 32'd0;
    else
      reg_rdata <= read_hold;
  end

endmodule
