// Snapshot buffer
module snapshot_buffer (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         test_mode,
  input  wire         snap_valid,
  input  wire [511:0] snap_data,
  output reg          snap_ready,
  output reg          stream_valid,
  output reg  [7:0]   stream_addr,
  output reg  [63:0]  stream_row,
  output reg  [15:0]  stream_col
);

  reg  [511:0] slot_0;
  reg  [511:0] slot_1;
  reg  [1:0]   full;
  reg  [1:0]   full_next;
  reg          write_slot;
  reg          read_slot;
  reg  [7:0]   address;

  wire         accept;
  wire         streaming;
  wire         done;
  wire         slot_0_clk;
  wire         slot_1_clk;
  wire [511:0] slot;
  wire [15:0]  element [0:31];

  genvar e;

  // Load the free slot
  assign accept = snap_valid & snap_ready;

  clock_gate u_slot_0_gate (
    .clk       (clk_core),
    .enable    (accept & ~write_slot),
    .test_mode (test_mode),
    .gated_clk (slot_0_clk)
  );

  clock_gate u_slot_1_gate (
    .clk       (clk_core),
    .enable    (accept & write_slot),
    .test_mode (test_mode),
    .gated_clk (slot_1_clk)
  );

  always @(posedge slot_0_clk) begin
    slot_0 <= snap_data;
  end

  always @(posedge slot_1_clk) begin
    slot_1 <= snap_data;
  end

  // Track the slots
  assign streaming = full[read_slot];
  assign done = streaming & (address == 8'd255);

  always @(*) begin
    full_next = full;
    if (done)
      full_next[read_slot] = 1'b0;
    if (accept)
      full_next[write_slot] = 1'b1;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      full <= 2'b00;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      address <= 8'd0;
      snap_ready <= 1'b0;
    end else begin
      full <= full_next;
      if (accept)
        write_slot <= ~write_slot;
      if (done)
        read_slot <= ~read_slot;
      if (streaming)
        address <= address + 8'd1;
      snap_ready <= ~(full_next[0] & full_next[1]);
    end
  end

  // Select the entry of the streaming slot
  assign slot = read_slot ? slot_1 : slot_0;

  generate
    for (e = 0; e < 32; e = e + 1) begin : g_element
      assign element[e] = slot[16*e+15:16*e];
    end
  endgenerate

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stream_valid <= 1'b0;
      stream_addr <= 8'd0;
    end else begin
      stream_valid <= streaming;
      stream_addr <= address;
    end
  end

  always @(posedge clk_core) begin
    stream_row <= {element[{2'd3, address[7:5]}],
                   element[{2'd2, address[7:5]}],
                   element[{2'd1, address[7:5]}],
                   element[{2'd0, address[7:5]}]};
    stream_col <= element[address[4:0]];
  end

endmodule
