// Diagonal monitor
module diagonal_monitor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [1:0]  index,
  input  wire        write_valid,
  input  wire        write_last,
  input  wire [7:0]  write_address,
  input  wire [31:0] write_data_i,
  output reg         diag_valid,
  output reg  [23:0] diag_max
);

  reg [23:0] maximum;
  reg [2:0]  done_delay;

  // Diagonal entries only grow over a dwell, so the last snapshot holds their maxima
  wire diagonal = write_valid & write_last & (write_address[4:0] == {index, write_address[7:5]});
  wire restart = write_address[7:5] == 3'd0;
  wire done = write_valid & write_last & (write_address == 8'd255);
  wire [23:0] limited = (|write_data_i[31:24]) ? 24'hffffff : write_data_i[23:0];

  // Track the largest diagonal entry
  always @(posedge clk) begin
    if (diagonal & (restart | (limited > maximum)))
      maximum <= limited;
  end

  // Publish the maximum after the last entry
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 3'd0;
      diag_valid <= 1'b0;
      diag_max <= 24'd0;
    end else begin
      done_delay <= {done_delay[1:0], done};
      diag_valid <= done_delay[2];
      if (done_delay[2])
        diag_max <= maximum;
    end
  end

endmodule
