// Two-flop synchronizer
module sync_2ff (
  input  wire clk,
  input  wire rst_n,
  input  wire d,
  output wire q
);

  reg stage1_reg;
  reg stage2_reg;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_reg <= 1'b0;
      stage2_reg <= 1'b0;
    end else begin
      stage1_reg <= d;
      stage2_reg <= stage1_reg;
    end
  end

  assign q = stage2_reg;

endmodule
