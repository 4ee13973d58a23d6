// Result FIFO
module result_fifo (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        test_mode,
  input  wire        write_valid,
  input  wire [63:0] write_data,
  output reg  [4:0]  level,
  output reg         res_valid,
  output reg  [63:0] res_data,
  input  wire        res_ready
);

  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;

  wire        push;
  wire        pop;
  wire        refill;
  wire        stored_empty;
  wire        bypass;
  wire        store;
  wire        take;
  wire [63:0] head;
  wire        output_clk;
  wire [63:0] stored_word [0:14];

  genvar k;

  // Decode the transfers
  // The output register is the sixteenth entry, so the array holds fifteen.
  assign push = write_valid & (level != 5'd16);
  assign pop = res_valid & res_ready;
  assign refill = ~res_valid | res_ready;
  assign stored_empty = level == {4'd0, res_valid};
  assign bypass = push & refill & stored_empty;
  assign store = push & ~bypass;
  assign take = refill & ~stored_empty;

  // Store the entries
  generate
    for (k = 0; k < 15; k = k + 1) begin : g_entry
      reg  [63:0] word;
      wire        entry_clk;

      clock_gate u_gate (
        .clk       (clk_core),
        .enable    (store & (write_pointer == k)),
        .test_mode (test_mode),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        word <= write_data;
      end

      assign stored_word[k] = word;
    end
  endgenerate

  // Load the output register
  assign head = stored_empty ? write_data : stored_word[read_pointer];

  clock_gate u_output_gate (
    .clk       (clk_core),
    .enable    (take | bypass),
    .test_mode (test_mode),
    .gated_clk (output_clk)
  );

  always @(posedge output_clk) begin
    res_data <= head;
  end

  // Advance the pointers and the level
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      level <= 5'd0;
      res_valid <= 1'b0;
    end else begin
      if (store)
        write_pointer <= (write_pointer == 4'd14) ? 4'd0 : write_pointer + 4'd1;
      if (take)
        read_pointer <= (read_pointer == 4'd14) ? 4'd0 : read_pointer + 4'd1;
      level <= level + {4'd0, push} - {4'd0, pop};
      res_valid <= (res_valid & ~res_ready) | take | bypass;
    end
  end

endmodule
