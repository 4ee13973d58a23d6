// Chlorite-BTP top level
module chlorite_btp #(
  // Equal to the partitions' own BEAMS, which the top does not override
  parameter BEAMS = 3
) (
  input  wire         clk_core,
  input  wire         rst_core_n,
  input  wire         clk_reg,
  input  wire         rst_reg_n,
  input  wire         snap_valid,
  input  wire [511:0] snap_data,
  output wire         snap_ready,
  output wire         res_valid,
  output wire [63:0]  res_data,
  input  wire         res_ready,
  input  wire         reg_req,
  input  wire         reg_write,
  input  wire [7:0]   reg_addr,
  input  wire [31:0]  reg_wdata,
  output wire         reg_ack,
  output wire [31:0]  reg_rdata,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out
);

  localparam WEIGHT_BITS = 24 * BEAMS;

  // Resets
  wire core_reset_n;
  wire register_reset_n;

  // Register crossing and register fields
  wire         req_level;
  wire         hold_write;
  wire [7:0]   hold_addr;
  wire [31:0]  hold_wdata;
  wire         ack_level;
  wire [31:0]  read_hold;
  wire         core_reset_flag;
  wire         grid_enable;
  wire         track_enable;
  wire         follow_peak;
  wire [7:0]   dwell_length;
  wire [5:0]   iterations;
  wire [7:0]   track_beam;
  wire [31:0]  norm_floor;
  wire [383:0] cal_phases;
  wire         track_beam_load;
  wire [7:0]   track_beam_value;
  wire [15:0]  dwells_done;
  wire         active_half;
  wire [4:0]   frozen_exponent;
  wire         grid_busy;
  wire         track_busy;
  wire [4:0]   fifo_level;
  wire [7:0]   peak_beam;
  wire         peak_exists;

  // Snapshot stream
  wire         stream_valid;
  wire [7:0]   stream_addr;
  wire [63:0]  stream_row;
  wire [15:0]  stream_col;

  // Hub registers towards the spine
  wire         hub_acc_valid;
  wire [7:0]   hub_acc_addr;
  wire         hub_acc_first;
  wire         hub_acc_last;
  wire         hub_cfg_bank;
  wire [63:0]  hub_acc_row;
  wire [15:0]  hub_acc_col;
  wire         hub_swp_valid;
  wire [7:0]   hub_swp_addr;
  wire         hub_swp_mode;
  wire         hub_swp_half;
  wire [4:0]   hub_swp_exponent;
  wire         hub_swp_buffer;
  wire         hub_swp_fast;
  wire [WEIGHT_BITS-1:0] hub_swp_weight;

  // Spine to partition
  wire [3:0]   acc_valid;
  wire [31:0]  acc_addr;
  wire [3:0]   acc_first;
  wire [3:0]   acc_last;
  wire [63:0]  acc_row;
  wire [63:0]  acc_col;
  wire [3:0]   cfg_bank;
  wire [3:0]   swp_valid;
  wire [31:0]  swp_addr;
  wire [3:0]   swp_mode;
  wire [3:0]   swp_half;
  wire [19:0]  swp_exponent;
  wire [4*WEIGHT_BITS-1:0] swp_weight;

  // Partition to spine
  wire [3:0]   row_valid;
  wire [239:0] row_data;
  wire [3:0]   pwr_valid;
  wire [191:0] pwr_data;
  wire [3:0]   diag_valid;
  wire [95:0]  diag_max;

  // Spine to hub
  wire [3:0]   spine_row_valid;
  wire [239:0] spine_row_data;
  wire [3:0]   spine_pwr_valid;
  wire [191:0] spine_pwr_data;
  wire [3:0]   spine_diag_valid;
  wire [95:0]  spine_diag_max;

  // Partition scan chains
  wire [3:0]   part0_scan_out;
  wire [3:0]   part1_scan_out;
  wire [3:0]   part2_scan_out;
  wire [3:0]   part3_scan_out;

  // Weight generator
  wire         generator_start;
  wire         generator_vector;
  wire [7:0]   generator_beam;
  wire         generator_buffer;
  wire         generator_abort;
  wire         generator_busy;
  wire         generator_done;
  wire         generator_write;
  wire         generator_write_buffer;
  wire [4:0]   generator_word;
  wire [WEIGHT_BITS-1:0] generator_data;

  // Power path
  wire [5:0]   power_tag;
  wire [7:0]   power_base;
  wire [2:0]   power_count;
  wire         power_last;
  wire         beam_valid;
  wire [5:0]   beam_tag;
  wire [7:0]   beam_number;
  wire [47:0]  beam_power;
  wire         beam_first;
  wire         beam_final;
  wire         power_word_valid;
  wire [63:0]  power_word;
  wire         peak_done;

  // Tracking loop
  wire         sweep_start;
  wire [5:0]   sweep_tag;
  wire [7:0]   sweep_beam;
  wire [5:0]   sweep_number;
  wire         product_write;
  wire [4:0]   product_word_low;
  wire [59:0]  product_low;
  wire [4:0]   product_word_high;
  wire [59:0]  product_high;
  wire         readback_valid;
  wire [4:0]   readback_index;
  wire         readback_out_valid;
  wire [59:0]  readback_data;
  wire         vector_valid;
  wire [4:0]   vector_index;
  wire [23:0]  vector_data;
  wire         loop_norm;
  wire         loop_low;
  wire         fast_window;
  wire         vector_written;
  wire         loop_busy;
  wire         word_busy;
  wire         track_word_valid;
  wire [63:0]  track_word;
  wire         track_word_grant;

  // Result FIFO
  wire         fifo_write;
  wire [63:0]  fifo_data;

  // Synchronize the resets
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_register_reset (
    .clk       (clk_reg),
    .rst_in_n  (rst_reg_n),
    .test_mode (test_mode),
    .rst_out_n (register_reset_n)
  );

  // Register port and register file
  register_port u_register_port (
    .clk_reg         (clk_reg),
    .rst_reg_n       (register_reset_n),
    .test_mode       (test_mode),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .req_level       (req_level),
    .hold_write      (hold_write),
    .hold_addr       (hold_addr),
    .hold_wdata      (hold_wdata),
    .ack_level       (ack_level),
    .read_hold       (read_hold),
    .core_reset_flag (core_reset_flag)
  );

  register_file #(
    .BEAMS (BEAMS)
  ) u_register_file (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .test_mode        (test_mode),
    .req_level        (req_level),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .ack_level        (ack_level),
    .read_hold        (read_hold),
    .core_reset_flag  (core_reset_flag),
    .grid_enable      (grid_enable),
    .track_enable     (track_enable),
    .follow_peak      (follow_peak),
    .dwell_length     (dwell_length),
    .iterations       (iterations),
    .track_beam       (track_beam),
    .norm_floor       (norm_floor),
    .cal_phases       (cal_phases),
    .track_beam_load  (track_beam_load),
    .track_beam_value (track_beam_value),
    .dwells_done      (dwells_done),
    .active_half      (active_half),
    .frozen_exponent  (frozen_exponent),
    .grid_busy        (grid_busy),
    .track_busy       (track_busy),
    .fifo_level       (fifo_level),
    .peak_beam        (peak_beam),
    .peak_exists      (peak_exists)
  );

  // Snapshot buffer
  snapshot_buffer u_snapshot_buffer (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .test_mode    (test_mode),
    .snap_valid   (snap_valid),
    .snap_data    (snap_data),
    .snap_ready   (snap_ready),
    .stream_valid (stream_valid),
    .stream_addr  (stream_addr),
    .stream_row   (stream_row),
    .stream_col   (stream_col)
  );

  // Dwell sequencer, with partition 0's valids standing for all four partitions in lockstep
  dwell_sequencer #(
    .BEAMS (BEAMS)
  ) u_sequencer (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .stream_valid     (stream_valid),
    .stream_addr      (stream_addr),
    .stream_row       (stream_row),
    .stream_col       (stream_col),
    .acc_valid        (hub_acc_valid),
    .acc_addr         (hub_acc_addr),
    .acc_first        (hub_acc_first),
    .acc_last         (hub_acc_last),
    .cfg_bank         (hub_cfg_bank),
    .acc_row          (hub_acc_row),
    .acc_col          (hub_acc_col),
    .swp_valid        (hub_swp_valid),
    .swp_addr         (hub_swp_addr),
    .swp_mode         (hub_swp_mode),
    .swp_half         (hub_swp_half),
    .swp_exponent     (hub_swp_exponent),
    .swp_buffer       (hub_swp_buffer),
    .swp_fast         (hub_swp_fast),
    .diag_valid       (spine_diag_valid[0]),
    .diag_max         (spine_diag_max),
    .grid_enable      (grid_enable),
    .track_enable     (track_enable),
    .dwell_length     (dwell_length),
    .iterations       (iterations),
    .track_beam       (track_beam),
    .generator_start  (generator_start),
    .generator_vector (generator_vector),
    .generator_beam   (generator_beam),
    .generator_buffer (generator_buffer),
    .generator_abort  (generator_abort),
    .generator_busy   (generator_busy),
    .generator_done   (generator_done),
    .power_tag        (power_tag),
    .power_base       (power_base),
    .power_count      (power_count),
    .power_last       (power_last),
    .power_word_valid (power_word_valid),
    .power_word       (power_word),
    .peak_done        (peak_done),
    .sweep_start      (sweep_start),
    .sweep_tag        (sweep_tag),
    .sweep_beam       (sweep_beam),
    .sweep_number     (sweep_number),
    .loop_norm        (loop_norm),
    .loop_low         (loop_low),
    .fast_window      (fast_window),
    .vector_written   (vector_written),
    .loop_busy        (loop_busy),
    .word_busy        (word_busy),
    .track_word_valid (track_word_valid),
    .track_word       (track_word),
    .track_word_grant (track_word_grant),
    .fifo_level       (fifo_level),
    .fifo_write       (fifo_write),
    .fifo_data        (fifo_data),
    .dwells_done      (dwells_done),
    .active_half      (active_half),
    .frozen_exponent  (frozen_exponent),
    .grid_busy        (grid_busy),
    .track_busy       (track_busy)
  );

  // Weight generator and weight store
  weight_generator #(
    .BEAMS (BEAMS)
  ) u_weight_generator (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .start        (generator_start),
    .start_vector (generator_vector),
    .start_beam   (generator_beam),
    .start_buffer (generator_buffer),
    .abort        (generator_abort),
    .cal_phases   (cal_phases),
    .busy         (generator_busy),
    .done         (generator_done),
    .write_valid  (generator_write),
    .write_buffer (generator_write_buffer),
    .write_word   (generator_word),
    .write_data   (generator_data)
  );

  weight_store #(
    .BEAMS (BEAMS)
  ) u_weight_store (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .read_valid         (hub_swp_valid),
    .read_address       (hub_swp_addr),
    .read_mode          (hub_swp_mode),
    .read_buffer        (hub_swp_buffer),
    .read_fast          (hub_swp_fast),
    .generator_write    (generator_write),
    .generator_buffer   (generator_write_buffer),
    .generator_word     (generator_word),
    .generator_data     (generator_data),
    .vector_valid       (vector_valid),
    .vector_index       (vector_index),
    .vector_data        (vector_data),
    .product_write      (product_write),
    .product_word_low   (product_word_low),
    .product_low        (product_low),
    .product_word_high  (product_word_high),
    .product_high       (product_high),
    .readback_valid     (readback_valid),
    .readback_index     (readback_index),
    .readback_out_valid (readback_out_valid),
    .readback_data      (readback_data),
    .broadcast_weight   (hub_swp_weight)
  );

  // Tracking loop
  track_controller u_track (
    .clk_core           (clk_core),
    .rst_core_n         (core_reset_n),
    .sweep_start        (sweep_start),
    .sweep_tag          (sweep_tag),
    .sweep_beam         (sweep_beam),
    .sweep_number       (sweep_number),
    .row_valid          (spine_row_valid[0]),
    .row_data           (spine_row_data),
    .product_write      (product_write),
    .product_word_low   (product_word_low),
    .product_low        (product_low),
    .product_word_high  (product_word_high),
    .product_high       (product_high),
    .readback_valid     (readback_valid),
    .readback_index     (readback_index),
    .readback_out_valid (readback_out_valid),
    .readback_data      (readback_data),
    .vector_valid       (vector_valid),
    .vector_index       (vector_index),
    .vector_data        (vector_data),
    .norm_floor         (norm_floor),
    .cal_phases         (cal_phases),
    .loop_norm          (loop_norm),
    .loop_low           (loop_low),
    .fast_window        (fast_window),
    .vector_written     (vector_written),
    .loop_busy          (loop_busy),
    .word_busy          (word_busy),
    .word_valid         (track_word_valid),
    .word_data          (track_word),
    .word_grant         (track_word_grant)
  );

  // Beam power reduction and peak search
  power_reduction u_power (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .pwr_valid   (spine_pwr_valid[0]),
    .pwr_data    (spine_pwr_data),
    .group_tag   (power_tag),
    .group_base  (power_base),
    .group_count (power_count),
    .group_last  (power_last),
    .beam_valid  (beam_valid),
    .beam_tag    (beam_tag),
    .beam_number (beam_number),
    .beam_power  (beam_power),
    .beam_first  (beam_first),
    .beam_final  (beam_final)
  );

  peak_search u_peak (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .beam_valid       (beam_valid),
    .beam_tag         (beam_tag),
    .beam_number      (beam_number),
    .beam_power       (beam_power),
    .beam_first       (beam_first),
    .beam_final       (beam_final),
    .follow_peak      (follow_peak),
    .word_valid       (power_word_valid),
    .word_data        (power_word),
    .peak_done        (peak_done),
    .track_beam_load  (track_beam_load),
    .track_beam_value (track_beam_value),
    .peak_beam        (peak_beam),
    .peak_exists      (peak_exists)
  );

  // Result FIFO
  result_fifo u_result_fifo (
    .clk_core    (clk_core),
    .rst_core_n  (core_reset_n),
    .test_mode   (test_mode),
    .write_valid (fifo_write),
    .write_data  (fifo_data),
    .level       (fifo_level),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  // Spine stages, one beside each partition
  spine_stage #(
    .BEAMS (BEAMS)
  ) u_spine0 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .hub_acc_valid    (hub_acc_valid),
    .hub_acc_addr     (hub_acc_addr),
    .hub_acc_first    (hub_acc_first),
    .hub_acc_last     (hub_acc_last),
    .hub_acc_row      (hub_acc_row[15:0]),
    .hub_acc_col      (hub_acc_col),
    .hub_cfg_bank     (hub_cfg_bank),
    .hub_swp_valid    (hub_swp_valid),
    .hub_swp_addr     (hub_swp_addr),
    .hub_swp_mode     (hub_swp_mode),
    .hub_swp_half     (hub_swp_half),
    .hub_swp_exponent (hub_swp_exponent),
    .hub_swp_weight   (hub_swp_weight),
    .acc_valid        (acc_valid[0]),
    .acc_addr         (acc_addr[7:0]),
    .acc_first        (acc_first[0]),
    .acc_last         (acc_last[0]),
    .acc_row          (acc_row[15:0]),
    .acc_col          (acc_col[15:0]),
    .cfg_bank         (cfg_bank[0]),
    .swp_valid        (swp_valid[0]),
    .swp_addr         (swp_addr[7:0]),
    .swp_mode         (swp_mode[0]),
    .swp_half         (swp_half[0]),
    .swp_exponent     (swp_exponent[4:0]),
    .swp_weight       (swp_weight[WEIGHT_BITS-1:0]),
    .row_valid        (row_valid[0]),
    .row_data         (row_data[59:0]),
    .pwr_valid        (pwr_valid[0]),
    .pwr_data         (pwr_data[47:0]),
    .diag_valid       (diag_valid[0]),
    .diag_max         (diag_max[23:0]),
    .hub_row_valid    (spine_row_valid[0]),
    .hub_row_data     (spine_row_data[59:0]),
    .hub_pwr_valid    (spine_pwr_valid[0]),
    .hub_pwr_data     (spine_pwr_data[47:0]),
    .hub_diag_valid   (spine_diag_valid[0]),
    .hub_diag_max     (spine_diag_max[23:0])
  );

  spine_stage #(
    .BEAMS (BEAMS)
  ) u_spine1 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .hub_acc_valid    (hub_acc_valid),
    .hub_acc_addr     (hub_acc_addr),
    .hub_acc_first    (hub_acc_first),
    .hub_acc_last     (hub_acc_last),
    .hub_acc_row      (hub_acc_row[31:16]),
    .hub_acc_col      (hub_acc_col),
    .hub_cfg_bank     (hub_cfg_bank),
    .hub_swp_valid    (hub_swp_valid),
    .hub_swp_addr     (hub_swp_addr),
    .hub_swp_mode     (hub_swp_mode),
    .hub_swp_half     (hub_swp_half),
    .hub_swp_exponent (hub_swp_exponent),
    .hub_swp_weight   (hub_swp_weight),
    .acc_valid        (acc_valid[1]),
    .acc_addr         (acc_addr[15:8]),
    .acc_first        (acc_first[1]),
    .acc_last         (acc_last[1]),
    .acc_row          (acc_row[31:16]),
    .acc_col          (acc_col[31:16]),
    .cfg_bank         (cfg_bank[1]),
    .swp_valid        (swp_valid[1]),
    .swp_addr         (swp_addr[15:8]),
    .swp_mode         (swp_mode[1]),
    .swp_half         (swp_half[1]),
    .swp_exponent     (swp_exponent[9:5]),
    .swp_weight       (swp_weight[2*WEIGHT_BITS-1:WEIGHT_BITS]),
    .row_valid        (row_valid[1]),
    .row_data         (row_data[119:60]),
    .pwr_valid        (pwr_valid[1]),
    .pwr_data         (pwr_data[95:48]),
    .diag_valid       (diag_valid[1]),
    .diag_max         (diag_max[47:24]),
    .hub_row_valid    (spine_row_valid[1]),
    .hub_row_data     (spine_row_data[119:60]),
    .hub_pwr_valid    (spine_pwr_valid[1]),
    .hub_pwr_data     (spine_pwr_data[95:48]),
    .hub_diag_valid   (spine_diag_valid[1]),
    .hub_diag_max     (spine_diag_max[47:24])
  );

  spine_stage #(
    .BEAMS (BEAMS)
  ) u_spine2 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .hub_acc_valid    (hub_acc_valid),
    .hub_acc_addr     (hub_acc_addr),
    .hub_acc_first    (hub_acc_first),
    .hub_acc_last     (hub_acc_last),
    .hub_acc_row      (hub_acc_row[47:32]),
    .hub_acc_col      (hub_acc_col),
    .hub_cfg_bank     (hub_cfg_bank),
    .hub_swp_valid    (hub_swp_valid),
    .hub_swp_addr     (hub_swp_addr),
    .hub_swp_mode     (hub_swp_mode),
    .hub_swp_half     (hub_swp_half),
    .hub_swp_exponent (hub_swp_exponent),
    .hub_swp_weight   (hub_swp_weight),
    .acc_valid        (acc_valid[2]),
    .acc_addr         (acc_addr[23:16]),
    .acc_first        (acc_first[2]),
    .acc_last         (acc_last[2]),
    .acc_row          (acc_row[47:32]),
    .acc_col          (acc_col[47:32]),
    .cfg_bank         (cfg_bank[2]),
    .swp_valid        (swp_valid[2]),
    .swp_addr         (swp_addr[23:16]),
    .swp_mode         (swp_mode[2]),
    .swp_half         (swp_half[2]),
    .swp_exponent     (swp_exponent[14:10]),
    .swp_weight       (swp_weight[3*WEIGHT_BITS-1:2*WEIGHT_BITS]),
    .row_valid        (row_valid[2]),
    .row_data         (row_data[179:120]),
    .pwr_valid        (pwr_valid[2]),
    .pwr_data         (pwr_data[143:96]),
    .diag_valid       (diag_valid[2]),
    .diag_max         (diag_max[71:48]),
    .hub_row_valid    (spine_row_valid[2]),
    .hub_row_data     (spine_row_data[179:120]),
    .hub_pwr_valid    (spine_pwr_valid[2]),
    .hub_pwr_data     (spine_pwr_data[143:96]),
    .hub_diag_valid   (spine_diag_valid[2]),
    .hub_diag_max     (spine_diag_max[71:48])
  );

  spine_stage #(
    .BEAMS (BEAMS)
  ) u_spine3 (
    .clk_core         (clk_core),
    .rst_core_n       (core_reset_n),
    .hub_acc_valid    (hub_acc_valid),
    .hub_acc_addr     (hub_acc_addr),
    .hub_acc_first    (hub_acc_first),
    .hub_acc_last     (hub_acc_last),
    .hub_acc_row      (hub_acc_row[63:48]),
    .hub_acc_col      (hub_acc_col),
    .hub_cfg_bank     (hub_cfg_bank),
    .hub_swp_valid    (hub_swp_valid),
    .hub_swp_addr     (hub_swp_addr),
    .hub_swp_mode     (hub_swp_mode),
    .hub_swp_half     (hub_swp_half),
    .hub_swp_exponent (hub_swp_exponent),
    .hub_swp_weight   (hub_swp_weight),
    .acc_valid        (acc_valid[3]),
    .acc_addr         (acc_addr[31:24]),
    .acc_first        (acc_first[3]),
    .acc_last         (acc_last[3]),
    .acc_row          (acc_row[63:48]),
    .acc_col          (acc_col[63:48]),
    .cfg_bank         (cfg_bank[3]),
    .swp_valid        (swp_valid[3]),
    .swp_addr         (swp_addr[31:24]),
    .swp_mode         (swp_mode[3]),
    .swp_half         (swp_half[3]),
    .swp_exponent     (swp_exponent[19:15]),
    .swp_weight       (swp_weight[4*WEIGHT_BITS-1:3*WEIGHT_BITS]),
    .row_valid        (row_valid[3]),
    .row_data         (row_data[239:180]),
    .pwr_valid        (pwr_valid[3]),
    .pwr_data         (pwr_data[191:144]),
    .diag_valid       (diag_valid[3]),
    .diag_max         (diag_max[95:72]),
    .hub_row_valid    (spine_row_valid[3]),
    .hub_row_data     (spine_row_data[239:180]),
    .hub_pwr_valid    (spine_pwr_valid[3]),
    .hub_pwr_data     (spine_pwr_data[191:144]),
    .hub_diag_valid   (spine_diag_valid[3]),
    .hub_diag_max     (spine_diag_max[95:72])
  );

  // Covariance partitions
  cov_partition u_part0 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .acc_valid    (acc_valid[0]),
    .acc_addr     (acc_addr[7:0]),
    .acc_first    (acc_first[0]),
    .acc_last     (acc_last[0]),
    .acc_row      (acc_row[15:0]),
    .acc_col      (acc_col[15:0]),
    .cfg_bank     (cfg_bank[0]),
    .cfg_index    (2'd0),
    .swp_valid    (swp_valid[0]),
    .swp_addr     (swp_addr[7:0]),
    .swp_mode     (swp_mode[0]),
    .swp_half     (swp_half[0]),
    .swp_exponent (swp_exponent[4:0]),
    .swp_weight   (swp_weight[WEIGHT_BITS-1:0]),
    .row_valid    (row_valid[0]),
    .row_data     (row_data[59:0]),
    .pwr_valid    (pwr_valid[0]),
    .pwr_data     (pwr_data[47:0]),
    .diag_valid   (diag_valid[0]),
    .diag_max     (diag_max[23:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (part0_scan_out)
  );

  cov_partition u_part1 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .acc_valid    (acc_valid[1]),
    .acc_addr     (acc_addr[15:8]),
    .acc_first    (acc_first[1]),
    .acc_last     (acc_last[1]),
    .acc_row      (acc_row[31:16]),
    .acc_col      (acc_col[31:16]),
    .cfg_bank     (cfg_bank[1]),
    .cfg_index    (2'd1),
    .swp_valid    (swp_valid[1]),
    .swp_addr     (swp_addr[15:8]),
    .swp_mode     (swp_mode[1]),
    .swp_half     (swp_half[1]),
    .swp_exponent (swp_exponent[9:5]),
    .swp_weight   (swp_weight[2*WEIGHT_BITS-1:WEIGHT_BITS]),
    .row_valid    (row_valid[1]),
    .row_data     (row_data[119:60]),
    .pwr_valid    (pwr_valid[1]),
    .pwr_data     (pwr_data[95:48]),
    .diag_valid   (diag_valid[1]),
    .diag_max     (diag_max[47:24]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part0_scan_out),
    .scan_out     (part1_scan_out)
  );

  cov_partition u_part2 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .acc_valid    (acc_valid[2]),
    .acc_addr     (acc_addr[23:16]),
    .acc_first    (acc_first[2]),
    .acc_last     (acc_last[2]),
    .acc_row      (acc_row[47:32]),
    .acc_col      (acc_col[47:32]),
    .cfg_bank     (cfg_bank[2]),
    .cfg_index    (2'd2),
    .swp_valid    (swp_valid[2]),
    .swp_addr     (swp_addr[23:16]),
    .swp_mode     (swp_mode[2]),
    .swp_half     (swp_half[2]),
    .swp_exponent (swp_exponent[14:10]),
    .swp_weight   (swp_weight[3*WEIGHT_BITS-1:2*WEIGHT_BITS]),
    .row_valid    (row_valid[2]),
    .row_data     (row_data[179:120]),
    .pwr_valid    (pwr_valid[2]),
    .pwr_data     (pwr_data[143:96]),
    .diag_valid   (diag_valid[2]),
    .diag_max     (diag_max[71:48]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part1_scan_out),
    .scan_out     (part2_scan_out)
  );

  cov_partition u_part3 (
    .clk_core     (clk_core),
    .rst_core_n   (core_reset_n),
    .acc_valid    (acc_valid[3]),
    .acc_addr     (acc_addr[31:24]),
    .acc_first    (acc_first[3]),
    .acc_last     (acc_last[3]),
    .acc_row      (acc_row[63:48]),
    .acc_col      (acc_col[63:48]),
    .cfg_bank     (cfg_bank[3]),
    .cfg_index    (2'd3),
    .swp_valid    (swp_valid[3]),
    .swp_addr     (swp_addr[31:24]),
    .swp_mode     (swp_mode[3]),
    .swp_half     (swp_half[3]),
    .swp_exponent (swp_exponent[19:15]),
    .swp_weight   (swp_weight[4*WEIGHT_BITS-1:3*WEIGHT_BITS]),
    .row_valid    (row_valid[3]),
    .row_data     (row_data[239:180]),
    .pwr_valid    (pwr_valid[3]),
    .pwr_data     (pwr_data[191:144]),
    .diag_valid   (diag_valid[3]),
    .diag_max     (diag_max[95:72]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (part2_scan_out),
    .scan_out     (part3_scan_out)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = 4'd0;

endmodule
