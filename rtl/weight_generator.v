// Steering weight generator
module weight_generator #(
  parameter BEAMS = 4
) (
  input  wire                clk_core,
  input  wire                rst_core_n,
  input  wire                start,
  input  wire                start_vector,
  input  wire [7:0]          start_beam,
  input  wire                start_buffer,
  input  wire                abort,
  input  wire [383:0]        cal_phases,
  output wire                busy,
  output reg                 done,
  output reg                 write_valid,
  output reg                 write_buffer,
  output reg  [4:0]          write_word,
  output reg  [24*BEAMS-1:0] write_data
);

  localparam [2:0] LAST_LANE = BEAMS - 1;

  reg        stepping;
  reg        vector_job;
  reg [4:0]  element;
  reg [2:0]  lane;
  reg [11:0] beam_step;
  reg [11:0] element_phase;
  reg [11:0] lane_phase;

  reg        fetch_valid;
  reg [11:0] fetch_calibration;
  reg [11:0] fetch_phase;
  reg [2:0]  fetch_lane;
  reg [4:0]  fetch_element;
  reg        fetch_word_end;

  reg        phase_valid;
  reg [11:0] phase;
  reg [2:0]  phase_lane;
  reg [4:0]  phase_element;
  reg        phase_word_end;

  reg        sine_valid;
  reg [2:0]  sine_lane;

  genvar word_lane;
  reg [4:0]  sine_element;
  reg        sine_word_end;

  wire [2:0]  last_lane;
  wire        lane_end;
  wire [11:0] lane_step;
  wire [11:0] sin_value;
  wire [11:0] cos_value;
  wire        flush;

  assign last_lane = vector_job ? 3'd0 : LAST_LANE;
  assign lane_end = (lane == last_lane);
  assign lane_step = {3'd0, element, 4'd0};
  assign flush = start | abort;

  // Step through elements, and through the lanes of each element
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      stepping <= 1'b0;
      vector_job <= 1'b0;
      write_buffer <= 1'b0;
      element <= 5'd0;
      lane <= 3'd0;
    end else if (start) begin
      stepping <= 1'b1;
      vector_job <= start_vector;
      write_buffer <= start_buffer;
      element <= 5'd0;
      lane <= 3'd0;
    end else if (abort) begin
      stepping <= 1'b0;
    end else if (stepping) begin
      if (lane_end) begin
        lane <= 3'd0;
        element <= element + 5'd1;
        if (element == 5'd31) begin
          stepping <= 1'b0;
        end
      end else begin
        lane <= lane + 3'd1;
      end
    end
  end

  // Accumulate 16 n j for beam n = start beam + lane
  always @(posedge clk_core) begin
    if (start) begin
      beam_step <= {start_beam, 4'd0};
      element_phase <= 12'd0;
      lane_phase <= 12'd0;
    end else if (stepping & lane_end) begin
      element_phase <= element_phase + beam_step;
      lane_phase <= element_phase + beam_step;
    end else if (stepping) begin
      lane_phase <= lane_phase + lane_step;
    end
  end

  // Fetch the calibration phase of the element, then add it
  always @(posedge clk_core) begin
    fetch_calibration <= cal_phases[12*element +: 12];
    fetch_phase <= lane_phase;
    fetch_lane <= lane;
    fetch_element <= element;
    fetch_word_end <= lane_end;
    phase <= fetch_phase + fetch_calibration;
    phase_lane <= fetch_lane;
    phase_element <= fetch_element;
    phase_word_end <= fetch_word_end;
    sine_lane <= phase_lane;
    sine_element <= phase_element;
    sine_word_end <= phase_word_end;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      fetch_valid <= 1'b0;
      phase_valid <= 1'b0;
      sine_valid <= 1'b0;
    end else begin
      fetch_valid <= stepping & ~flush;
      phase_valid <= fetch_valid & ~flush;
      sine_valid <= phase_valid & ~flush;
    end
  end

  sine_unit u_sine (
    .clk_core  (clk_core),
    .phase     (phase),
    .sin_value (sin_value),
    .cos_value (cos_value)
  );

  // Assemble the word lane by lane and write it after its last lane
  // Each lane has its own decoded load, because Verilator misreads the
  // part-select that Yosys writes for a variable-offset store.
  generate
    for (word_lane = 0; word_lane < BEAMS; word_lane = word_lane + 1) begin : g_lane_word
      always @(posedge clk_core) begin
        if (sine_valid & (sine_lane == word_lane))
          write_data[24*word_lane +: 24] <= {sin_value, cos_value};
      end
    end
  endgenerate

  always @(posedge clk_core) begin
    if (sine_valid)
      write_word <= sine_element;
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      write_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      write_valid <= sine_valid & sine_word_end & ~flush;
      done <= sine_valid & sine_word_end & (sine_element == 5'd31) & ~flush;
    end
  end

  assign busy = stepping | fetch_valid | phase_valid | sine_valid;

endmodule
