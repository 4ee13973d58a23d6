// Normalize unit testbench
`timescale 1ns/1ps

module normalize_unit_tb;

  localparam int PRODUCT_SIZE = 256;
  localparam int WATCHDOG_CYCLES = 5000;
  localparam real CORE_PERIOD_NS = 7.41;

  string case_folder = "";
  int spacing_floor = 0;
  bit failed = 1'b0;
  longint core_cycle = 0;

  reg clk_core = 1'b0;
  reg rst_core_n = 1'b1;
  reg prod_valid = 1'b0;
  reg [59:0] prod_data = 60'd0;
  reg prod_first = 1'b0;
  reg prod_last = 1'b0;
  wire norm_done;
  wire norm_low;
  wire [15:0] norm_factor;
  wire [5:0] norm_shift;

  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;

  normalize_unit dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .prod_valid  (prod_valid),
    .prod_data   (prod_data),
    .prod_first  (prod_first),
    .prod_last   (prod_last),
    .norm_floor  (32'd1),
    .norm_done   (norm_done),
    .norm_low    (norm_low),
    .norm_factor (norm_factor),
    .norm_shift  (norm_shift)
  );

  squarer_spacing_checker u_spacing_checker (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .prod_valid (prod_valid),
    .prod_first (prod_first),
    .prod_last  (prod_last)
  );

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  // Count cycles and results
  int results_seen = 0;

  always @(posedge clk_core) begin
    core_cycle++;
    if (core_cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
    if (rst_core_n && norm_done)
      results_seen++;
  end

  // Case files: entry 0 holds the count, each product is {spacing[7:0], 2'b0, first, last, product[59:0]}
  // and each result {low, factor[15:0], shift[5:0]}
  reg [71:0] product_entries [0:PRODUCT_SIZE-1];
  reg [23:0] result_entries [0:PRODUCT_SIZE-1];
  int product_count = 0;
  int result_count = 0;

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endfunction

  task automatic load_case();
    require_file({case_folder, "/products.hex"});
    require_file({case_folder, "/results.hex"});
    $readmemh({case_folder, "/products.hex"}, product_entries);
    $readmemh({case_folder, "/results.hex"}, result_entries);
    product_count = int'(product_entries[0]);
    result_count = int'(result_entries[0]);
    if (product_count < 1 || product_count >= PRODUCT_SIZE)
      fail($sformatf("%s/products.hex holds %0d products", case_folder, product_count));
    if (result_count < 1 || result_count >= PRODUCT_SIZE)
      fail($sformatf("%s/results.hex holds %0d results", case_folder, result_count));
    $display("case %s: %0d products, %0d results", case_folder, product_count, result_count);
  endtask

  // Drive the products at the falling edge, each its spacing in cycles after the one before
  task automatic feed_products();
    int spacing;
    for (int entry = 1; entry <= product_count; entry++) begin
      spacing = int'(product_entries[entry][71:64]);
      if (spacing < spacing_floor)
        spacing = spacing_floor;
      if (spacing < 1)
        fail($sformatf("product %0d has spacing %0d, at least 1 is needed", entry - 1, spacing));
      repeat (spacing - 1) @(negedge clk_core);
      prod_valid = 1'b1;
      prod_first = product_entries[entry][61];
      prod_last = product_entries[entry][60];
      prod_data = product_entries[entry][59:0];
      @(negedge clk_core);
      prod_valid = 1'b0;
      prod_first = 1'b0;
      prod_last = 1'b0;
      prod_data = 60'd0;
    end
    $display("%0d products fed by cycle %0d", product_count, core_cycle);
  endtask

  // Compare each sweep's result with the reference model's
  task automatic check_results();
    reg [23:0] expected;
    for (int result = 1; result <= result_count; result++) begin
      @(posedge clk_core iff norm_done);
      expected = result_entries[result];
      if ({norm_low, norm_factor, norm_shift} !== expected)
        fail($sformatf("sweep %0d: low %0d, factor %0d, shift %0d, expected low %0d, factor %0d, shift %0d", result - 1,
                       norm_low, norm_factor, norm_shift, expected[23], expected[21:6], expected[5:0]));
      else
        $display("sweep %0d: low %0d, factor %0d, shift %0d at cycle %0d, as expected", result - 1,
                 norm_low, norm_factor, norm_shift, core_cycle);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_folder))
      fail("no +case=FOLDER given");
    void'($value$plusargs("spacing_floor=%d", spacing_floor));
    $display("normalize unit bench, spacing floor %0d", spacing_floor);
    load_case();

    // Reset for four cycles, released between edges
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;

    fork
      feed_products();
      check_results();
    join
    repeat (40) @(posedge clk_core);
    if (results_seen != result_count)
      fail($sformatf("%0d results came out, %0d expected", results_seen, result_count));
    $display("normalize unit bench done at cycle %0d", core_cycle);
    if (!failed && !u_spacing_checker.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
