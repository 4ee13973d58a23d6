// Scan shift testbench
`timescale 1ns/1ps

module scan_flush_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 20.0;

  // A lag counts as a chain length only if at least this many shifted bits agree
  localparam int LEAST_MATCH = 64;

  int cycles = 0;
  int expected [CHAINS];
  bit [CHAINS-1:0] shifted_in [$];
  bit [CHAINS-1:0] shifted_out [$];
  int unsigned random_state = 32'h2545_f491;

  // Shift clock, which drives every clock pin in phase
  reg clk = 1'b0;
  reg [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Hold every other input at its idle value, with resets inactive and test_mode and scan_en high
`ifdef TOP
  chlorite_btp dut (
    .clk_core   (clk),
    .rst_core_n (1'b1),
    .clk_reg    (clk),
    .rst_reg_n  (1'b1),
    .snap_valid (1'b0),
    .snap_data  ('0),
    .snap_ready (),
    .res_valid  (),
    .res_data   (),
    .res_ready  (1'b0),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   ('0),
    .reg_wdata  ('0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  cov_partition dut (
    .clk_core     (clk),
    .rst_core_n   (1'b1),
    .acc_valid    (1'b0),
    .acc_addr     ('0),
    .acc_first    (1'b0),
    .acc_last     (1'b0),
    .acc_row      ('0),
    .acc_col      ('0),
    .cfg_bank     (1'b0),
    .cfg_index    ('0),
    .swp_valid    (1'b0),
    .swp_addr     ('0),
    .swp_mode     (1'b0),
    .swp_half     (1'b0),
    .swp_exponent ('0),
    .swp_weight   ('0),
    .row_valid    (),
    .row_data     (),
    .pwr_valid    (),
    .pwr_data     (),
    .diag_valid   (),
    .diag_max     (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Smallest lag at which scan_out repeats scan_in, or -1, and how many lags fit
  function automatic int find_lag(input int chain, output int fits);
    int lag;
    int first;
    bit same;
    first = -1;
    fits = 0;
    for (lag = 1; lag <= cycles - LEAST_MATCH; lag++) begin
      same = 1'b1;
      for (int t = lag; t < cycles && same; t++)
        same = shifted_out[t][chain] == shifted_in[t - lag][chain];
      if (same) begin
        fits++;
        if (first < 0)
          first = lag;
      end
    end
    return first;
  endfunction

  initial begin
    int measured;
    int fits;
    int failures;
    bit [31:0] bits;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= LEAST_MATCH) begin
      $display("scan_flush: FAIL, +cycles must give more than %0d shift cycles", LEAST_MATCH);
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      expected[k] = 0;
      void'($value$plusargs($sformatf("expect%0d=%%d", k), expected[k]));
    end
    $display("scan_flush: shifting %0d cycles of %0.1f ns into %0d chains", cycles, PERIOD_NS, CHAINS);

    // Drive scan_in after the falling edge and sample scan_out just before the rising edge
    // A chain of L flops then gives scan_out in cycle t + L the bit taken in cycle t,
    // whether it ends in a flop or in a lockup latch open on the low phase.
    repeat (2) @(negedge clk);
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      bits = next_random();
      scan_in = bits[CHAINS-1:0];
      shifted_in.push_back(bits[CHAINS-1:0]);
      #(PERIOD_NS / 2.0 - 1.0);
      shifted_out.push_back(scan_out);
      if (t % 2000 == 1999)
        $display("scan_flush: %0d of %0d cycles shifted", t + 1, cycles);
    end

    // Compare each chain's measured length with the netlist's
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      measured = find_lag(k, fits);
      if (measured < 0)
        $display("scan_flush: chain %0d measured none, expected %0d", k, expected[k]);
      else
        $display("scan_flush: chain %0d measured %0d, expected %0d, lags that fit %0d", k, measured, expected[k], fits);
      if (measured != expected[k] || fits != 1)
        failures++;
    end
    if (failures == 0)
      $display("scan_flush: simulation PASS");
    else
      $display("scan_flush: simulation FAIL, %0d chains", failures);
    $finish;
  end

endmodule
