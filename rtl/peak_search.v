// Grid peak search
module peak_search (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        beam_valid,
  input  wire [5:0]  beam_tag,
  input  wire [7:0]  beam_number,
  input  wire [47:0] beam_power,
  input  wire        beam_first,
  input  wire        beam_final,
  input  wire        follow_peak,
  output wire        word_valid,
  output wire [63:0] word_data,
  output reg         peak_done,
  output wire        track_beam_load,
  output wire [7:0]  track_beam_value,
  output reg  [7:0]  peak_beam,
  output reg         peak_exists
);

  reg  [47:0] best_power;
  reg  [7:0]  best_beam;
  reg  [5:0]  peak_tag;
  reg  [47:0] peak_power;
  wire        better;
  wire [7:0]  winner_beam;
  wire [47:0] winner_power;

  // Keep the first of equal powers
  assign better = beam_first | ($signed(beam_power) > $signed(best_power));
  assign winner_beam = better ? beam_number : best_beam;
  assign winner_power = better ? beam_power : best_power;

  always @(posedge clk_core) begin
    if (beam_valid) begin
      best_power <= winner_power;
      best_beam <= winner_beam;
    end
    if (beam_valid & beam_final) begin
      peak_tag <= beam_tag;
      peak_power <= winner_power;
    end
  end

  // Produce the peak word after the last beam of the grid
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      peak_done <= 1'b0;
      peak_beam <= 8'd0;
      peak_exists <= 1'b0;
    end else begin
      peak_done <= beam_valid & beam_final;
      if (beam_valid & beam_final) begin
        peak_beam <= winner_beam;
        peak_exists <= 1'b1;
      end
    end
  end

  // Pass the beam words and the peak word on, never both in one cycle
  assign word_valid = beam_valid | peak_done;
  assign word_data = beam_valid ? {2'b00, beam_tag, beam_number, beam_power} : {2'b01, peak_tag, peak_beam, peak_power};

  assign track_beam_load = peak_done & follow_peak;
  assign track_beam_value = peak_beam;

endmodule
