// Reset synchronizer
module reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire test_mode,
  output wire rst_out_n
);

  reg stage1_reg;
  reg stage2_reg;

  // Assert at once, release on the second edge
  always @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= 1'b1;
      stage2_reg <= stage1_reg;
    end
  end

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : stage2_reg;

endmodule
