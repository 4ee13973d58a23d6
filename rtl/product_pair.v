// Carry-save product pair
module product_pair #(
  parameter WIDTH_A = 12,
  parameter WIDTH_B = 12,
  parameter WIDTH = 25,
  parameter SUBTRACT = 0
) (
  input  wire [WIDTH_A-1:0] multiplicand_1,
  input  wire [WIDTH_B-1:0] multiplier_1,
  input  wire [WIDTH_A-1:0] multiplicand_2,
  input  wire [WIDTH_B-1:0] multiplier_2,
  output wire [WIDTH-1:0]   sum,
  output wire [WIDTH-1:0]   carry
);

  // Radix-4 digits of each even-width multiplier, one row per digit and product
  localparam DIGITS = WIDTH_B / 2;
  localparam SPAN = WIDTH_A + 1;
  localparam ROWS = 2 * DIGITS + 3;
  localparam LEVELS = tree_levels(ROWS);
  localparam [WIDTH-1:0] CORRECTION = sign_correction(DIGITS);

  wire [WIDTH_B:0] coded_1 = {multiplier_1, 1'b0};
  wire [WIDTH_B:0] coded_2 = {multiplier_2, 1'b0};
  wire [WIDTH-1:0] negate_1 = negations(coded_1, 1'b0);
  wire [WIDTH-1:0] negate_2 = negations(coded_2, SUBTRACT != 0);

  genvar level;
  genvar digit;
  genvar group;
  genvar row;

  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : g_level
      localparam COUNT = rows_at(level);

      wire [WIDTH-1:0] rows [0:COUNT-1];

      if (level == 0) begin : g_products
        // Select 0, a or 2a per digit, inverted for a negative digit
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : g_digit
          wire [SPAN-1:0] row_1 = select_multiple(coded_1[2*digit +: 3], multiplicand_1, 1'b0);
          wire [SPAN-1:0] row_2 = select_multiple(coded_2[2*digit +: 3], multiplicand_2, SUBTRACT != 0);

          // Invert each row's sign bit, which CORRECTION balances, so no row needs sign extension
          wire [WIDTH-1:0] placed_1 = {{(WIDTH-SPAN){1'b0}}, ~row_1[SPAN-1], row_1[SPAN-2:0]};
          wire [WIDTH-1:0] placed_2 = {{(WIDTH-SPAN){1'b0}}, ~row_2[SPAN-1], row_2[SPAN-2:0]};

          assign rows[2*digit] = placed_1 << (2 * digit);
          assign rows[2*digit+1] = placed_2 << (2 * digit);
        end

        // Complete the two's complement of negative rows and add the sign correction
        assign rows[2*DIGITS] = negate_1;
        assign rows[2*DIGITS+1] = negate_2;
        assign rows[2*DIGITS+2] = CORRECTION;
      end else begin : g_reduce
        localparam INPUTS = rows_at(level - 1);
        localparam GROUPS = INPUTS / 3;

        // Reduce three rows to two per adder
        for (group = 0; group < GROUPS; group = group + 1) begin : g_group
          wire [WIDTH-1:0] x = g_level[level-1].rows[3*group];
          wire [WIDTH-1:0] y = g_level[level-1].rows[3*group+1];
          wire [WIDTH-1:0] z = g_level[level-1].rows[3*group+2];
          wire [WIDTH-2:0] majority = (x[WIDTH-2:0] & y[WIDTH-2:0]) | (x[WIDTH-2:0] & z[WIDTH-2:0]) | (y[WIDTH-2:0] & z[WIDTH-2:0]);

          assign rows[2*group] = x ^ y ^ z;
          assign rows[2*group+1] = {majority, 1'b0};
        end

        for (row = 3 * GROUPS; row < INPUTS; row = row + 1) begin : g_pass
          assign rows[row-GROUPS] = g_level[level-1].rows[row];
        end
      end
    end
  endgenerate

  assign sum = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

  function [SPAN-1:0] select_multiple;
    input [2:0] triplet;
    input [WIDTH_A-1:0] value;
    input negate;
    reg one;
    reg two;
    reg [SPAN-1:0] multiple;
    begin
      one = triplet[1] ^ triplet[0];
      two = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      if (one)
        multiple = {value[WIDTH_A-1], value};
      else if (two)
        multiple = {value, 1'b0};
      else
        multiple = {SPAN{1'b0}};
      select_multiple = multiple ^ {SPAN{triplet[2] ^ negate}};
    end
  endfunction

  function [WIDTH-1:0] negations;
    input [WIDTH_B:0] coded;
    input negate;
    integer index;
    begin
      negations = {WIDTH{1'b0}};
      for (index = 0; index < DIGITS; index = index + 1)
        negations[2*index] = coded[2*index+2] ^ negate;
    end
  endfunction

  function integer rows_at;
    input integer depth;
    integer count;
    integer step;
    begin
      count = ROWS;
      for (step = 0; step < depth; step = step + 1)
        count = count - count / 3;
      rows_at = count;
    end
  endfunction

  function integer tree_levels;
    input integer rows;
    integer count;
    integer steps;
    begin
      count = rows;
      steps = 0;
      while (count > 2) begin
        count = count - count / 3;
        steps = steps + 1;
      end
      tree_levels = steps;
    end
  endfunction

  // Each row stands for its value plus 2^(SPAN-1) at its offset, so subtract that for all rows
  function [WIDTH-1:0] sign_correction;
    input integer digits;
    integer index;
    reg [WIDTH+SPAN+WIDTH_B-1:0] total;
    begin
      total = 0;
      for (index = 0; index < digits; index = index + 1)
        total = total + ({{(WIDTH+WIDTH_B){1'b0}}, 1'b1, {(SPAN-1){1'b0}}} << (2 * index + 1));
      sign_correction = ~total[WIDTH-1:0] + 1'b1;
    end
  endfunction

endmodule
