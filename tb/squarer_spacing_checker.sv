// Normalize unit product spacing checker
`timescale 1ns/1ps

module squarer_spacing_checker (
  input wire clk_core,
  input wire rst_core_n,
  input wire prod_valid,
  input wire prod_first,
  input wire prod_last
);

  // The squarer takes the in-phase part of a product in the cycle after it arrives and the
  // quadrature part in the cycle after that, so a product one cycle behind another overwrites
  // it before its quadrature part is squared.
  localparam int MINIMUM_SPACING = 2;

  // The norm is taken five cycles after a sweep's last product and restarted two cycles after
  // the next sweep's first, so the first product must come at least three cycles after the last.
  localparam int MINIMUM_SWEEP_SPACING = 3;

  bit failed = 1'b0;
  longint cycles = 0;
  longint products = 0;
  longint at_minimum = 0;
  longint shortest = 0;
  longint sweeps = 0;
  longint shortest_sweep = 0;

  // Cycles since the last product out of reset
  bit after_product = 1'b0;
  longint since_product = 0;

  // Cycles since the last product of a sweep
  bit after_sweep = 1'b0;
  longint since_sweep = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      after_product = 1'b0;
      after_sweep = 1'b0;
    end else begin
      cycles++;
      since_product++;
      since_sweep++;
      if (prod_valid) begin
        products++;
        if (prod_first)
          sweeps++;

        // Check the spacing from the previous product
        if (after_product && since_product < MINIMUM_SPACING)
          fail($sformatf("normalize unit: products %0d cycle apart at cycle %0d (products %0d and %0d), the squarer needs at least %0d",
               since_product, cycles, products - 2, products - 1, MINIMUM_SPACING));

        // Check the spacing from the previous sweep
        if (prod_first && after_sweep && since_sweep < MINIMUM_SWEEP_SPACING)
          fail($sformatf("normalize unit: a sweep's first product %0d cycles after the previous sweep's last at cycle %0d (product %0d), the norm needs at least %0d",
               since_sweep, cycles, products - 1, MINIMUM_SWEEP_SPACING));

        // Record the spacing seen
        if (prod_first && after_sweep && (shortest_sweep == 0 || since_sweep < shortest_sweep))
          shortest_sweep = since_sweep;
        if (after_product && (shortest == 0 || since_product < shortest))
          shortest = since_product;
        if (after_product && since_product == MINIMUM_SPACING)
          at_minimum++;
        after_product = 1'b1;
        since_product = 0;
        if (prod_last) begin
          after_sweep = 1'b1;
          since_sweep = 0;
        end
      end
    end
  end

  // Report what was watched
  function automatic string shown(input longint spacing);
    return spacing == 0 ? "none" : $sformatf("%0d cycles", spacing);
  endfunction

  final
    $display("squarer spacing: %0d cycles watched, %0d products in %0d sweeps, shortest spacing %s, %0d pairs at the minimum of %0d, shortest between sweeps %s",
             cycles, products, sweeps, shown(shortest), at_minimum, MINIMUM_SPACING, shown(shortest_sweep));

endmodule
