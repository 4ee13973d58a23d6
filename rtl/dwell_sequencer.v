// Dwell sequencer
module dwell_sequencer #(
  parameter BEAMS = 4
) (
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        stream_valid,
  input  wire [7:0]  stream_addr,
  input  wire [63:0] stream_row,
  input  wire [15:0] stream_col,
  output reg         acc_valid,
  output reg  [7:0]  acc_addr,
  output reg         acc_first,
  output reg         acc_last,
  output reg         cfg_bank,
  output reg  [63:0] acc_row,
  output reg  [15:0] acc_col,
  output reg         swp_valid,
  output reg  [7:0]  swp_addr,
  output reg         swp_mode,
  output reg         swp_half,
  output reg  [4:0]  swp_exponent,
  output reg         swp_buffer,
  output reg         swp_fast,
  input  wire        diag_valid,
  input  wire [95:0] diag_max,
  input  wire        grid_enable,
  input  wire        track_enable,
  input  wire [7:0]  dwell_length,
  input  wire [5:0]  iterations,
  input  wire [7:0]  track_beam,
  output reg         generator_start,
  output reg         generator_vector,
  output reg  [7:0]  generator_beam,
  output reg         generator_buffer,
  output reg         generator_abort,
  input  wire        generator_busy,
  input  wire        generator_done,
  output reg  [5:0]  power_tag,
  output reg  [7:0]  power_base,
  output reg  [2:0]  power_count,
  output reg         power_last,
  input  wire        power_word_valid,
  input  wire [63:0] power_word,
  input  wire        peak_done,
  output reg         sweep_start,
  output reg  [5:0]  sweep_tag,
  output reg  [7:0]  sweep_beam,
  output reg  [5:0]  sweep_number,
  input  wire        loop_norm,
  input  wire        loop_low,
  input  wire        fast_window,
  input  wire        vector_written,
  input  wire        loop_busy,
  input  wire        word_busy,
  input  wire        track_word_valid,
  input  wire [63:0] track_word,
  output wire        track_word_grant,
  input  wire [4:0]  fifo_level,
  output wire        fifo_write,
  output wire [63:0] fifo_data,
  output wire [15:0] dwells_done,
  output wire        active_half,
  output wire [4:0]  frozen_exponent,
  output wire        grid_busy,
  output wire        track_busy
);

  localparam integer GROUPS = (256 + BEAMS - 1) / BEAMS;
  localparam integer LAST_BASE_VALUE = BEAMS * (GROUPS - 1);
  localparam integer LAST_BEAMS_VALUE = 256 - LAST_BASE_VALUE;
  localparam [7:0] LAST_BASE = LAST_BASE_VALUE[7:0];
  localparam [2:0] LAST_BEAMS = LAST_BEAMS_VALUE[2:0];
  localparam [2:0] GROUP_BEAMS = BEAMS;
  localparam [7:0] BEAM_STEP = BEAMS;

  // Snapshot and dwell state
  reg  [6:0]  snapshot_index;
  reg  [7:0]  length_held;
  reg         half;
  reg  [15:0] dwell_count;
  reg         last_streaming;
  wire        snapshot_first;
  wire        snapshot_last;
  wire        stream_start;
  wire        stream_end;
  wire        swap;

  // Frozen half and its exponent
  reg         frozen_half;
  reg  [5:0]  frozen_tag;
  reg  [4:0]  exponent;
  reg         exponent_valid;
  reg         diag_valid_hub;
  reg  [95:0] diag_hub;
  reg         maximum_valid_1;
  reg  [23:0] maximum01;
  reg  [23:0] maximum23;
  reg         maximum_valid_2;
  reg  [23:0] maximum;
  reg  [13:0] fits;
  reg  [4:0]  exponent_next;
  integer     k;

  // Grid, weight preparation and tracking run
  reg         grid_pending;
  reg         grid_wait_peak;
  reg  [7:0]  grid_base;
  reg         prep_valid;
  reg         prep_done;
  reg         prep_buffer;
  reg  [7:0]  prep_base;
  reg         run_wanted;
  reg         run_active;
  reg         run_ready;
  reg         run_flight;
  reg         run_cut;
  reg  [5:0]  run_iterations;
  reg  [5:0]  run_started;
  reg  [7:0]  run_beam;
  reg  [5:0]  run_tag;

  // Scan engine
  reg         scan_active;
  reg  [7:0]  scan_address;
  reg         scan_mode;
  reg         scan_buffer;
  reg         scan_fast;
  reg         scan_half;
  reg  [4:0]  scan_exponent;
  reg         scan_last;
  reg  [5:0]  scan_tag;
  reg  [7:0]  scan_base;
  reg  [2:0]  scan_count;
  wire        scan_free;

  // Result FIFO reservation and drop status
  reg  [4:0]  reserved;
  reg         drop_pending;
  reg         drop_grid;
  reg         drop_track;
  reg  [7:0]  drop_count;
  reg  [5:0]  drop_tag;
  reg  [7:0]  drop_beam;
  wire [63:0] drop_word;
  wire        drop_write;
  wire        reserved_write;
  wire [5:0]  fifo_used;
  wire        room_for_group;
  wire        room_for_one;

  wire        group_last;
  wire [2:0]  group_beams;
  wire [3:0]  group_need;
  wire        start_group;
  wire        start_sweep;
  wire        start_run;
  wire        start_prep;
  wire        run_more;
  wire        run_decide;
  wire        run_finish;
  wire        grid_drop_now;
  wire        track_drop_now;
  wire        track_drop_late;
  wire        drop_event;

  // Count snapshots in the accumulation stream. The swap is taken from the last entry before
  // its hub register, so that nothing starts on the old half once the next dwell can follow.
  assign snapshot_first = (snapshot_index == 7'd0);
  assign snapshot_last = ({1'b0, snapshot_index} == length_held - 8'd1);
  assign stream_start = stream_valid & (stream_addr == 8'd0);
  assign stream_end = stream_valid & (stream_addr == 8'd255);
  assign swap = stream_end & snapshot_last;

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      snapshot_index <= 7'd0;
      length_held <= 8'd128;
      half <= 1'b0;
      dwell_count <= 16'd0;
      last_streaming <= 1'b0;
      frozen_half <= 1'b0;
      frozen_tag <= 6'd0;
    end else begin
      if (stream_start & snapshot_first) begin
        length_held <= dwell_length;
      end
      if (stream_start & snapshot_last) begin
        last_streaming <= 1'b1;
      end
      if (stream_end) begin
        snapshot_index <= snapshot_last ? 7'd0 : snapshot_index + 7'd1;
      end
      if (swap) begin
        half <= ~half;
        dwell_count <= dwell_count + 16'd1;
        last_streaming <= 1'b0;
        frozen_half <= half;
        frozen_tag <= dwell_count[5:0];
      end
    end
  end

  // Register the accumulation stream at the hub
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acc_valid <= 1'b0;
      acc_first <= 1'b0;
      acc_last <= 1'b0;
      cfg_bank <= 1'b0;
    end else begin
      acc_valid <= stream_valid;
      acc_first <= snapshot_first;
      acc_last <= snapshot_last;
      cfg_bank <= half;
    end
  end

  always @(posedge clk_core) begin
    acc_addr <= stream_addr;
    acc_row <= stream_row;
    acc_col <= stream_col;
  end

  // Take the diagonal maxima at the hub
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      diag_valid_hub <= 1'b0;
      maximum_valid_1 <= 1'b0;
      maximum_valid_2 <= 1'b0;
    end else begin
      diag_valid_hub <= diag_valid;
      maximum_valid_1 <= diag_valid_hub;
      maximum_valid_2 <= maximum_valid_1;
    end
  end

  // Find the largest diagonal entry of the dwell
  always @(posedge clk_core) begin
    diag_hub <= diag_max;
    maximum01 <= (diag_hub[23:0] > diag_hub[47:24]) ? diag_hub[23:0] : diag_hub[47:24];
    maximum23 <= (diag_hub[71:48] > diag_hub[95:72]) ? diag_hub[71:48] : diag_hub[95:72];
    maximum <= (maximum01 > maximum23) ? maximum01 : maximum23;
  end

  // Pick the smallest exponent that brings the maximum to 2047 or below
  always @(*) begin
    fits[0] = (maximum <= 24'd2047);
    for (k = 1; k < 14; k = k + 1) begin
      fits[k] = ({8'd0, maximum} < (32'd4095 << (k - 1)));
    end
    exponent_next = 5'd14;
    for (k = 13; k >= 0; k = k - 1) begin
      if (fits[k]) begin
        exponent_next = k[4:0];
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      exponent <= 5'd0;
      exponent_valid <= 1'b0;
    end else if (swap) begin
      exponent_valid <= 1'b0;
    end else if (maximum_valid_2) begin
      exponent <= exponent_next;
      exponent_valid <= 1'b1;
    end
  end

  // Check the result FIFO against the entries already reserved
  assign group_last = (grid_base == LAST_BASE);
  assign group_beams = group_last ? LAST_BEAMS : GROUP_BEAMS;
  assign group_need = {1'b0, group_beams} + {3'd0, group_last};
  assign fifo_used = {1'b0, fifo_level} + {1'b0, reserved};
  assign room_for_group = (fifo_used + {2'd0, group_need}) <= 6'd16;
  assign room_for_one = fifo_used <= 6'd15;

  // Start a beam group back to back with the previous one
  assign scan_free = ~scan_active | (scan_address == 8'd255);
  assign start_group = grid_pending & exponent_valid & prep_valid & prep_done & (prep_base == grid_base) & scan_free & room_for_group & ~drop_pending & ~swap;

  // Start a sweep, straight from the scaler when the vector is on its way
  assign run_more = run_active & ~run_flight & (run_started != run_iterations);
  assign run_decide = loop_norm & run_flight;
  assign run_finish = run_decide & (loop_low | (run_started == run_iterations) | run_cut | swap);
  assign start_sweep = run_more & ~run_cut & (run_ready | fast_window) & exponent_valid & ~scan_active & room_for_one & ~drop_pending & ~swap;

  // Start a tracking run once both buffers are free
  assign start_run = run_wanted & ~run_active & ~loop_busy & ~scan_active & ~swap;

  // Write group 0 during the last snapshot of a dwell, so that the grid can start as soon as
  // the exponent is known. STATUS shows a grid in progress from then on, because CAL_PHASE is read.
  assign start_prep = ((grid_enable & last_streaming) | grid_pending) & ~prep_valid & ~run_wanted & ~run_active & ~loop_busy & ~generator_busy & ~(scan_active & scan_mode);

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      scan_active <= 1'b0;
      scan_address <= 8'd0;
      scan_mode <= 1'b0;
      scan_buffer <= 1'b0;
      scan_fast <= 1'b0;
      scan_half <= 1'b0;
    end else if (start_group | start_sweep) begin
      scan_active <= 1'b1;
      scan_address <= 8'd0;
      scan_mode <= start_sweep;
      scan_half <= frozen_half;
      scan_buffer <= start_group & prep_buffer;
      scan_fast <= start_sweep & fast_window;
    end else if (scan_active) begin
      scan_address <= scan_address + 8'd1;
      if (scan_address == 8'd255) begin
        scan_active <= 1'b0;
      end
    end
  end

  always @(posedge clk_core) begin
    if (start_group | start_sweep) begin
      scan_exponent <= exponent;
      scan_tag <= frozen_tag;
      scan_base <= grid_base;
      scan_count <= group_beams;
      scan_last <= group_last;
    end
  end

  // Register the scan read at the hub
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      swp_valid <= 1'b0;
      swp_addr <= 8'd0;
      swp_mode <= 1'b0;
      swp_buffer <= 1'b0;
      swp_fast <= 1'b0;
      swp_half <= 1'b0;
    end else begin
      swp_valid <= scan_active;
      swp_addr <= scan_address;
      swp_mode <= scan_mode;
      swp_buffer <= scan_buffer;
      swp_fast <= scan_fast;
      swp_half <= scan_half;
    end
  end

  always @(posedge clk_core) begin
    swp_exponent <= scan_exponent;
  end

  // Hand the finished group to the power reduction
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      power_tag <= 6'd0;
      power_base <= 8'd0;
      power_count <= 3'd0;
      power_last <= 1'b0;
    end else if (scan_active & ~scan_mode & (scan_address == 8'd255)) begin
      power_tag <= scan_tag;
      power_base <= scan_base;
      power_count <= scan_count;
      power_last <= scan_last;
    end
  end

  // Follow the grid of the frozen half
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      grid_pending <= 1'b0;
      grid_wait_peak <= 1'b0;
      grid_base <= 8'd0;
      run_wanted <= 1'b0;
    end else if (swap) begin
      grid_pending <= grid_enable;
      grid_wait_peak <= 1'b0;
      grid_base <= 8'd0;
      run_wanted <= ~grid_enable;
    end else begin
      if (start_group) begin
        grid_base <= grid_base + BEAM_STEP;
        if (group_last) begin
          grid_pending <= 1'b0;
          grid_wait_peak <= 1'b1;
        end
      end
      if (grid_wait_peak & peak_done) begin
        grid_wait_peak <= 1'b0;
        run_wanted <= 1'b1;
      end
      if (start_run) begin
        run_wanted <= 1'b0;
      end
    end
  end

  // Keep the next group's weights in the buffer that the scan is not reading
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      prep_valid <= 1'b0;
      prep_done <= 1'b0;
      prep_buffer <= 1'b0;
      prep_base <= 8'd0;
    end else if (start_group) begin
      prep_valid <= ~group_last;
      prep_done <= 1'b0;
      prep_buffer <= ~prep_buffer;
      prep_base <= grid_base + BEAM_STEP;
    end else if (swap & prep_valid & ((prep_base != 8'd0) | ~grid_enable)) begin
      prep_valid <= 1'b0;
    end else if (start_run & track_enable) begin
      prep_valid <= 1'b0;
    end else if (start_prep) begin
      prep_valid <= 1'b1;
      prep_done <= 1'b0;
      prep_buffer <= scan_active & ~scan_buffer;
      prep_base <= 8'd0;
    end else if (prep_valid & generator_done) begin
      prep_done <= 1'b1;
    end
  end

  // Command the weight generator
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      generator_start <= 1'b0;
      generator_vector <= 1'b0;
      generator_beam <= 8'd0;
      generator_buffer <= 1'b0;
      generator_abort <= 1'b0;
    end else begin
      generator_start <= (start_group & ~group_last) | start_prep | (start_run & track_enable);
      generator_vector <= start_run;
      generator_beam <= start_run ? track_beam : (start_group ? grid_base + BEAM_STEP : 8'd0);
      generator_buffer <= start_group ? ~prep_buffer : (start_prep & scan_active & ~scan_buffer);
      generator_abort <= swap & prep_valid & ((prep_base != 8'd0) | ~grid_enable);
    end
  end

  // Run the sweeps of a tracking run
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_active <= 1'b0;
      run_ready <= 1'b0;
      run_flight <= 1'b0;
      run_cut <= 1'b0;
      run_iterations <= 6'd1;
      run_started <= 6'd0;
      run_beam <= 8'd0;
      run_tag <= 6'd0;
    end else begin
      if (start_run & track_enable) begin
        run_active <= 1'b1;
        run_ready <= 1'b0;
        run_flight <= 1'b0;
        run_cut <= 1'b0;
        run_iterations <= iterations;
        run_started <= 6'd0;
        run_beam <= track_beam;
        run_tag <= frozen_tag;
      end
      if (run_active & ~run_flight & (generator_done | vector_written)) begin
        run_ready <= 1'b1;
      end
      if (start_sweep) begin
        run_started <= run_started + 6'd1;
        run_flight <= 1'b1;
        run_ready <= 1'b0;
      end
      if (run_decide) begin
        run_flight <= 1'b0;
      end
      if (run_finish | (swap & run_more)) begin
        run_active <= 1'b0;
      end
      if (swap & run_flight & ~loop_norm) begin
        run_cut <= 1'b1;
      end
    end
  end

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      sweep_start <= 1'b0;
      sweep_tag <= 6'd0;
      sweep_beam <= 8'd0;
      sweep_number <= 6'd0;
    end else begin
      sweep_start <= start_sweep;
      if (start_sweep) begin
        sweep_tag <= run_tag;
        sweep_beam <= run_beam;
        sweep_number <= run_started + 6'd1;
      end
    end
  end

  // Record work that a swap leaves unstarted
  assign grid_drop_now = swap & grid_pending;
  assign track_drop_now = swap & ((track_enable & (grid_pending | grid_wait_peak | run_wanted)) | run_more);
  assign track_drop_late = run_decide & (run_cut | swap) & ~loop_low & (run_started != run_iterations);
  assign drop_event = grid_drop_now | track_drop_now | track_drop_late;

  // Share the result FIFO, beam and peak words first
  assign track_word_grant = track_word_valid & ~power_word_valid;
  assign drop_write = drop_pending & ~power_word_valid & ~track_word_valid & room_for_one;
  assign reserved_write = power_word_valid | track_word_valid;
  assign fifo_write = reserved_write | drop_write;
  assign fifo_data = power_word_valid ? power_word : (track_word_valid ? track_word : drop_word);
  assign drop_word = {2'b11, drop_tag, drop_beam, 32'd0, drop_count, 5'd0, drop_track, drop_grid, 1'b0};

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      drop_pending <= 1'b0;
      drop_grid <= 1'b0;
      drop_track <= 1'b0;
      drop_count <= 8'd0;
      drop_tag <= 6'd0;
      drop_beam <= 8'd0;
    end else if (drop_event) begin
      drop_pending <= 1'b1;
      drop_grid <= (drop_grid & ~drop_write) | grid_drop_now;
      drop_track <= (drop_track & ~drop_write) | track_drop_now | track_drop_late;
      drop_count <= (drop_write | ~drop_pending) ? 8'd1 : drop_count + {7'd0, (drop_count != 8'd255)};
      drop_tag <= track_drop_late ? run_tag : frozen_tag;
      drop_beam <= track_beam;
    end else if (drop_write) begin
      drop_pending <= 1'b0;
      drop_grid <= 1'b0;
      drop_track <= 1'b0;
      drop_count <= 8'd0;
    end
  end

  // Reserve entries at each start and release one with each reserved word
  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      reserved <= 5'd0;
    end else begin
      reserved <= reserved + (start_group ? {1'b0, group_need} : 5'd0) + {4'd0, start_sweep} - {4'd0, reserved_write};
    end
  end

  // Report the state in STATUS
  assign dwells_done = dwell_count;
  assign active_half = half;
  assign frozen_exponent = exponent;
  assign grid_busy = grid_pending | grid_wait_peak | prep_valid | (scan_active & ~scan_mode);
  assign track_busy = (run_wanted & track_enable) | run_active | loop_busy | word_busy;

endmodule
