// Result port monitor
`timescale 1ns/1ps

module result_monitor (
  input wire        clk_core,
  input wire        rst_core_n,
  input wire        res_valid,
  input wire [63:0] res_data,
  input wire        res_ready
);

  // Modes
  localparam int FORBID = 0;
  localparam int CHECK = 1;
  localparam int COLLECT = 2;

  localparam int EXPECT_SIZE = 4096;
  localparam int STATUS_SIZE = 1024;

  int mode = FORBID;
  bit armed = 1'b0;
  bit failed = 1'b0;
  longint cycle = 0;

  // Expected words, entry 0 of each file holding the count
  reg [63:0] expect_words [0:EXPECT_SIZE-1];
  reg [63:0] status_words [0:STATUS_SIZE-1];
  int expect_count = 0;
  int status_count = 0;
  int expect_seen = 0;
  int status_seen = 0;
  longint words_seen = 0;
  longint last_word_cycle = 0;

  // Collected words and arrival cycles
  logic [63:0] collected [$];
  longint beam_arrival [0:255];
  bit beam_arrived [0:255];
  longint track_arrival [0:63];
  int track_seen = 0;
  int peak_beam = -1;

  // Stall tracking
  bit held = 1'b0;
  reg [63:0] held_data = 64'd0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic string describe(input logic [63:0] word);
    case (word[63:62])
      2'd0: return $sformatf("beam power (tag %0d, beam %0d, power %0d)",
                             word[61:56], word[55:48], $signed(word[47:0]));
      2'd1: return $sformatf("grid peak (tag %0d, beam %0d, power %0d)",
                             word[61:56], word[55:48], $signed(word[47:0]));
      2'd2: return $sformatf("track angle (tag %0d, beam %0d, sweep %0d, norm shift %0d, angle error %0d, unlisted bits %h)",
                             word[61:56], word[55:48], word[47:40], word[39:32], $signed(word[15:0]), word[31:16]);
      default: return $sformatf("status (tag %0d, beam %0d, sweep %0d, drop count %0d, tracking dropped %0d, grid dropped %0d, low norm %0d, unlisted bits %h)",
                                word[61:56], word[55:48], word[47:40], word[15:8], word[2], word[1], word[0],
                                {word[39:16], word[7:3]});
    endcase
  endfunction

  // Load a case's expected words
  function automatic void load(input string folder);
    string expect_file;
    string status_file;
    int handle;
    expect_file = {folder, "/expect.hex"};
    status_file = {folder, "/status.hex"};
    handle = $fopen(expect_file, "r");
    if (handle == 0) fail($sformatf("cannot open %s", expect_file));
    $fclose(handle);
    handle = $fopen(status_file, "r");
    if (handle == 0) fail($sformatf("cannot open %s", status_file));
    $fclose(handle);
    $readmemh(expect_file, expect_words);
    $readmemh(status_file, status_words);
    expect_count = int'(expect_words[0]);
    status_count = int'(status_words[0]);
    if (expect_count < 0 || expect_count >= EXPECT_SIZE) fail($sformatf("%s holds %0d words, more than the bench takes", expect_file, expect_count));
    if (status_count < 0 || status_count >= STATUS_SIZE) fail($sformatf("%s holds %0d words, more than the bench takes", status_file, status_count));
    restart();
  endfunction

  // Start over, as after a core reset
  function automatic void restart();
    expect_seen = 0;
    status_seen = 0;
    track_seen = 0;
    peak_beam = -1;
    collected.delete();
    for (int beam = 0; beam < 256; beam++) begin
      beam_arrived[beam] = 1'b0;
      beam_arrival[beam] = 0;
    end
  endfunction

  // Record arrivals of dwell 0 for the throughput figures
  function automatic void note(input logic [63:0] word);
    if (word[63:62] == 2'd0 && word[61:56] == 6'd0 && !beam_arrived[word[55:48]]) begin
      beam_arrived[word[55:48]] = 1'b1;
      beam_arrival[word[55:48]] = cycle;
    end
    if (word[63:62] == 2'd1)
      peak_beam = int'(word[55:48]);
    if (word[63:62] == 2'd2 && word[61:56] == 6'd0 && track_seen < 64) begin
      track_arrival[track_seen] = cycle;
      track_seen++;
    end
  endfunction

  function automatic void compare(input logic [63:0] word);
    if (word[63:62] == 2'd3) begin
      if (status_seen >= status_count)
        fail($sformatf("status word %0d arrived, but %0d are expected: received %h = %s",
                       status_seen, status_count, word, describe(word)));
      else if (word !== status_words[status_seen + 1])
        fail($sformatf("status word %0d mismatch: expected %h = %s, received %h = %s",
                       status_seen, status_words[status_seen + 1], describe(status_words[status_seen + 1]),
                       word, describe(word)));
      status_seen++;
    end else begin
      if (expect_seen >= expect_count)
        fail($sformatf("result word %0d arrived, but %0d are expected: received %h = %s",
                       expect_seen, expect_count, word, describe(word)));
      else if (word !== expect_words[expect_seen + 1])
        fail($sformatf("result word %0d mismatch: expected %h = %s, received %h = %s",
                       expect_seen, expect_words[expect_seen + 1], describe(expect_words[expect_seen + 1]),
                       word, describe(word)));
      expect_seen++;
    end
  endfunction

  function automatic void take(input logic [63:0] word);
    words_seen++;
    last_word_cycle = cycle;
    note(word);
    case (mode)
      CHECK: compare(word);
      COLLECT: collected.push_back(word);
      default: fail($sformatf("unexpected result word %h = %s", word, describe(word)));
    endcase
  endfunction

  // Check the port and take words
  always @(posedge clk_core) begin
    cycle++;
    if (!rst_core_n) begin
      held = 1'b0;
      if (armed && res_valid)
        fail("res_valid is high while the core is in reset");
    end else if (armed) begin
      if (held && !res_valid)
        fail($sformatf("res_valid fell without a transfer, word %h", held_data));
      else if (held && res_data !== held_data)
        fail($sformatf("res_data changed while stalled: %h became %h", held_data, res_data));
      if (res_valid && res_ready)
        take(res_data);
      held = res_valid && !res_ready;
      held_data = res_data;
    end
  end

  // Arm at the first core reset
  always @(negedge rst_core_n) begin
    armed = 1'b1;
    held = 1'b0;
  end

endmodule
