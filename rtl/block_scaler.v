// Block scaler
module block_scaler (
  input  wire        clk,
  input  wire [31:0] component,
  input  wire [4:0]  exponent,
  output reg  [11:0] scaled
);

  // Shift with one extra bit, since (c + 2^(e-1)) >> e is (c >> e) plus bit e-1 of c
  wire signed [32:0] shifted = $signed({component, 1'b0}) >>> exponent;
  wire [31:0] truncated = shifted[32:1];
  wire round = shifted[0];

  // Saturate to 12 bits
  wire in_range = (&truncated[31:11]) | ~(|truncated[31:11]);
  wire at_top = truncated[11:0] == 12'h7ff;

  always @(posedge clk) begin
    if (!in_range)
      scaled <= truncated[31] ? 12'h800 : 12'h7ff;
    else if (at_top)
      scaled <= 12'h7ff;
    else
      scaled <= truncated[11:0] + {11'd0, round};
  end

endmodule
