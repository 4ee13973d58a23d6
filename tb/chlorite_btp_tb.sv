// Chlorite-BTP top-level testbench
`timescale 1ns/1ps

module chlorite_btp_tb;

  // Register indices
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] DWELL_LEN = 8'h01;
  localparam logic [7:0] ITERATIONS = 8'h02;
  localparam logic [7:0] TRACK_BEAM = 8'h03;
  localparam logic [7:0] NORM_FLOOR = 8'h04;
  localparam logic [7:0] BEAMS = 8'h05;
  localparam logic [7:0] STATUS = 8'h06;
  localparam logic [7:0] PEAK = 8'h07;
  localparam logic [7:0] CAL_PHASE = 8'h20;

  // Result monitor modes
  localparam int FORBID = 0;
  localparam int CHECK = 1;
  localparam int COLLECT = 2;

  // res_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_STRETCHES = 3;
  localparam int READY_PACED = 4;
  localparam int READY_COUNTED = 5;

  // A request that waits longer than this many clk_reg cycles, with the core out of reset, has timed out
  localparam int REGISTER_TIMEOUT = 64;

  localparam int CONFIG_SIZE = 1024;
  localparam int SNAPSHOT_SIZE = 1024;
  localparam int DWELL_SIZE = 256;

  // Run settings
  string test_name = "";
  string case_root = "tests/cases";
  int unsigned seed = 1;
  longint watchdog_cycles = 0;
  bit failed = 1'b0;

  // Clocks
  real core_period_ns = 7.41;
  real register_period_ns = 20.0;
  real register_phase_ns = 3.3;
  reg clk_core = 1'b0;
  reg clk_reg = 1'b0;
  longint core_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime register_edge_time = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
      if (clk_core)
        core_edge_time = $realtime;
    end
  end

  // clk_reg starts at an odd phase so that its edges drift through the core cycle
  initial begin
    void'($value$plusargs("reg_phase_ns=%f", register_phase_ns));
    #(register_phase_ns);
    forever begin
      clk_reg = 1'b1;
      register_edge_time = $realtime;
      #(register_period_ns / 2.0);
      clk_reg = 1'b0;
      #(register_period_ns / 2.0);
    end
  end

  // Design ports
  reg rst_core_n = 1'b1;
  reg rst_reg_n = 1'b1;
  reg snap_valid = 1'b0;
  reg [511:0] snap_data = 512'd0;
  wire snap_ready;
  wire res_valid;
  wire [63:0] res_data;
  reg res_ready = 1'b0;
  reg reg_req = 1'b0;
  reg reg_write = 1'b0;
  reg [7:0] reg_addr = 8'd0;
  reg [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [3:0] scan_out;

  chlorite_btp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .snap_valid (snap_valid),
    .snap_data  (snap_data),
    .snap_ready (snap_ready),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out)
  );

  result_monitor u_results (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_ready  (res_ready)
  );

  register_port_checker u_register_checker (
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .rst_core_n (rst_core_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata)
  );

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
  endfunction

  // Random numbers, repeatable from +seed
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Cycle count, watchdog and core-reset checks
  bit core_armed = 1'b0;
  bit register_armed = 1'b0;

  always @(negedge rst_core_n) core_armed = 1'b1;

  always @(negedge rst_reg_n) register_armed = 1'b1;

  // Outputs move only at their clock's rising edge or with their reset; the inputs change at the falling edge
  always @(snap_ready or res_valid or res_data)
    if (core_armed && rst_core_n && $realtime != core_edge_time)
      fail($sformatf("snap_ready, res_valid or res_data changed at %0.3f ns, between clk_core edges", $realtime));

  always @(reg_ack or reg_rdata)
    if (register_armed && rst_reg_n && $realtime != register_edge_time)
      fail($sformatf("reg_ack or reg_rdata changed at %0.3f ns, between clk_reg edges", $realtime));

  always @(posedge clk_core) begin
    core_cycle++;
    if (watchdog_cycles > 0 && core_cycle > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d clk_core cycles, with %0d of %0d words, %0d of %0d status words and %0d snapshots taken",
                     test_name, watchdog_cycles, u_results.expect_seen, u_results.expect_count,
                     u_results.status_seen, u_results.status_count, feed_accepted));
    if (core_armed && !rst_core_n && snap_ready)
      fail("snap_ready is high while the core is in reset");
  end

  // Case files
  reg [39:0] config_entries [0:CONFIG_SIZE-1];
  reg [511:0] snapshot_entries [0:SNAPSHOT_SIZE-1];
  reg [31:0] dwell_entries [0:DWELL_SIZE-1];
  int config_count = 0;
  int snapshot_count = 0;
  int dwell_count = 0;

  function automatic void require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(handle);
  endfunction

  task automatic load_case(input string name);
    string folder;
    int snapshots;
    int words;
    folder = {case_root, "/", name};
    require_file({folder, "/config.hex"});
    require_file({folder, "/snap.hex"});
    require_file({folder, "/dwells.hex"});
    $readmemh({folder, "/config.hex"}, config_entries);
    $readmemh({folder, "/snap.hex"}, snapshot_entries);
    $readmemh({folder, "/dwells.hex"}, dwell_entries);
    config_count = int'(config_entries[0]);
    snapshot_count = int'(snapshot_entries[0]);
    dwell_count = int'(dwell_entries[0]);
    if (config_count < 0 || config_count >= CONFIG_SIZE || snapshot_count < 0 || snapshot_count >= SNAPSHOT_SIZE
        || dwell_count < 1 || dwell_count >= DWELL_SIZE)
      fail($sformatf("case %s has counts the bench cannot take: %0d writes, %0d snapshots, %0d dwells",
                     name, config_count, snapshot_count, dwell_count));
    u_results.load(folder);

    // Check that the files agree
    snapshots = 0;
    words = 0;
    for (int dwell = 1; dwell <= dwell_count; dwell++) begin
      snapshots += int'(dwell_entries[dwell][31:16]);
      words += int'(dwell_entries[dwell][15:0]);
    end
    if (snapshots != snapshot_count || words != u_results.expect_count)
      fail($sformatf("case %s: dwells.hex gives %0d snapshots and %0d words, the files hold %0d and %0d",
                     name, snapshots, words, snapshot_count, u_results.expect_count));
    $display("case %s: %0d register writes, %0d snapshots in %0d dwells, %0d words, %0d status words",
             name, config_count, snapshot_count, dwell_count, u_results.expect_count, u_results.status_count);
  endtask

  // Snapshot source: presents entry feed_first + (feed_accepted mod feed_wrap) until feed_target are accepted
  bit feed_on = 1'b0;
  int feed_first = 0;
  int feed_wrap = 1;
  int feed_target = 0;
  int feed_accepted = 0;
  longint accept_cycle [0:SNAPSHOT_SIZE-1];

  // The source holds snap_valid low for feed_pause cycles after each accepted snapshot
  int feed_pause = 0;
  int pause_left = 0;

  realtime first_accept_time = 0.0;

  always @(posedge clk_core) begin
    if (snap_valid && snap_ready) begin
      if (feed_accepted < SNAPSHOT_SIZE)
        accept_cycle[feed_accepted] = core_cycle;
      if (feed_accepted == 0)
        first_accept_time = $realtime;
      feed_accepted++;
      pause_left = feed_pause;
    end
  end

  always @(negedge clk_core) begin
    if (pause_left > 0) begin
      pause_left--;
      snap_valid <= 1'b0;
    end else if (feed_on && (feed_target < 0 || feed_accepted < feed_target)) begin
      snap_valid <= 1'b1;
      snap_data <= snapshot_entries[1 + feed_first + feed_accepted % feed_wrap];
    end else begin
      snap_valid <= 1'b0;
    end
  end

  // Set up the source a quarter cycle after the rising edge
  task automatic to_quarter_cycle();
    @(posedge clk_core);
    #(core_period_ns / 4.0);
  endtask

  task automatic start_feed(input int first, input int wrap, input int target);
    to_quarter_cycle();
    feed_first = first;
    feed_wrap = wrap;
    feed_target = target;
    feed_accepted = 0;
    feed_on = 1'b1;
  endtask

  task automatic extend_feed(input int target);
    to_quarter_cycle();
    feed_target = target;
  endtask

  task automatic stop_feed();
    to_quarter_cycle();
    feed_on = 1'b0;
  endtask

  // res_ready driver
  int ready_mode = READY_HIGH;
  int stretch_left = 0;
  bit stretch_toggles = 1'b0;

  // READY_PACED spaces transfers ready_gap cycles apart, READY_COUNTED lets release_left more words out
  int ready_gap = 100;
  int gap_left = 0;
  int release_left = 0;

  always @(posedge clk_core) begin
    if (res_valid && res_ready) begin
      gap_left = ready_gap - 1;
      if (release_left > 0)
        release_left--;
    end
  end

  always @(negedge clk_core) begin
    case (ready_mode)
      READY_HIGH: res_ready <= 1'b1;
      READY_LOW: res_ready <= 1'b0;
      READY_TOGGLE: res_ready <= next_random() % 3 != 0;
      READY_PACED: begin
        if (gap_left > 0) begin
          gap_left--;
          res_ready <= 1'b0;
        end else begin
          res_ready <= 1'b1;
        end
      end
      READY_COUNTED: res_ready <= release_left > 0;
      default: begin
        if (stretch_left > 0) begin
          stretch_left--;
          if (stretch_toggles)
            res_ready <= next_random() % 2 == 0;
        end else if (res_ready || stretch_toggles) begin
          stretch_left = random_range(200, 2500);
          stretch_toggles = 1'b0;
          res_ready <= 1'b0;
        end else begin
          stretch_left = random_range(1, 800);
          stretch_toggles = next_random() % 3 == 0;
          res_ready <= 1'b1;
        end
      end
    endcase
  end

  // Register port driver, four-phase on clk_reg
  longint register_accesses = 0;
  int last_wait = 0;
  realtime ack_rise_time = 0.0;

  always @(posedge reg_ack) ack_rise_time = $realtime;

  // Move off a clk_reg edge before an input changes between edges
  task automatic leave_register_edge();
    real offset;
    offset = $realtime - register_phase_ns;
    offset = offset - register_period_ns * $floor(offset / register_period_ns);
    if (offset < 0.05 || offset > register_period_ns - 0.05 || (offset > register_period_ns / 2.0 - 0.05 && offset < register_period_ns / 2.0 + 0.05))
      #0.1;
  endtask

  // Inputs change at the falling edge, because Verilator lets a task's drive at the rising edge reach
  // the design's flops at that same edge. at_once raises the request at the current time instead.
  task automatic register_access(input bit write, input logic [7:0] index, input logic [31:0] data,
                                 output logic [31:0] read_data, input bit at_once = 1'b0);
    int waited;
    string kind;
    kind = "read";
    if (write)
      kind = "write";
    if (at_once) begin
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = index;
      reg_wdata = data;
    end else begin
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = index;
      reg_wdata = data;
    end
    register_accesses++;

    // Wait for the acknowledge, not counting cycles of core reset
    waited = 0;
    last_wait = 0;
    do begin
      @(posedge clk_reg);
      last_wait++;
      if (rst_core_n)
        waited++;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("register %s of index %h: no reg_ack after %0d clk_reg cycles",
                       kind, index, REGISTER_TIMEOUT));
    end while (!reg_ack);
    read_data = reg_rdata;
    @(negedge clk_reg);
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > REGISTER_TIMEOUT)
        fail($sformatf("register %s of index %h: reg_ack still high %0d clk_reg cycles after reg_req fell",
                       kind, index, REGISTER_TIMEOUT));
    end while (reg_ack);
  endtask

  task automatic register_write(input logic [7:0] index, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, index, data, unused);
  endtask

  task automatic register_read(input logic [7:0] index, output logic [31:0] data);
    register_access(1'b0, index, 32'd0, data);
  endtask

  task automatic check_register(input logic [7:0] index, input logic [31:0] expected, input string what);
    logic [31:0] value;
    register_read(index, value);
    if (value !== expected)
      fail($sformatf("register %h (%s): read %h, expected %h", index, what, value, expected));
  endtask

  // Resets, asserted and released asynchronously
  task automatic reset_both();
    stop_feed();
    #1.3;
    rst_core_n = 1'b0;
    #2.1;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #7.7;
    rst_reg_n = 1'b1;
    @(posedge clk_core);
    #(core_period_ns * 0.43);
    rst_core_n = 1'b1;
    repeat (10) @(posedge clk_reg);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(posedge clk_core);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(core_period_ns * 0.61);
    rst_core_n = 1'b1;
  endtask

  // Case state used by the end checks
  int dwell_length = 128;
  logic [31:0] control = 32'h7;
  logic [31:0] track_beam = 32'h0;
  int beams = 0;

  task automatic apply_config();
    logic [7:0] index;
    logic [31:0] data;
    dwell_length = 128;
    control = 32'h7;
    track_beam = 32'h0;
    for (int entry = 1; entry <= config_count; entry++) begin
      index = config_entries[entry][39:32];
      data = config_entries[entry][31:0];
      if (index == DWELL_LEN)
        dwell_length = data[7:0] < 2 ? 2 : (data[7:0] > 128 ? 128 : int'(data[7:0]));
      if (index == CTRL)
        control = data & 32'h7;
      if (index == TRACK_BEAM)
        track_beam = data & 32'hff;
      register_write(index, data);
    end
  endtask

  // Compare every remaining word, then watch an idle port for extra words
  task automatic finish_words();
    wait (u_results.expect_seen == u_results.expect_count && u_results.status_seen == u_results.status_count);
    ready_mode = READY_HIGH;
    repeat (1000) @(posedge clk_core);
  endtask

  // Read the state that the spec defines once all work is done
  task automatic check_end_state(input int snapshots_fed);
    logic [31:0] value;
    int completed;
    completed = snapshots_fed / dwell_length;
    register_read(STATUS, value);
    if (value[15:0] !== completed[15:0] || value[16] !== completed[0] || value[23:22] !== 2'b00 || value[28:24] !== 5'd0)
      fail($sformatf("STATUS %h at the end: expected %0d completed dwells, active half %0d, no grid or run in progress, empty FIFO",
                     value, completed, completed % 2));
    if (u_results.peak_beam >= 0) begin
      check_register(PEAK, 32'h100 | u_results.peak_beam, "beam of the last peak word");
      if (control[2])
        check_register(TRACK_BEAM, u_results.peak_beam, "loaded from the last peak word");
    end else begin
      check_register(PEAK, 32'h0, "no peak word since reset");
    end
    if (!control[2] || u_results.peak_beam < 0)
      check_register(TRACK_BEAM, track_beam, "as configured");
  endtask

  // Feed a case and check its words
  task automatic run_case(input string name, input bit continuous, input int ready);
    int target;
    int words;
    load_case(name);
    reset_both();
    register_read(BEAMS, beams);
    $display("BEAMS reads %0d", beams);
    apply_config();
    $display("%0d register writes done at cycle %0d", config_count, core_cycle);
    u_results.mode = CHECK;
    ready_mode = ready;
    if (continuous) begin
      start_feed(0, snapshot_count, snapshot_count);
      wait (feed_accepted == snapshot_count);
      $display("%0d snapshots accepted by cycle %0d", snapshot_count, core_cycle);
    end else begin
      target = 0;
      words = 0;
      for (int dwell = 1; dwell <= dwell_count; dwell++) begin
        target += int'(dwell_entries[dwell][31:16]);
        words += int'(dwell_entries[dwell][15:0]);
        if (dwell == 1)
          start_feed(0, snapshot_count, target);
        else
          extend_feed(target);
        wait (feed_accepted == target);
        if (dwell_entries[dwell][15:0] != 16'd0)
          wait (u_results.expect_seen >= words);
        $display("dwell %0d: %0d snapshots fed, %0d words checked by cycle %0d", dwell - 1, target, u_results.expect_seen, core_cycle);
      end
    end
    finish_words();
    $display("all %0d words and %0d status words matched by cycle %0d", u_results.expect_count, u_results.status_count, core_cycle);
    stop_feed();
    check_end_state(snapshot_count);
  endtask

  // Throughput figures of the workload run
  task automatic report_figures();
    longint interval;
    longint longest;
    longint shortest;
    int groups;
    int last_first_beam;

    // Snapshots: the longest interval between consecutive accepted snapshots from the third on,
    // after the two that the empty buffer takes back to back
    if (accept_cycle[1] - accept_cycle[0] != 1)
      fail($sformatf("the first two snapshots after idle were taken %0d cycles apart, not back to back",
                     accept_cycle[1] - accept_cycle[0]));
    longest = 0;
    shortest = 0;
    for (int index = 3; index < snapshot_count; index++) begin
      interval = accept_cycle[index] - accept_cycle[index - 1];
      if (interval > longest)
        longest = interval;
      if (shortest == 0 || interval < shortest)
        shortest = interval;
    end
    $display("snapshot intervals from the third snapshot: %0d to %0d cycles", shortest, longest);
    $display("FIGURE snapshot_cycles %0d", longest);

    // Grid: with res_ready high every group's words leave the port the same number of cycles after
    // the group's reads, so the first words of the first and last groups lie as far apart as their
    // first reads, and the last group adds its own 256 reads
    groups = (256 + beams - 1) / beams;
    last_first_beam = beams * (groups - 1);
    if (!u_results.beam_arrived[0] || !u_results.beam_arrived[last_first_beam])
      fail("the grid of dwell 0 left no beam words to measure");
    $display("first words of groups 0 and %0d at cycles %0d and %0d", groups - 1,
             u_results.beam_arrival[0], u_results.beam_arrival[last_first_beam]);
    $display("FIGURE grid_cycles %0d", u_results.beam_arrival[last_first_beam] - u_results.beam_arrival[0] + 256);

    // Tracking: each angle word leaves a fixed number of cycles after its sweep's first read, so with
    // res_ready high the interval between consecutive angle words is the sweep-to-sweep interval
    if (u_results.track_seen < 2)
      fail("the tracking run of dwell 0 left fewer than two angle words to measure");
    longest = 0;
    for (int sweep = 1; sweep < u_results.track_seen; sweep++) begin
      interval = u_results.track_arrival[sweep] - u_results.track_arrival[sweep - 1];
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE iteration_cycles %0d", longest);
    $display("FIGURE beams %0d", beams);
  endtask

  // Tests of the spec's cases
  task automatic test_workload();
    watchdog_cycles = 120000;
    run_case("workload", 1'b1, READY_HIGH);
    report_figures();
  endtask

  task automatic test_backpressure();
    watchdog_cycles = 250000;
    run_case("short", 1'b0, READY_STRETCHES);
  endtask

  task automatic test_calibration();
    watchdog_cycles = 120000;
    run_case("calibration", 1'b0, READY_HIGH);
  endtask

  task automatic test_zero();
    watchdog_cycles = 120000;
    run_case("zero", 1'b0, READY_TOGGLE);
  endtask

  task automatic test_fullscale();
    watchdog_cycles = 120000;
    run_case("fullscale", 1'b0, READY_TOGGLE);
  endtask

  task automatic test_span();
    watchdog_cycles = 120000;
    run_case("span", 1'b1, READY_HIGH);
  endtask

  // Pause the source for longer than a snapshot streams, so that the accumulation idles between the
  // two snapshots of every dwell
  task automatic test_norms();
    watchdog_cycles = 200000;
    feed_pause = 300;
    run_case("norms", 1'b0, READY_TOGGLE);
  endtask

  // Two-snapshot grid dwells whose largest diagonal entry is among the last that the partitions
  // write (elements 31 and 23, at addresses 255 and 247), with a different exponent in each dwell:
  // the grid starts as soon as the exponent is known, so its first group shows an exponent that was
  // taken before those entries were written
  task automatic test_last_diagonal();
    watchdog_cycles = 150000;
    run_case("last_diagonal", 1'b0, READY_HIGH);
  endtask

  // Drain run
  localparam int FIFO_DEPTH = 16;
  localparam int SETTLE_CYCLES = 600;
  localparam int SWEEP_WAIT_CYCLES = 2000;

  int drain_fed = 0;
  int dwell_base = 0;
  int dwell_total = 0;
  int last_group_start = 0;
  int last_group_need = 0;

  function automatic int dwell_taken();
    return u_results.expect_seen + u_results.status_seen - dwell_base;
  endfunction

  task automatic read_fifo_words(output int count);
    logic [31:0] value;
    register_read(STATUS, value);
    count = int'(value[28:24]);
  endtask

  // Wait until the FIFO count holds for SETTLE_CYCLES, which is longer than a group or a sweep takes to land
  task automatic settle_fifo(output int count);
    int previous;
    int rounds;
    read_fifo_words(count);
    rounds = 0;
    do begin
      previous = count;
      repeat (SETTLE_CYCLES) @(posedge clk_core);
      read_fifo_words(count);
      rounds++;
      if (rounds > 20)
        fail($sformatf("FIFO count still moving %0d cycles after res_ready fell", rounds * SETTLE_CYCLES));
    end while (count != previous);
  endtask

  // Let exactly count words out, then hold res_ready low
  task automatic release_words(input int count);
    if (count > 0) begin
      release_left = count;
      ready_mode = READY_COUNTED;
      wait (release_left == 0);
    end
  endtask

  // Count the words that the reservation rule starts from word produced on, given free entries and no transfers
  function automatic int words_started(input int produced, input int free);
    int need;
    int started;
    started = 0;
    while (produced + started < dwell_total) begin
      if (produced + started < last_group_start)
        need = beams;
      else if (produced + started == last_group_start)
        need = last_group_need;
      else
        need = 1;
      if (need > free)
        break;
      free -= need;
      started += need;
    end
    return started;
  endfunction

  task automatic start_drain_case(input string name);
    int groups;
    load_case(name);
    reset_both();
    register_read(BEAMS, beams);
    groups = (256 + beams - 1) / beams;
    last_group_start = beams * (groups - 1);
    last_group_need = 256 - last_group_start + 1;
    $display("BEAMS reads %0d: the last group starts at beam %0d and reserves %0d entries", beams, last_group_start,
             last_group_need);
    apply_config();
    u_results.mode = CHECK;
    ready_mode = READY_HIGH;
    drain_fed = 0;
  endtask

  // Feed one dwell and count its words, status words included
  task automatic feed_drain_dwell(input int dwell);
    int statuses;
    dwell_base = u_results.expect_seen + u_results.status_seen;
    statuses = 0;
    for (int entry = 1; entry <= u_results.status_count; entry++)
      if (u_results.status_words[entry][61:56] == dwell[5:0])
        statuses++;
    dwell_total = int'(dwell_entries[dwell + 1][15:0]) + statuses;
    if (dwell_total <= 257)
      fail($sformatf("dwell %0d of the case has %0d words, no grid followed by a tracking run", dwell, dwell_total));
    drain_fed += int'(dwell_entries[dwell + 1][31:16]);
    if (dwell == 0)
      start_feed(0, snapshot_count, drain_fed);
    else
      extend_feed(drain_fed);
    wait (feed_accepted == drain_fed);
  endtask

  // Hold res_ready low until the grid stalls, and return the words produced so far
  task automatic stall_grid(input int dwell, input int words_before, output int count, output int produced);
    while (dwell_taken() < words_before)
      @(posedge clk_core);
    release_left = 0;
    ready_mode = READY_COUNTED;
    settle_fifo(count);
    produced = dwell_taken() + count;
    $display("dwell %0d: grid stalled by cycle %0d, %0d words in the FIFO, %0d of %0d words produced",
             dwell, core_cycle, count, produced, dwell_total);
    if (produced % beams != 0 || produced >= last_group_start)
      fail($sformatf("dwell %0d: a stalled grid with res_ready low left %0d words produced, not whole groups short of the last",
                     dwell, produced));
  endtask

  task automatic finish_drain_dwell(input int dwell);
    ready_mode = READY_HIGH;
    while (dwell_taken() < dwell_total)
      @(posedge clk_core);
    $display("dwell %0d: all %0d words taken by cycle %0d", dwell, dwell_total, core_cycle);
  endtask

  // Time the refill of the FIFO after entries were freed at word produced
  task automatic wait_full(input int dwell, input int produced, output longint full_cycle);
    int count;
    longint freed_cycle;
    freed_cycle = core_cycle;
    do
      read_fifo_words(count);
    while (count < FIFO_DEPTH && core_cycle - freed_cycle < SWEEP_WAIT_CYCLES);
    if (count != FIFO_DEPTH)
      fail($sformatf("dwell %0d: the FIFO not full again within %0d cycles of the entries freed at word %0d",
                     dwell, SWEEP_WAIT_CYCLES, produced));
    full_cycle = core_cycle;
    $display("dwell %0d: FIFO full again by cycle %0d, %0d cycles after entries were freed at word %0d",
             dwell, full_cycle, full_cycle - freed_cycle, produced);
  endtask

  // Give the last groups window_free entries from a stalled grid at word stop_at, then one entry per sweep
  task automatic drain_window(input int dwell, input int stop_at, input int window_free);
    int count;
    int produced;
    int expected;
    longint full_cycle;
    feed_drain_dwell(dwell);
    stall_grid(dwell, stop_at - FIFO_DEPTH - 3 * beams, count, produced);

    // Let one group through at a time up to stop_at
    while (produced < stop_at) begin
      release_words(beams - (FIFO_DEPTH - count));
      settle_fifo(count);
      if (dwell_taken() + count != produced + beams)
        fail($sformatf("dwell %0d: %0d free entries at word %0d let %0d words in, not one group",
                       dwell, beams, produced, dwell_taken() + count - produced));
      produced += beams;
    end

    // Free window_free entries with no word in flight
    expected = produced + words_started(produced, window_free);
    release_words(window_free - (FIFO_DEPTH - count));
    wait_full(dwell, produced, full_cycle);
    settle_fifo(count);
    if (dwell_taken() + count != expected || count != FIFO_DEPTH)
      fail($sformatf("dwell %0d: %0d free entries at word %0d should start words up to %0d and fill the FIFO, %0d produced with %0d in the FIFO",
                     dwell, window_free, produced, expected, dwell_taken() + count, count));
    $display("dwell %0d: %0d entries freed at word %0d started words %0d to %0d, and the FIFO held %0d words for %0d cycles",
             dwell, window_free, produced, produced, expected - 1, count, core_cycle - full_cycle);
    produced = expected;

    // Free one entry per sweep
    while (produced < dwell_total) begin
      release_words(1);
      wait_full(dwell, produced, full_cycle);
      settle_fifo(count);
      if (dwell_taken() + count != produced + 1)
        fail($sformatf("dwell %0d: one entry freed at word %0d let %0d words in", dwell, produced,
                       dwell_taken() + count - produced));
      produced++;
    end
    finish_drain_dwell(dwell);
  endtask

  // Let words out every pace cycles from a stalled grid, and note the FIFO count as the peak and first sweep words enter
  task automatic drain_paced(input int dwell, input int pace);
    int count;
    int produced;
    int taken_before;
    int peak_count;
    int track_count;
    longint peak_cycle;
    longint track_cycle;
    feed_drain_dwell(dwell);
    stall_grid(dwell, last_group_start - FIFO_DEPTH - 8 * beams, count, produced);
    ready_gap = pace;
    gap_left = 0;
    ready_mode = READY_PACED;
    peak_count = -1;
    track_count = -1;
    peak_cycle = 0;
    track_cycle = 0;
    // Words 256 and 257 of a dwell are the peak and the first sweep's word
    while (dwell_taken() < dwell_total) begin
      taken_before = dwell_taken();
      read_fifo_words(count);
      if (dwell_taken() == taken_before) begin
        produced = taken_before + count;
        if (peak_count < 0 && produced > 256) begin
          peak_count = count;
          peak_cycle = core_cycle;
        end
        if (track_count < 0 && produced > 257) begin
          track_count = count;
          track_cycle = core_cycle;
        end
      end
    end
    $display("dwell %0d, one word every %0d cycles: peak word in at cycle %0d with %0d words in the FIFO, first sweep word at cycle %0d with %0d",
             dwell, pace, peak_cycle, peak_count, track_cycle, track_count);
    finish_drain_dwell(dwell);
  endtask

  task automatic end_drain_case();
    finish_words();
    $display("all %0d words and %0d status words matched by cycle %0d", u_results.expect_count, u_results.status_count,
             core_cycle);
    stop_feed();
    check_end_state(snapshot_count);
  endtask

  task automatic test_drain();
    watchdog_cycles = 400000;

    // Last group given exactly its reservation, so the first sweep finds every free entry reserved
    start_drain_case("short");
    drain_window(0, last_group_start, last_group_need);
    end_drain_case();

    // Low-norm status in the same window, then a sweep that takes the last free entry
    start_drain_case("zero");
    drain_window(0, last_group_start, last_group_need);
    drain_window(1, last_group_start, last_group_need + 1);
    end_drain_case();

    // Last two groups back to back, then a steady slow drain
    start_drain_case("calibration");
    drain_window(0, last_group_start - beams, beams + last_group_need);
    drain_paced(1, 150);
    end_drain_case();

    // Steady drain just slower than the grid produces words
    start_drain_case("short");
    drain_paced(0, 100);
    end_drain_case();

    // Any transfer during the last group's reads frees a spare entry for the first sweep, so only a
    // drain slower than a group and a sweep together leaves that sweep's check with every free entry reserved
    start_drain_case("short");
    drain_paced(0, 700);
    end_drain_case();
  endtask

  // Clock edges from the edge at which the design first sees a request to the edge at which the bench sees reg_ack
  int register_latency = 0;

  task automatic measure_register_latency();
    logic [31:0] value;
    register_read(CTRL, value);
    register_latency = last_wait;
    $display("register read acknowledged %0d clk_reg cycles after the request", register_latency);
  endtask

  // Core reset at every point of a read and of a write, in steps of a third of a clk_reg cycle
  task automatic core_reset_during_handshakes();
    int steps;
    int held_cycles;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    int old_reads;
    int reset_reads;
    int landed_writes;
    int lost_writes;
    real delay;
    steps = 3 * (register_latency + 6);
    old_reads = 0;
    reset_reads = 0;
    landed_writes = 0;
    lost_writes = 0;
    for (int step = 0; step < 2 * steps; step++) begin
      bit write;
      write = step % 2 == 1;
      old_value = 32'h40 + step / 2;
      new_value = 32'h80 + step / 2;
      register_write(TRACK_BEAM, old_value);
      delay = register_period_ns * (step / 2 - 1) / 3.0 + 0.11;
      held_cycles = 2 + (step * 7) % 23;
      fork
        register_access(write, TRACK_BEAM, new_value, value);
        begin
          @(negedge clk_reg);
          #(register_period_ns / 2.0 + delay);
          rst_core_n = 1'b0;
          #(core_period_ns * held_cycles + 0.29);
          rst_core_n = 1'b1;
        end
      join
      if (!write) begin
        if (value === old_value)
          old_reads++;
        else if (value === 32'h0)
          reset_reads++;
        else
          fail($sformatf("core reset %0.2f ns after the first edge of a read of TRACK_BEAM: read %h, neither the value %h nor the reset value",
                         delay, value, old_value));
      end else begin
        register_read(TRACK_BEAM, value);
        if (value === new_value)
          landed_writes++;
        else if (value === 32'h0)
          lost_writes++;
        else
          fail($sformatf("core reset %0.2f ns after the first edge of a write of %h to TRACK_BEAM: reads back %h, neither the written nor the reset value",
                         delay, new_value, value));
      end
    end
    $display("core reset in %0d reads and %0d writes: reads gave the old value %0d and the reset value %0d times, writes held %0d and were cleared %0d times",
             steps, steps, old_reads, reset_reads, landed_writes, lost_writes);
  endtask

  // A request raised during a core reset waits for its end
  task automatic core_reset_on_new_request();
    logic [31:0] value;
    register_write(CTRL, 32'h3);
    @(posedge clk_core);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    fork
      begin
        repeat (3) @(posedge clk_reg);
        register_read(CTRL, value);
      end
      begin
        repeat (40) @(posedge clk_reg);
        #(core_period_ns * 0.53);
        rst_core_n = 1'b1;
      end
    join
    if (value !== 32'h7)
      fail($sformatf("read of CTRL raised during a core reset returned %h, not the reset value 7", value));
    $display("read raised during a core reset waited for its end and returned the reset value");
  endtask

  // Bring the reset case to a running grid with words waiting and snapshots streaming, then assert the core reset
  task automatic core_reset_mid_grid();
    stop_feed();
    pulse_core_reset(4);
    repeat (10) @(posedge clk_reg);
    apply_config();
    u_results.restart();
    u_results.mode = CHECK;
    ready_mode = READY_TOGGLE;

    // Stop one snapshot short of a second dwell, whose swap would drop the rest of the grid
    start_feed(0, snapshot_count, 2 * dwell_length - 1);
    wait (u_results.expect_seen >= beams);
    ready_mode = READY_LOW;
    repeat (600) @(posedge clk_core);
    ready_mode = READY_TOGGLE;
    repeat (5) @(posedge clk_core);
    if (!res_valid)
      fail("no word waits at the port after 600 cycles of a running grid with res_ready low");
    if (feed_accepted >= 2 * dwell_length - 1)
      fail("snapshots of the second dwell ran out before the core reset");
    $display("core reset at cycle %0d: %0d words taken, more waiting, grid running, %0d snapshots taken",
             core_cycle, u_results.expect_seen, feed_accepted);
    #(core_period_ns * 0.37);
    rst_core_n = 1'b0;
    feed_on = 1'b0;
    repeat (20) @(posedge clk_core);
    u_results.restart();
  endtask

  // Count the rising edges of a clock from the last edge before a release to an event on an edge
  function automatic int edges_after(input realtime release_edge, input realtime event_time, input real period);
    return int'((event_time - release_edge) / period);
  endfunction

  // Raise a snapshot and a read for the first cycles after the release
  task automatic first_accesses_after_core_reset();
    logic [31:0] value;
    int release_cycle;
    realtime release_edge;
    realtime release_time;
    realtime ready_time;
    int ready_edges;
    int accept_edges;
    u_results.mode = FORBID;
    to_quarter_cycle();
    feed_accepted = 0;
    feed_target = -1;
    feed_on = 1'b1;
    #(core_period_ns * 0.35);
    release_cycle = int'(core_cycle);
    leave_register_edge();
    release_edge = core_edge_time;
    rst_core_n = 1'b1;
    release_time = $realtime;
    fork
      register_access(1'b0, DWELL_LEN, 32'd0, value, 1'b1);
      begin
        @(posedge snap_ready);
        ready_time = $realtime;
      end
      begin
        repeat (8) @(posedge clk_core);
        if (feed_accepted == 0)
          fail("snapshot raised in the first cycle after the core reset not taken within 8 cycles");
      end
    join
    if (value !== 32'h80)
      fail($sformatf("read of DWELL_LEN raised in the first cycle after the core reset returned %h, not the reset value 80", value));

    // Check the release edge of the core reset at the snapshot port
    ready_edges = edges_after(release_edge, ready_time, core_period_ns);
    accept_edges = edges_after(release_edge, first_accept_time, core_period_ns);
    $display("core reset released %0.3f ns after a clk_core edge: snap_ready rose at edge %0d and the first snapshot was taken at edge %0d",
             release_time - release_edge, ready_edges, accept_edges);
    if (ready_edges != 3 || accept_edges != 4)
      fail($sformatf("after the core reset snap_ready rose at edge %0d of clk_core and the held snapshot was taken at edge %0d, not at edges 3 and 4",
                     ready_edges, accept_edges));
    $display("first snapshot after the reset taken at cycle %0d, release at %0d; read returned the reset value",
             accept_cycle[0], release_cycle);
    check_register(STATUS, 32'h0, "after the core reset and a first snapshot");
  endtask

  // Run the reset case from its first register write, raised in the first cycle after the release
  task automatic reset_case_after_core_reset();
    logic [31:0] unused;
    int target;
    #(core_period_ns * 0.55);
    leave_register_edge();
    rst_core_n = 1'b1;
    u_results.mode = CHECK;
    register_access(1'b1, config_entries[1][39:32], config_entries[1][31:0], unused, 1'b1);
    for (int entry = 2; entry <= config_count; entry++)
      register_write(config_entries[entry][39:32], config_entries[entry][31:0]);
    target = int'(dwell_entries[1][31:16]);
    start_feed(0, snapshot_count, target);
    wait (feed_accepted == target);
    finish_words();
    $display("reset case: all %0d words and %0d status words matched after the core reset", u_results.expect_count, u_results.status_count);
    stop_feed();
    check_end_state(target);
  endtask

  task automatic test_core_reset();
    watchdog_cycles = 150000;
    load_case("reset");
    reset_both();
    register_read(BEAMS, beams);
    u_results.mode = FORBID;
    ready_mode = READY_TOGGLE;
    start_feed(0, snapshot_count, -1);
    measure_register_latency();
    core_reset_during_handshakes();
    core_reset_on_new_request();
    core_reset_mid_grid();
    first_accesses_after_core_reset();
    core_reset_mid_grid();
    reset_case_after_core_reset();
  endtask

  // Register-port reset at every point of a write, with garbage on the port during the reset
  task automatic register_reset_during_writes();
    int steps;
    logic [7:0] target;
    logic [7:0] other;
    logic [31:0] known [0:255];
    logic [31:0] written;
    logic [31:0] value;
    logic [31:0] garbage;
    int held_cycles;
    int landed;
    int lost;
    real delay;
    steps = 3 * (register_latency + 6);
    landed = 0;
    lost = 0;
    register_read(DWELL_LEN, known[DWELL_LEN]);
    register_read(NORM_FLOOR, known[NORM_FLOOR]);
    for (int step = 0; step < steps; step++) begin

      // NORM_FLOOR 0 and 1 act alike, so the dwell's words stay as expected
      target = step % 2 == 0 || known[NORM_FLOOR] > 1 ? DWELL_LEN : NORM_FLOOR;
      other = target == DWELL_LEN ? NORM_FLOOR : DWELL_LEN;
      written = target == DWELL_LEN ? 32'h10 + step : {31'd0, ~known[NORM_FLOOR][0]};
      delay = register_period_ns * (step - 1) / 3.0 + 0.13;
      held_cycles = 1 + step % 4;

      // Raise the write
      @(negedge clk_reg);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = target;
      reg_wdata = written;
      #(register_period_ns / 2.0 + delay);

      // Reset the port and drive garbage while it is held
      rst_reg_n = 1'b0;
      reg_req = 1'b0;
      repeat (2 * held_cycles + 1) begin
        do
          garbage = next_random();
        while (garbage[7:0] == written[7:0] || garbage[7:0] == known[target][7:0] || garbage[31:1] == 31'd0);
        reg_write = garbage[31];
        reg_wdata = garbage;
        case (garbage[9:8])
          2'd0: reg_addr = DWELL_LEN;
          2'd1: reg_addr = NORM_FLOOR;
          2'd2: reg_addr = 8'h10;
          default: reg_addr = garbage[23:16];
        endcase
        #(register_period_ns / 2.0);
      end
      #0.37;

      // Release, and read the target in the first cycle after
      leave_register_edge();
      rst_reg_n = 1'b1;
      register_access(1'b0, target, 32'd0, value, 1'b1);
      if (last_wait > register_latency + 9)
        fail($sformatf("read raised at the release of the register-port reset took %0d clk_reg cycles", last_wait));
      if (value === written)
        landed++;
      else if (value === known[target])
        lost++;
      else
        fail($sformatf("register-port reset %0.2f ns after the first edge of a write of %h to index %h: reads back %h, neither the old %h nor the written value",
                       delay, written, target, value, known[target]));
      known[target] = value;
      check_register(other, known[other], "untouched by a write cut by a register-port reset");
    end
    $display("register-port reset in %0d writes: %0d landed, %0d did not", steps, landed, lost);
  endtask

  // Cycles of clk_reg after which both clocks repeat their phase exactly, in the simulator's picoseconds
  function automatic int phase_repeat_cycles();
    longint core_ps;
    longint register_ps;
    core_ps = 2 * longint'(core_period_ns * 500.0);
    register_ps = 2 * longint'(register_period_ns * 500.0);
    for (int cycles = 1; cycles <= 4000; cycles++)
      if ((cycles * register_ps) % core_ps == 0)
        return cycles;
    return 0;
  endfunction

  // Time from a clk_reg edge to the next clk_core rising edge
  function automatic real core_delay(input realtime edge_time);
    real offset;
    offset = edge_time - core_edge_time;
    offset = offset - core_period_ns * $floor(offset / core_period_ns);
    return core_period_ns - offset;
  endfunction

  // Hold a read across the release of a register-port reset, and compare its acknowledge with a read
  // taken at an edge of the same clk_core phase
  task automatic register_release_trial(input real target_delay, input int repeat_cycles);
    logic [31:0] value;
    logic [31:0] reference_value;
    realtime release_edge;
    realtime taken_edge;
    realtime reference_edge;
    int release_edges;
    int reference_edges;
    repeat (12) @(posedge clk_reg);

    // Reset with the clock running, raise the read during the reset, and release after an edge
    // whose seventh successor lies target_delay ahead of a clk_core edge
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    #(register_period_ns / 4.0);
    fork
      register_access(1'b0, DWELL_LEN, 32'd0, value, 1'b1);
      begin
        repeat (3) @(posedge clk_reg);
        do
          @(posedge clk_reg);
        while (core_delay($realtime + 7 * register_period_ns) < target_delay - 0.4
               || core_delay($realtime + 7 * register_period_ns) > target_delay + 0.4);
        release_edge = $realtime;
        #(register_period_ns * 0.31);
        rst_reg_n = 1'b1;
      end
    join
    release_edges = edges_after(release_edge, ack_rise_time, register_period_ns);
    taken_edge = release_edge + 7 * register_period_ns;

    // Raise the same read half a cycle before an edge with the same clk_core phase
    reference_edge = taken_edge + repeat_cycles * register_period_ns;
    #(reference_edge - register_period_ns / 2.0 - $realtime);
    register_access(1'b0, DWELL_LEN, 32'd0, reference_value, 1'b1);
    reference_edges = edges_after(reference_edge, ack_rise_time, register_period_ns);
    $display("register-port reset released with clk_core %0.2f ns after the seventh edge: reg_ack at edge %0d, a read taken at an edge of that phase acknowledged %0d edges later",
             core_delay(taken_edge), release_edges, reference_edges);
    if (reference_edges < 3 || reference_edges > 4)
      fail($sformatf("read raised on an idle port acknowledged %0d clk_reg edges after the edge that took it, not 3 or 4",
                     reference_edges));
    if (value !== reference_value)
      fail($sformatf("read of DWELL_LEN held across the register-port release returned %h, another read %h", value, reference_value));
    if (release_edges != 7 + reference_edges)
      fail($sformatf("read held across the register-port release acknowledged at edge %0d of clk_reg after the release, not at edge %0d (taken at the seventh edge, then %0d edges as for a read taken at that clk_core phase)",
                     release_edges, 7 + reference_edges, reference_edges));
  endtask

  // Release the register-port reset at three clk_core phases, a third of a period apart
  task automatic register_release_timing();
    int repeat_cycles;
    repeat_cycles = phase_repeat_cycles();
    if (repeat_cycles == 0)
      fail($sformatf("clk_core at %0.3f ns never repeats its phase against clk_reg within 4000 cycles", core_period_ns));
    $display("clk_core and clk_reg repeat their phase every %0d clk_reg cycles", repeat_cycles);
    for (int trial = 0; trial < 3; trial++)
      register_release_trial(core_period_ns * (trial + 0.5) / 3.0, repeat_cycles);
  endtask

  task automatic test_reg_reset();
    int target;
    watchdog_cycles = 80000;
    load_case("reset");
    reset_both();
    register_read(BEAMS, beams);
    apply_config();
    u_results.mode = CHECK;
    ready_mode = READY_TOGGLE;
    target = int'(dwell_entries[1][31:16]);
    start_feed(0, snapshot_count, target);
    wait (feed_accepted >= 1);
    repeat (300) @(posedge clk_core);
    measure_register_latency();
    register_reset_during_writes();
    register_release_timing();
    $display("register-port resets done at cycle %0d with %0d words checked", core_cycle, u_results.expect_seen);
    wait (feed_accepted == target);
    finish_words();
    $display("reset case: all %0d words and %0d status words matched", u_results.expect_count, u_results.status_count);
    stop_feed();
    check_end_state(target);
  endtask

  // Register file
  logic [31:0] register_model [0:255];

  function automatic logic [31:0] register_mask(input logic [7:0] index);
    case (index)
      CTRL: return 32'h7;
      DWELL_LEN: return 32'hff;
      ITERATIONS: return 32'h3f;
      TRACK_BEAM: return 32'hff;
      NORM_FLOOR: return 32'hffff_ffff;
      default: return index >= CAL_PHASE && index < CAL_PHASE + 32 ? 32'hfff : 32'h0;
    endcase
  endfunction

  task automatic reset_register_model();
    for (int index = 0; index < 256; index++)
      register_model[index] = 32'h0;
    register_model[CTRL] = 32'h7;
    register_model[DWELL_LEN] = 32'h80;
    register_model[ITERATIONS] = 32'h8;
    register_model[NORM_FLOOR] = 32'h1;
    register_model[BEAMS] = beams;
  endtask

  task automatic check_mapped_registers(input string when);
    for (int index = 0; index < 8; index++)
      check_register(index, register_model[index], when);
    for (int element = 0; element < 32; element++)
      check_register(CAL_PHASE + element, register_model[CAL_PHASE + element], when);
  endtask

  task automatic write_register_model(input logic [7:0] index, input logic [31:0] data);
    register_write(index, data);
    if (register_mask(index) != 32'h0)
      register_model[index] = data & register_mask(index);
  endtask

  // Feed snapshots and read the dwell count
  task automatic count_dwells(input int snapshots, input int expected, input string what);
    logic [31:0] value;
    start_feed(0, 8, snapshots);
    wait (feed_accepted == snapshots);
    stop_feed();
    repeat (640) @(posedge clk_core);
    register_read(STATUS, value);
    if (value[15:0] !== expected[15:0] || value[16] !== expected[0])
      fail($sformatf("%s: STATUS %h, expected %0d completed dwells and active half %0d", what, value, expected, expected % 2));
  endtask

  // Fill the source with random samples of a few tens in magnitude
  task automatic random_snapshots();
    for (int entry = 1; entry <= 8; entry++)
      for (int element = 0; element < 64; element++)
        snapshot_entries[entry][8 * element +: 8] = 8'(random_range(-90, 90));
  endtask

  task automatic collect_tracking(input int iterations, input int tag);
    logic [63:0] word;
    register_write(ITERATIONS, iterations);
    u_results.collected.delete();
    count_dwells(2, tag + 1, "tracking dwell");
    repeat (3000) @(posedge clk_core);
    if (u_results.collected.size() != (iterations == 0 ? 1 : iterations))
      fail($sformatf("ITERATIONS %0d gave %0d words", iterations, u_results.collected.size()));
    for (int sweep = 0; sweep < u_results.collected.size(); sweep++) begin
      word = u_results.collected[sweep];
      if (word[63:62] !== 2'd2 || word[61:56] !== tag[5:0] || word[55:48] !== 8'd0 || word[47:40] !== sweep + 1)
        fail($sformatf("ITERATIONS %0d, word %0d: %h = %s, expected an angle word of dwell %0d, beam 0, sweep %0d",
                       iterations, sweep, word, u_results.describe(word), tag, sweep + 1));
    end
  endtask

  task automatic test_registers();
    watchdog_cycles = 150000;
    reset_both();
    register_read(BEAMS, beams);
    $display("BEAMS reads %0d", beams);
    if (beams < 2 || beams > 5)
      fail($sformatf("BEAMS reads %0d, outside 2 to 5", beams));
    reset_register_model();
    check_mapped_registers("reset value");
    $display("reset values read at cycle %0d", core_cycle);

    // Write every field, then read every index
    for (int index = 0; index < 8; index++)
      write_register_model(index, 32'hffff_ffff);
    check_mapped_registers("after writing all ones");
    write_register_model(CTRL, 32'h5);
    write_register_model(DWELL_LEN, 32'h1234_5633);
    write_register_model(ITERATIONS, 32'hffff_ff2a);
    write_register_model(TRACK_BEAM, 32'h0000_01c3);
    write_register_model(NORM_FLOOR, 32'h9e37_79b9);
    for (int element = 0; element < 32; element++)
      write_register_model(CAL_PHASE + element, 32'h5a5a_0000 | ((element * 32'h9d + 32'h31) & 32'hfff));
    for (int index = 8; index < 256; index++)
      if (index < CAL_PHASE || index >= CAL_PHASE + 32)
        register_write(index, 32'hffff_ffff);
    for (int index = 0; index < 256; index++)
      check_register(index, register_model[index], "after writes to every field, read-only and unmapped index");
    $display("all 256 indices read back at cycle %0d", core_cycle);

    // Core reset clears the register file
    pulse_core_reset(6);
    repeat (10) @(posedge clk_reg);
    reset_register_model();
    check_mapped_registers("after a core reset");

    // Register-port reset keeps it
    write_register_model(ITERATIONS, 32'h15);
    write_register_model(NORM_FLOOR, 32'h0bad_cafe);
    write_register_model(CAL_PHASE + 31, 32'h777);
    #3.1;
    rst_reg_n = 1'b0;
    repeat (3) @(posedge clk_reg);
    #4.9;
    rst_reg_n = 1'b1;
    repeat (10) @(posedge clk_reg);
    check_mapped_registers("after a register-port reset");
    $display("core reset and register-port reset checked at cycle %0d", core_cycle);

    // DWELL_LEN limits, with no grid or tracking
    random_snapshots();
    u_results.mode = FORBID;
    ready_mode = READY_HIGH;
    write_register_model(CTRL, 32'h0);
    write_register_model(DWELL_LEN, 32'h0);
    count_dwells(1, 0, "DWELL_LEN 0, one snapshot");
    count_dwells(1, 1, "DWELL_LEN 0, two snapshots");
    write_register_model(DWELL_LEN, 32'h1);
    count_dwells(1, 1, "DWELL_LEN 1, one snapshot");
    count_dwells(1, 2, "DWELL_LEN 1, two snapshots");
    write_register_model(DWELL_LEN, 32'h3);
    count_dwells(2, 2, "DWELL_LEN 3, two snapshots");
    count_dwells(1, 3, "DWELL_LEN 3, three snapshots");
    write_register_model(DWELL_LEN, 32'hc8);
    check_register(DWELL_LEN, 32'hc8, "reads back as written");
    count_dwells(127, 3, "DWELL_LEN 200, 127 snapshots");
    count_dwells(1, 4, "DWELL_LEN 200, 128 snapshots");
    $display("DWELL_LEN limits checked at cycle %0d", core_cycle);

    // ITERATIONS 0 runs one sweep, tracking straight after the swap without a grid
    u_results.mode = COLLECT;
    write_register_model(CTRL, 32'h2);
    write_register_model(DWELL_LEN, 32'h2);
    write_register_model(NORM_FLOOR, 32'h1);
    collect_tracking(0, 4);
    collect_tracking(3, 5);
    $display("ITERATIONS 0 and 3 checked at cycle %0d", core_cycle);

    // A floor above the norm ends the run at its first sweep
    write_register_model(NORM_FLOOR, 32'hffff_ffff);
    u_results.collected.delete();
    count_dwells(2, 7, "low-norm dwell");
    repeat (3000) @(posedge clk_core);
    if (u_results.collected.size() != 1 || u_results.collected[0][63:62] !== 2'd3 || u_results.collected[0][61:40] !== 22'h060001
        || u_results.collected[0][39:0] !== 40'h1)
      fail($sformatf("NORM_FLOOR ffffffff gave %0d words, the first %h = %s, expected one low-norm status of dwell 6, beam 0, sweep 1",
                     u_results.collected.size(), u_results.collected[0], u_results.describe(u_results.collected[0])));
    u_results.mode = FORBID;
    $display("low-norm status checked at cycle %0d", core_cycle);
    check_register(PEAK, 32'h0, "no grid since the reset");
  endtask

  // Test selection
  initial begin
    int unsigned value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("cases=%s", case_root));
    if ($value$plusargs("seed=%d", value))
      seed = value;
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
    if (random_state == 0)
      random_state = 1;
    $display("test %s, seed %0d, clk_core %0.3f ns, clk_reg %0.3f ns from %0.3f ns", test_name, seed,
             core_period_ns, register_period_ns, register_phase_ns);
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "calibration": test_calibration();
      "zero": test_zero();
      "fullscale": test_fullscale();
      "span": test_span();
      "norms": test_norms();
      "last_diagonal": test_last_diagonal();
      "drain": test_drain();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s done at cycle %0d, %0d register accesses, %0d words", test_name, core_cycle,
             register_accesses, u_results.words_seen);
    if (!failed && !u_results.failed && !u_register_checker.failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
