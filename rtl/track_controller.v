// Tracking loop controller
module track_controller (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         sweep_start,
  input  wire [5:0]   sweep_tag,
  input  wire [7:0]   sweep_beam,
  input  wire [5:0]   sweep_number,
  input  wire         row_valid,
  input  wire [239:0] row_data,
  output wire         product_write,
  output wire [4:0]   product_word_low,
  output wire [59:0]  product_low,
  output wire [4:0]   product_word_high,
  output wire [59:0]  product_high,
  output reg          readback_valid,
  output reg  [4:0]   readback_index,
  input  wire         readback_out_valid,
  input  wire [59:0]  readback_data,
  output wire         vector_valid,
  output wire [4:0]   vector_index,
  output wire [23:0]  vector_data,
  input  wire [31:0]  norm_floor,
  input  wire [383:0] cal_phases,
  output reg          loop_norm,
  output reg          loop_low,
  output reg          fast_window,
  output reg          vector_written,
  output wire         loop_busy,
  output wire         word_busy,
  output reg          word_valid,
  output reg  [63:0]  word_data,
  input  wire         word_grant
);

  reg         hub_valid;
  reg [239:0] hub_rows;
  reg [3:0]   rows_left;
  reg [2:0]   row_index;
  wire        taking;

  reg         second_write;
  reg [2:0]   second_row;
  reg [59:0]  held1;
  reg [59:0]  held2;
  reg [59:0]  held3;

  reg         feed_active;
  reg [2:0]   feed_step;
  reg         feed_final;
  wire        prod_valid;
  wire [59:0] prod_data;
  wire        prod_first;
  wire        prod_last;

  wire        norm_done;
  wire        norm_low;
  wire [15:0] norm_factor;
  wire [5:0]  norm_shift;

  wire        v_valid;
  wire [23:0] v_data;
  reg  [4:0]  vector_count;
  reg  [4:0]  vector_following;
  wire [4:0]  vector_next;
  reg  [11:0] vector_cal;

  wire        angle_valid;
  wire [15:0] angle_error;

  reg         sweep_busy;
  reg         vector_busy;
  reg         angle_pending;
  reg  [5:0]  word_tag;
  reg  [7:0]  word_beam;
  reg  [5:0]  word_sweep;
  reg  [5:0]  word_shift;

  // Take the row products at the hub
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      hub_valid <= 1'b0;
    end else begin
      hub_valid <= row_valid;
    end
  end

  always @(posedge clk_core) begin
    hub_rows <= row_data;
  end

  // Count the eight rows of a sweep, ignoring those of beam groups
  assign taking = hub_valid & (rows_left != 4'd0);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      rows_left <= 4'd0;
      row_index <= 3'd0;
    end else if (sweep_start) begin
      rows_left <= 4'd8;
      row_index <= 3'd0;
    end else if (taking) begin
      rows_left <= rows_left - 4'd1;
      row_index <= row_index + 3'd1;
    end
  end

  // Hold y(8+r), y(16+r) and y(24+r) for the second write and the squarer
  always @(posedge clk_core) begin
    if (taking) begin
      held1 <= hub_rows[119:60];
      held2 <= hub_rows[179:120];
      held3 <= hub_rows[239:180];
      second_row <= row_index;
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      second_write <= 1'b0;
    end else begin
      second_write <= taking;
    end
  end

  // Write y(r) and y(8+r) on arrival, y(16+r) and y(24+r) one cycle later
  assign product_write = taking | second_write;
  assign product_word_low = second_write ? {2'b10, second_row} : {2'b00, row_index};
  assign product_word_high = second_write ? {2'b11, second_row} : {2'b01, row_index};
  assign product_low = second_write ? held2 : hub_rows[59:0];
  assign product_high = second_write ? held3 : hub_rows[119:60];

  // Feed the four products of a row to the squarer, one every second cycle
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      feed_active <= 1'b0;
      feed_step <= 3'd0;
      feed_final <= 1'b0;
    end else if (taking) begin
      feed_active <= 1'b1;
      feed_step <= 3'd1;
      feed_final <= (row_index == 3'd7);
    end else if (feed_active) begin
      feed_step <= feed_step + 3'd1;
      if (feed_step == 3'd6) begin
        feed_active <= 1'b0;
      end
    end
  end

  assign prod_valid = taking | (feed_active & ~feed_step[0]);
  assign prod_first = taking & (row_index == 3'd0);
  assign prod_last = feed_active & feed_final & (feed_step == 3'd6);
  assign prod_data = ~feed_active ? hub_rows[59:0] : (feed_step[2:1] == 2'd1 ? held1 : (feed_step[2:1] == 2'd2 ? held2 : held3));

  normalize_unit u_normalize (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .prod_valid  (prod_valid),
    .prod_data   (prod_data),
    .prod_first  (prod_first),
    .prod_last   (prod_last),
    .norm_floor  (norm_floor),
    .norm_done   (norm_done),
    .norm_low    (norm_low),
    .norm_factor (norm_factor),
    .norm_shift  (norm_shift)
  );

  // Read y(0) to y(31) back from the buffer as soon as the norm is known. A sweep started in
  // the cycle after fast_window takes v(i) from the scaler in time for its pass 1.
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      readback_valid <= 1'b0;
      readback_index <= 5'd0;
      loop_norm <= 1'b0;
      loop_low <= 1'b0;
      fast_window <= 1'b0;
    end else begin
      loop_norm <= norm_done;
      loop_low <= norm_done & norm_low;
      fast_window <= readback_valid & (readback_index == 5'd0);
      if (norm_done & ~norm_low) begin
        readback_valid <= 1'b1;
        readback_index <= 5'd0;
      end else if (readback_valid) begin
        readback_index <= readback_index + 5'd1;
        if (readback_index == 5'd31) begin
          readback_valid <= 1'b0;
        end
      end
    end
  end

  vector_scaler u_scaler (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .y_valid    (readback_out_valid),
    .y_data     (readback_data),
    .factor     (norm_factor),
    .shift      (norm_shift),
    .v_valid    (v_valid),
    .v_data     (v_data)
  );

  // Number the elements of the vector and fetch their calibration phases
  assign vector_next = v_valid ? vector_following : vector_count;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      vector_count <= 5'd0;
      vector_following <= 5'd1;
      vector_written <= 1'b0;
    end else begin
      vector_count <= vector_next;
      vector_following <= vector_next + 5'd1;
      vector_written <= v_valid & (vector_count == 5'd31);
    end
  end

  always @(posedge clk_core) begin
    vector_cal <= cal_phases[12*vector_next +: 12];
  end

  assign vector_valid = v_valid;
  assign vector_index = vector_count;
  assign vector_data = v_data;

  angle_estimator u_angle (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .vec_valid   (v_valid),
    .vec_first   (vector_count == 5'd0),
    .vec_last    (vector_count == 5'd31),
    .vec_data    (v_data),
    .vec_cal     (vector_cal),
    .track_beam  (word_beam),
    .angle_valid (angle_valid),
    .angle_error (angle_error)
  );

  // Keep the sweep's fields for its result word
  always @(posedge clk_core) begin
    if (norm_done) begin
      word_tag <= sweep_tag;
      word_beam <= sweep_beam;
      word_sweep <= sweep_number;
      word_shift <= norm_shift;
    end
  end

  // Hold the track or low-norm word until the FIFO takes it
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      word_valid <= 1'b0;
    end else if (loop_low | angle_valid) begin
      word_valid <= 1'b1;
    end else if (word_grant) begin
      word_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (loop_low) begin
      word_data <= {2'b11, word_tag, word_beam, 2'b00, word_sweep, 39'd0, 1'b1};
    end else if (angle_valid) begin
      word_data <= {2'b10, word_tag, word_beam, 2'b00, word_sweep, 2'b00, word_shift, 16'd0, angle_error};
    end
  end

  // Keep the buffers while the loop uses them
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep_busy <= 1'b0;
      vector_busy <= 1'b0;
      angle_pending <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_busy <= 1'b1;
      end else if (norm_done) begin
        sweep_busy <= 1'b0;
      end
      if (norm_done & ~norm_low) begin
        vector_busy <= 1'b1;
        angle_pending <= 1'b1;
      end else begin
        if (vector_written) begin
          vector_busy <= 1'b0;
        end
        if (angle_valid) begin
          angle_pending <= 1'b0;
        end
      end
    end
  end

  assign loop_busy = sweep_busy | vector_busy;
  assign word_busy = angle_pending | word_valid;

endmodule
