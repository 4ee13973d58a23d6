// Radix-4 Booth partial products
module booth_products #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 16,
  parameter WIDTH = 32,
  parameter NEGATE = 0
) (
  input  wire [A_WIDTH-1:0]             a,
  input  wire [B_WIDTH-1:0]             b,
  output wire [WIDTH*(B_WIDTH/2+1)-1:0] rows
);

  localparam DIGITS = B_WIDTH / 2;

  // Offset that every row carries in place of its sign extension
  function [WIDTH-1:0] bias;
    input integer unused;
    integer digit;
    begin
      bias = 0;
      for (digit = 0; digit < DIGITS; digit = digit + 1)
        bias = bias - ({{(WIDTH-1){1'b0}}, 1'b1} << (A_WIDTH + 2 * digit));
    end
  endfunction

  wire [B_WIDTH:0] b_padded = {b, 1'b0};
  wire [A_WIDTH:0] single = {a[A_WIDTH-1], a};
  wire [A_WIDTH:0] double = {a, 1'b0};
  wire [DIGITS-1:0] negative;

  // Recode each digit and select 0, a or 2a, inverted when negative, so NEGATE
  // gives -a b by flipping every digit's sign
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : recode
      wire [2:0] triple = b_padded[2*digit +: 3];
      wire one = triple[1] ^ triple[0];
      wire two = (triple == 3'b100) | (triple == 3'b011);
      wire [A_WIDTH:0] magnitude = ({(A_WIDTH+1){one}} & single) | ({(A_WIDTH+1){two}} & double);
      wire flip = triple[2] ^ (NEGATE != 0);
      wire [A_WIDTH:0] term = magnitude ^ {(A_WIDTH+1){flip}};
      wire [WIDTH-1:0] offset_term = {{(WIDTH-A_WIDTH-1){1'b0}}, ~term[A_WIDTH], term[A_WIDTH-1:0]};
      assign negative[digit] = flip;
      if (digit == 0) begin : first
        assign rows[WIDTH-1:0] = offset_term;
      end else begin : later
        wire [WIDTH-1:0] carry_bit = {{(WIDTH-1){1'b0}}, negative[digit-1]} << (2 * digit - 2);
        assign rows[WIDTH*digit +: WIDTH] = (offset_term << (2 * digit)) | carry_bit;
      end
    end
  endgenerate

  // Last row holds the bias and the last digit's +1, which lies below the bias bits
  // as long as B_WIDTH is at most A_WIDTH + 1
  assign rows[WIDTH*DIGITS +: WIDTH] = bias(0) | ({{(WIDTH-1){1'b0}}, negative[DIGITS-1]} << (2 * DIGITS - 2));

endmodule
