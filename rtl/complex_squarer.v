// Complex squarer, one part per cycle, in carry-save form
module complex_squarer (
  input  wire [59:0]  magnitude,
  input  wire         part,
  output wire [119:0] square
);

  // Select the part, a 29-bit ones' complement a and a sign s, y^2 = a^2 + s (2a + 1)
  wire [28:0] selected = part ? magnitude[58:30] : magnitude[28:0];
  wire        negative = part ? magnitude[59] : magnitude[29];
  wire [59:0] correction = negative ? {30'd0, selected, 1'b1} : 60'd0;

  // Form row i of a^2, bit a(i) at 2i and a(i) a(j) at i + j + 1 for j > i
  wire [60*29-1:0] rows;
  wire [59:0]      wide = {31'd0, selected};

  genvar row;
  generate
    for (row = 0; row < 29; row = row + 1) begin : square_row
      wire [59:0] line = ((wide >> (row + 1)) << (2 * row + 2)) | (60'd1 << (2 * row));
      assign rows[60*row +: 60] = line & {60{selected[row]}};
    end
  endgenerate

  wire [60*16-1:0] packed_rows;

  // Pack rows i and i + 16 into one, since their bits never overlap
  generate
    for (row = 0; row < 16; row = row + 1) begin : pack
      if (row < 13) begin : pair
        assign packed_rows[60*row +: 60] = rows[60*row +: 60] | rows[60*(row+16) +: 60];
      end else if (row < 15) begin : single
        assign packed_rows[60*row +: 60] = rows[60*row +: 60];
      end else begin : last
        assign packed_rows[60*row +: 60] = rows[60*row +: 60] | correction;
      end
    end
  endgenerate

  carry_save_tree #(
    .WIDTH    (60),
    .IN_ROWS  (16),
    .OUT_ROWS (2)
  ) u_tree (
    .rows   (packed_rows),
    .result (square)
  );

endmodule
