// Complex squarer in carry-save form
module complex_squarer (
  input  wire [59:0]  magnitude,
  output wire [119:0] square
);

  // Each part comes as a 29-bit ones' complement a and a sign s, y^2 = a^2 + s (2a + 1)
  wire [28:0] magnitude_i = magnitude[28:0];
  wire [28:0] magnitude_q = magnitude[58:30];
  wire        negative_i = magnitude[29];
  wire        negative_q = magnitude[59];
  wire [59:0] correction_i = negative_i ? {30'd0, magnitude_i, 1'b1} : 60'd0;
  wire [59:0] correction_q = negative_q ? {30'd0, magnitude_q, 1'b1} : 60'd0;

  // Form row i of a^2, bit a(i) at 2i and a(i) a(j) at i + j + 1 for j > i
  wire [60*29-1:0] rows_i;
  wire [60*29-1:0] rows_q;

  wire [59:0] wide_i = {31'd0, magnitude_i};
  wire [59:0] wide_q = {31'd0, magnitude_q};

  genvar row;
  generate
    for (row = 0; row < 29; row = row + 1) begin : square_row
      wire [59:0] line_i = ((wide_i >> (row + 1)) << (2 * row + 2)) | (60'd1 << (2 * row));
      wire [59:0] line_q = ((wide_q >> (row + 1)) << (2 * row + 2)) | (60'd1 << (2 * row));
      assign rows_i[60*row +: 60] = line_i & {60{magnitude_i[row]}};
      assign rows_q[60*row +: 60] = line_q & {60{magnitude_q[row]}};
    end
  endgenerate

  wire [60*32-1:0] packed_rows;

  // Pack rows i and i + 16 into one, since their bits never overlap
  generate
    for (row = 0; row < 16; row = row + 1) begin : pack
      if (row < 13) begin : pair
        assign packed_rows[60*row +: 60] = rows_i[60*row +: 60] | rows_i[60*(row+16) +: 60];
        assign packed_rows[60*(row+16) +: 60] = rows_q[60*row +: 60] | rows_q[60*(row+16) +: 60];
      end else if (row < 15) begin : single
        assign packed_rows[60*row +: 60] = rows_i[60*row +: 60];
        assign packed_rows[60*(row+16) +: 60] = rows_q[60*row +: 60];
      end else begin : last
        assign packed_rows[60*row +: 60] = rows_i[60*row +: 60] | correction_i;
        assign packed_rows[60*(row+16) +: 60] = rows_q[60*row +: 60] | correction_q;
      end
    end
  endgenerate

  carry_save_tree #(
    .WIDTH    (60),
    .IN_ROWS  (32),
    .OUT_ROWS (2)
  ) u_tree (
    .rows   (packed_rows),
    .result (square)
  );

endmodule
