// Prefix adder
module prefix_adder #(
  parameter WIDTH = 32
) (
  input  wire [WIDTH-1:0] a,
  input  wire [WIDTH-1:0] b,
  input  wire             carry_in,
  output wire [WIDTH-1:0] sum
);

  function integer levels_for;
    input integer width;
    integer span;
    begin
      levels_for = 0;
      for (span = 1; span < width; span = span * 2)
        levels_for = levels_for + 1;
    end
  endfunction

  localparam LEVELS = levels_for(WIDTH);

  wire [WIDTH-1:0] half_sum = a ^ b;
  wire [WIDTH*(LEVELS+1)-1:0] carry_generate;
  wire [WIDTH*(LEVELS+1)-1:0] carry_propagate;

  // Fold the carry into bit 0
  assign carry_generate[WIDTH-1:0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[WIDTH-1:0] = half_sum;

  // Combine spans of 2^level bits
  genvar level, bit_index;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : span
      for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : node
        if (bit_index >= (1 << level)) begin : merge
          assign carry_generate[WIDTH*(level+1)+bit_index] = carry_generate[WIDTH*level+bit_index]
            | (carry_propagate[WIDTH*level+bit_index] & carry_generate[WIDTH*level+bit_index-(1<<level)]);
          assign carry_propagate[WIDTH*(level+1)+bit_index] = carry_propagate[WIDTH*level+bit_index]
            & carry_propagate[WIDTH*level+bit_index-(1<<level)];
        end else begin : keep
          assign carry_generate[WIDTH*(level+1)+bit_index] = carry_generate[WIDTH*level+bit_index];
          assign carry_propagate[WIDTH*(level+1)+bit_index] = carry_propagate[WIDTH*level+bit_index];
        end
      end
    end
  endgenerate

  assign sum = half_sum ^ {carry_generate[WIDTH*LEVELS +: WIDTH-1], carry_in};

endmodule
