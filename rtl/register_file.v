// Register file
module register_file #(
  parameter BEAMS = 4
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         test_mode,
  input  wire         req_level,
  input  wire         hold_write,
  input  wire [7:0]   hold_addr,
  input  wire [31:0]  hold_wdata,
  output reg          ack_level,
  output reg  [31:0]  read_hold,
  output reg          core_reset_flag,
  output wire         grid_enable,
  output wire         track_enable,
  output wire         follow_peak,
  output wire [7:0]   dwell_length,
  output wire [5:0]   iterations,
  output reg  [7:0]   track_beam,
  output reg  [31:0]  norm_floor,
  output wire [383:0] cal_phases,
  input  wire         track_beam_load,
  input  wire [7:0]   track_beam_value,
  input  wire [15:0]  dwells_done,
  input  wire         active_half,
  input  wire [4:0]   frozen_exponent,
  input  wire         grid_busy,
  input  wire         track_busy,
  input  wire [4:0]   fifo_level,
  input  wire [7:0]   peak_beam,
  input  wire         peak_exists
);

  localparam [7:0] BEAMS_VALUE = BEAMS;

  reg  [2:0]  control;
  reg  [7:0]  dwell_register;
  reg  [5:0]  iteration_register;
  reg         served;
  reg  [2:0]  release_count;
  reg  [31:0] read_value;

  wire        request;
  wire        start;
  wire        write;
  wire        calibration_select;
  wire [11:0] calibration_value;
  wire        floor_clk;
  wire        read_clk;

  genvar j;

  // Synchronize the request
  sync_2ff u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (req_level),
    .q     (request)
  );

  // Hold the reset flag for eight cycles after the release
  // The synchronized reset sets the flag, and asserts with the reset pin
  // itself; the counter and the flag are released on the same clk_core edge.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      release_count <= 3'd0;
    else if (core_reset_flag)
      release_count <= release_count + 3'd1;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_reset_flag <= 1'b1;
    else if (release_count == 3'd7)
      core_reset_flag <= 1'b0;
  end

  // Serve each request once
  // A request that is still high when the core leaves reset counts as served
  // and is not performed again, so the port lowers it and issues it afresh.
  // Served clears only after the flag falls, once the request synchronizer
  // shows the port's level again.
  assign start = request & ~served;
  assign write = start & hold_write;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      served <= 1'b1;
      ack_level <= 1'b0;
    end else if (start) begin
      served <= 1'b1;
      ack_level <= 1'b1;
    end else if (~request & ~core_reset_flag) begin
      served <= 1'b0;
      ack_level <= 1'b0;
    end
  end

  // Write the control registers
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      control <= 3'b111;
      dwell_register <= 8'h80;
      iteration_register <= 6'd8;
      track_beam <= 8'd0;
    end else begin
      if (write & (hold_addr == 8'h00))
        control <= hold_wdata[2:0];
      if (write & (hold_addr == 8'h01))
        dwell_register <= hold_wdata[7:0];
      if (write & (hold_addr == 8'h02))
        iteration_register <= hold_wdata[5:0];
      if (write & (hold_addr == 8'h03))
        track_beam <= hold_wdata[7:0];
      else if (track_beam_load)
        track_beam <= track_beam_value;
    end
  end

  // Write the norm floor
  // The gates also open during reset, so that the reset reaches these flops
  // with a clock edge in simulation from any start state.
  clock_gate u_floor_gate (
    .clk       (clk_core),
    .enable    ((write & (hold_addr == 8'h04)) | ~rst_core_n),
    .test_mode (test_mode),
    .gated_clk (floor_clk)
  );

  always @(posedge floor_clk or negedge rst_core_n) begin
    if (!rst_core_n)
      norm_floor <= 32'd1;
    else
      norm_floor <= hold_wdata;
  end

  // Write the calibration phases
  assign calibration_select = hold_addr[7:5] == 3'b001;

  generate
    for (j = 0; j < 32; j = j + 1) begin : g_phase
      reg  [11:0] phase;
      wire        phase_clk;

      clock_gate u_gate (
        .clk       (clk_core),
        .enable    ((write & calibration_select & (hold_addr[4:0] == j)) | ~rst_core_n),
        .test_mode (test_mode),
        .gated_clk (phase_clk)
      );

      always @(posedge phase_clk or negedge rst_core_n) begin
        if (!rst_core_n)
          phase <= 12'd0;
        else
          phase <= hold_wdata[11:0];
      end

      assign cal_phases[12*j+11:12*j] = phase;
    end
  endgenerate

  // Apply the register limits
  assign grid_enable = control[0];
  assign track_enable = control[1];
  assign follow_peak = control[2];
  assign dwell_length = (dwell_register < 8'd2) ? 8'd2 : (dwell_register > 8'd128) ? 8'd128 : dwell_register;
  assign iterations = (iteration_register == 6'd0) ? 6'd1 : iteration_register;

  // Select the read data
  assign calibration_value = cal_phases[12*hold_addr[4:0] +: 12];

  always @(*) begin
    read_value = 32'd0;
    case (hold_addr)
      8'h00: read_value = {29'd0, control};
      8'h01: read_value = {24'd0, dwell_register};
      8'h02: read_value = {26'd0, iteration_register};
      8'h03: read_value = {24'd0, track_beam};
      8'h04: read_value = norm_floor;
      8'h05: read_value = {24'd0, BEAMS_VALUE};
      8'h06: read_value = {3'd0, fifo_level, track_busy, grid_busy, frozen_exponent, active_half, dwells_done};
      8'h07: read_value = {23'd0, peak_exists, peak_beam};
      default: read_value = 32'd0;
    endcase
    if (calibration_select)
      read_value = {20'd0, calibration_value};
  end

  // Hold the read data
  // No reset here, so a core reset after the access leaves the data intact
  // while the acknowledge crosses.
  clock_gate u_read_gate (
    .clk       (clk_core),
    .enable    (start),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always @(posedge read_clk) begin
    read_hold <= read_value;
  end

endmodule
