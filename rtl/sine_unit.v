// Sine and cosine lookup
module sine_unit (
  input  wire        clk_core,
  input  wire [11:0] phase,
  output reg  [11:0] sin_value,
  output reg  [11:0] cos_value
);

  wire [1:0] quadrant = phase[11:10];
  wire [7:0] step = phase[9:2];
  wire [10:0] sin_magnitude;
  wire [10:0] cos_magnitude;

  // Mirror the table index in odd quadrants, cosine a quadrant ahead
  sine_table u_sin_table (
    .index     (step ^ {8{quadrant[0]}}),
    .magnitude (sin_magnitude)
  );

  sine_table u_cos_table (
    .index     (step ^ {8{~quadrant[0]}}),
    .magnitude (cos_magnitude)
  );

  // Negate in the lower half-plane
  wire sin_negative = quadrant[1];
  wire cos_negative = quadrant[1] ^ quadrant[0];

  always @(posedge clk_core) begin
    sin_value <= sin_negative ? -{1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    cos_value <= cos_negative ? -{1'b0, cos_magnitude} : {1'b0, cos_magnitude};
  end

endmodule
