// Four-state check of the control outputs after reset
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_HALF_NS = 3.705;
  localparam real REGISTER_HALF_NS = 10.0;
  localparam real REGISTER_PHASE_NS = 3.3;
  localparam real SHIFT_HALF_NS = 10.0;
  localparam integer REPORT_LIMIT = 12;
  localparam integer ACK_TIMEOUT = 64;

  // Run lengths, in cycles of the clock that each phase runs on
  integer run_cycles = 3000;
  integer after_reset_cycles = 400;
  integer flush_cycles = 1024;
  integer shift_cycles = 300;
  integer seed = 1;

  integer checks = 0;
  integer unknowns = 0;
  integer failures = 0;
  reg checking = 1'b0;
  reg [63:0] signature = 64'd0;

  // Clocks, switched to one shift clock in phase for scan shift
  reg core_clock = 1'b0;
  reg register_clock = 1'b0;
  reg shift_clock = 1'b0;
  reg shift_clocks = 1'b0;
  wire clk_core = shift_clocks ? shift_clock : core_clock;
  wire clk_reg = shift_clocks ? shift_clock : register_clock;

  always #(CORE_HALF_NS) core_clock = ~core_clock;

  always #(SHIFT_HALF_NS) shift_clock = ~shift_clock;

  initial begin
    #(REGISTER_PHASE_NS);
    forever #(REGISTER_HALF_NS) register_clock = ~register_clock;
  end

  // Inputs, every one defined from time 0
  reg rst_core_n = 1'b0;
  reg scan_en = 1'b0;
  reg test_mode = 1'b0;
  reg [3:0] scan_in = 4'd0;
  wire [3:0] scan_out;

  // Report an output bit or word that is x or z
  task check;
    input [8*16-1:0] name;
    input [63:0] value;
    begin
      checks = checks + 1;
      if (^value === 1'bx) begin
        unknowns = unknowns + 1;
        if (unknowns <= REPORT_LIMIT)
          $display("four_state: %0s unknown at %0.3f ns", name, $realtime);
      end
    end
  endtask

  // Fold a result into a signature, which compares runs on the RTL and on a netlist
  task fold;
    input [63:0] value;
    begin
      signature = {signature[62:0], signature[63] ^ signature[62] ^ signature[60] ^ signature[59]} ^ value;
    end
  endtask

  // Scan shift with a defined pattern, then check every output
  task shift_phase;
    integer cycle;
    begin
      checking = 1'b0;
      wait (!core_clock && !register_clock && !shift_clock);
      shift_clocks = 1'b1;
      @(negedge shift_clock);
      test_mode = 1'b1;
      scan_en = 1'b1;
      $display("four_state: scan shift for %0d cycles, checked over the last %0d", flush_cycles + shift_cycles, shift_cycles);
      for (cycle = 0; cycle < flush_cycles + shift_cycles; cycle = cycle + 1) begin
        @(negedge shift_clock);
        scan_in = $random(seed);
        checking = cycle >= flush_cycles;
      end
      checking = 1'b0;
    end
  endtask

  // Print the verdict
  task finish;
    begin
      $display("four_state: %0d checks, %0d unknown, %0d other failures", checks, unknowns, failures);
      if (checks > 0 && unknowns == 0 && failures == 0)
        $display("four_state: PASS");
      else
        $display("four_state: FAIL");
      $finish;
    end
  endtask

`ifdef PARTITION
  // Partition ports
  reg acc_valid = 1'b0;
  reg [7:0] acc_addr = 8'd0;
  reg acc_first = 1'b0;
  reg acc_last = 1'b0;
  reg [15:0] acc_row = 16'd0;
  reg [15:0] acc_col = 16'd0;
  reg cfg_bank = 1'b0;
  reg swp_valid = 1'b0;
  reg [7:0] swp_addr = 8'd0;
  reg swp_mode = 1'b0;
  reg swp_half = 1'b0;
  reg [4:0] swp_exponent = 5'd0;
  reg [71:0] swp_weight = 72'd0;
  wire row_valid;
  wire [59:0] row_data;
  wire pwr_valid;
  wire [47:0] pwr_data;
  wire diag_valid;
  wire [23:0] diag_max;
  integer rows = 0;
  integer powers = 0;
  integer diagonals = 0;

  cov_partition dut (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .acc_valid    (acc_valid),
    .acc_addr     (acc_addr),
    .acc_first    (acc_first),
    .acc_last     (acc_last),
    .acc_row      (acc_row),
    .acc_col      (acc_col),
    .cfg_bank     (cfg_bank),
    .cfg_index    (2'd1),
    .swp_valid    (swp_valid),
    .swp_addr     (swp_addr),
    .swp_mode     (swp_mode),
    .swp_half     (swp_half),
    .swp_exponent (swp_exponent),
    .swp_weight   (swp_weight),
    .row_valid    (row_valid),
    .row_data     (row_data),
    .pwr_valid    (pwr_valid),
    .pwr_data     (pwr_data),
    .diag_valid   (diag_valid),
    .diag_max     (diag_max),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Check the outputs in the middle of each cycle, data while its valid is high
  always @(negedge clk_core)
    if (checking) begin
      check("row_valid", row_valid);
      check("pwr_valid", pwr_valid);
      check("diag_valid", diag_valid);
      if (row_valid === 1'b1) begin
        check("row_data", row_data);
        fold(row_data);
        rows = rows + 1;
      end
      if (pwr_valid === 1'b1) begin
        check("pwr_data", pwr_data);
        fold(pwr_data);
        powers = powers + 1;
      end
      if (diag_valid === 1'b1) begin
        check("diag_max", diag_max);
        fold(diag_max);
        diagonals = diagonals + 1;
      end
      if (shift_clocks)
        check("scan_out", scan_out);
    end

  // Stream one snapshot's 256 entries into the active half
  task accumulate;
    input first;
    input last;
    integer entry;
    begin
      for (entry = 0; entry < 256; entry = entry + 1) begin
        @(negedge clk_core);
        acc_valid = 1'b1;
        acc_addr = entry;
        acc_first = first;
        acc_last = last;
        acc_row = $random(seed);
        acc_col = $random(seed);
      end
      @(negedge clk_core);
      acc_valid = 1'b0;
    end
  endtask

  // Read all 256 entries of the frozen half with changing weights
  task sweep;
    input mode;
    integer entry;
    begin
      for (entry = 0; entry < 256; entry = entry + 1) begin
        @(negedge clk_core);
        swp_valid = 1'b1;
        swp_addr = entry;
        swp_mode = mode;
        swp_half = 1'b0;
        swp_exponent = 5'd6;
        swp_weight = {$random(seed), $random(seed), $random(seed)};
      end
      @(negedge clk_core);
      swp_valid = 1'b0;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("flush=%d", flush_cycles));
    $display("four_state: cov_partition with every input defined and the reset asserted");
    repeat (8) @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("four_state: reset released at %0.3f ns, checking the outputs from here", $realtime);

    // Accumulate two snapshots into half 0, swap, and read it in a grid and a tracking sweep
    accumulate(1'b1, 1'b0);
    accumulate(1'b0, 1'b1);
    repeat (16) @(negedge clk_core);
    cfg_bank = 1'b1;
    sweep(1'b0);
    repeat (64) @(negedge clk_core);
    sweep(1'b1);
    repeat (64) @(negedge clk_core);

    // Reset in the middle of a sweep
    fork
      sweep(1'b0);
      begin
        repeat (100) @(negedge clk_core);
        rst_core_n = 1'b0;
        repeat (4) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    repeat (after_reset_cycles) @(negedge clk_core);
    $display("four_state: %0d row products, %0d partial powers, %0d diagonal words, signature %h", rows, powers, diagonals, signature);

    shift_phase;
    finish;
  end
`else
  // Top-level ports
  reg rst_reg_n = 1'b0;
  reg snap_valid = 1'b0;
  reg [511:0] snap_data = 512'd0;
  wire snap_ready;
  wire res_valid;
  wire [63:0] res_data;
  reg res_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  reg feeding = 1'b0;
  reg transfer = 1'b0;
  reg [31:0] read_value;
  integer snapshots = 0;
  integer words = 0;
  integer accesses = 0;
  integer index;

  chlorite_btp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .snap_valid (snap_valid),
    .snap_data  (snap_data),
    .snap_ready (snap_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Check the outputs in the middle of each cycle of their clock, data while its valid is high
  always @(negedge clk_core)
    if (checking) begin
      check("snap_ready", snap_ready);
      check("res_valid", res_valid);
      if (res_valid === 1'b1)
        check("res_data", res_data);
      if (shift_clocks)
        check("scan_out", scan_out);
    end

  always @(negedge clk_reg)
    if (checking) begin
      check("reg_ack", reg_ack);
      if (reg_ack === 1'b1)
        check("reg_rdata", reg_rdata);
    end

  // Feed snapshots with snap_valid held high, and take result words at random
  // Outputs are sampled mid-cycle, so a transfer seen here happens at the next rising edge.
  always @(negedge clk_core) begin
    if (transfer) begin
      for (index = 0; index < 16; index = index + 1)
        snap_data[32*index +: 32] = $random(seed);
      snapshots = snapshots + 1;
    end
    snap_valid = feeding;
    transfer = feeding && snap_ready === 1'b1;
    res_ready = feeding && $random(seed) % 4 != 0;
    if (res_valid === 1'b1 && res_ready) begin
      fold(res_data);
      words = words + 1;
    end
  end

  // One four-phase register access
  task register_access;
    input write;
    input [7:0] address;
    input [31:0] data;
    integer waited;
    begin
      @(negedge clk_reg);
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      reg_req = 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1) begin
        failures = failures + 1;
        $display("four_state: no reg_ack for index %h within %0d clk_reg cycles", address, ACK_TIMEOUT);
      end
      read_value = reg_rdata;
      reg_req = 1'b0;
      waited = 0;
      while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
        @(negedge clk_reg);
        waited = waited + 1;
      end
      accesses = accesses + 1;
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("flush=%d", flush_cycles));
    $display("four_state: chlorite_btp with every input defined and both resets asserted");
    repeat (8) @(negedge clk_core);
    @(negedge clk_reg);
    rst_reg_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released at %0.3f ns, checking the outputs from here", $realtime);

    // Shorten the dwell to two snapshots, read BEAMS, then run snapshots and results
    register_access(1'b1, 8'h01, 32'd2);
    register_access(1'b0, 8'h05, 32'd0);
    $display("four_state: BEAMS reads %0d", read_value);
    feeding = 1'b1;
    repeat (run_cycles) @(negedge clk_core);

    // Reset the core alone in mid-traffic, then access a register
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    register_access(1'b0, 8'h06, 32'd0);
    repeat (after_reset_cycles) @(negedge clk_core);

    // Reset the register port alone, then access a register
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (3) @(negedge clk_reg);
    rst_reg_n = 1'b1;
    register_access(1'b1, 8'h03, 32'd17);
    register_access(1'b0, 8'h03, 32'd0);
    repeat (after_reset_cycles) @(negedge clk_core);
    feeding = 1'b0;
    @(negedge clk_core);
    $display("four_state: %0d snapshots taken, %0d result words, %0d register accesses, signature %h", snapshots, words, accesses, signature);

    shift_phase;
    finish;
  end
`endif

endmodule
