// ============================================================================
// cal_engine_tb.sv    Self-checking top-level testbench of cal_engine
// ============================================================================

`timescale 1ns/1ps

module cal_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam real DDC_PERIOD       = 16.276;
  localparam int  RESET_CYCLES     = 48;
  localparam int  RESET_DDC_CYCLES = 36;
  localparam int  CASES            = 7;
  localparam int  CASE_WORKLOAD    = 0;
  localparam int  CASE_SHORT       = 1;
  localparam int  CASE_DELAY       = 2;
  localparam int  CASE_RANDOM      = 3;
  localparam int  CASE_NARROW      = 4;
  localparam int  CASE_FINE        = 5;
  localparam int  CASE_PEAK        = 6;
  localparam int  CASE_ZERO        = -1;
  localparam int  MAX_SETS         = 8;
  localparam int  BUS_TIMEOUT      = 2000;

  // FIT_SPAN of the fit schedule, in core_clk cycles
  localparam int  SPAN_128_FIRST   = 3075;
  localparam int  SPAN_128_LATER   = 3073;
  localparam int  SPAN_64          = 2052;

  // Lock of the bus clock, in core_clk edges after edge 1 of a joint release
  // or of a run of alternating samples, and from the lock to the acceptance
  // of a waiting request
  localparam int  LOCK_AFTER_JOINT = 17;
  localparam int  LOCK_AFTER_RUN   = 19;
  localparam int  LOCK_TO_REQUEST  = 6;
  localparam int  REQUEST_SPREAD   = 2;

  localparam logic [11:0] ADDRESS_ID       = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL  = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS   = 12'h008;
  localparam logic [11:0] ADDRESS_TONES    = 12'h00C;
  localparam logic [11:0] ADDRESS_SETTLE   = 12'h010;
  localparam logic [11:0] ADDRESS_DWELL    = 12'h014;
  localparam logic [11:0] ADDRESS_SHIFT    = 12'h018;
  localparam logic [11:0] ADDRESS_FIT_SPAN = 12'h01C;
  localparam logic [11:0] ADDRESS_TARGET   = 12'h400;

  localparam int STATUS_BUSY           = 0;
  localparam int STATUS_DONE           = 1;
  localparam int STATUS_DDC_ERROR      = 2;
  localparam int STATUS_SENDING        = 3;
  localparam int STATUS_BANK           = 4;
  localparam int STATUS_TARGET_DROPPED = 5;

  localparam logic [31:0] CONTROL_SWEEP = 32'h1;
  localparam logic [31:0] CONTROL_FIT   = 32'h2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk;
  logic        ddc_clk;
  logic        core_rst_n;
  logic        axil_rst_n;
  logic        ddc_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic        axil_phase;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic [95:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tvalid;
  logic        s_axis_tready;

  logic [23:0] tone_data;
  logic        tone_valid;
  logic        tone_ready;

  logic [63:0] tap_data;
  logic [7:0]  tap_addr;
  logic        tap_valid;
  logic        tap_ready;

  logic [11:0] s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;

  cal_engine dut (
    .core_clk       (core_clk),
    .ddc_clk        (ddc_clk),
    .core_rst_n     (core_rst_n),
    .axil_rst_n     (axil_rst_n),
    .ddc_rst_n      (ddc_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .tone_data      (tone_data),
    .tone_valid     (tone_valid),
    .tone_ready     (tone_ready),
    .tap_data       (tap_data),
    .tap_addr       (tap_addr),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .axil_phase     (axil_phase)
  );

  // ==========================================================================
  // Run state and reporting
  // ==========================================================================

  // Every checker starts at the power-on reset, so that no output is judged
  // before the reset has acted, whatever the start state.
  event        reset_asserted;

  string       test_name;
  real         core_period;
  real         ddc_phase;
  int unsigned seed;
  int unsigned random_state;
  int          expected_lanes;
  bit          random_settle;
  int          errors;
  int          max_reports;
  bit          verbose;
  bit          finished;

  function automatic string now_text();
    return $sformatf("%0.3f us", $realtime / 1000.0);
  endfunction

  function automatic void fail(input string message);
    errors = errors + 1;
    if (errors <= max_reports) begin
      $display("BENCH FAIL %s %s", now_text(), message);
    end
  endfunction

  task automatic finish_run();
    if (!finished) begin
      finished = 1'b1;
      $display("write responses timed: %0d plain, %0d with a command", timed_writes, timed_commands);
      if (errors == 0) begin
        $display("run %s ends at %s", test_name, now_text());
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL run %s: %0d checks failed", test_name, errors);
      end
      $finish;
    end
  endtask

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic string level_text(input bit level);
    if (level) begin
      return "high";
    end
    return "low";
  endfunction

  function automatic int signed_part(input logic [15:0] value);
    return int'($signed(value));
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The bus master's clock is a divide-by-two flop of the master's own that
  // runs through every reset, and axil_phase is its next state. Holding the
  // flop is a phase change of the master's clock, and forcing axil_phase
  // away from the next state is a phase error.
  logic bus_clk;
  logic bus_next;
  bit   bus_hold;
  bit   phase_force;
  logic phase_force_value;
  int   core_edge;
  int   bus_rise_edge;

  always @(negedge core_clk) begin
    bus_next = bus_hold ? bus_clk : ~bus_clk;
    axil_phase = phase_force ? phase_force_value : bus_next;
  end

  // Expected lock
  // The model follows the rule of the lock from the samples that the
  // engine takes, and gives the first edge at which the register bus may
  // accept a request (bus_open_edge) and the first edge of the reset that
  // the lock holds it in (bus_block_edge).
  logic phase_previous;
  bit   phase_started;
  bit   phase_run_right;
  int   phase_run_edge;
  bit   joint_active;
  int   joint_edge;
  int   bus_block_edge;
  int   bus_open_edge;

  function automatic int lock_open_edge();
    int lock;
    lock = phase_run_edge + LOCK_AFTER_RUN;
    if (joint_edge + LOCK_AFTER_JOINT > lock) begin
      lock = joint_edge + LOCK_AFTER_JOINT;
    end
    return lock + LOCK_TO_REQUEST;
  endfunction

  always @(posedge core_clk) begin
    core_edge = core_edge + 1;

    // Two equal samples end the run and clear the lock at the next edge
    if (!phase_started || axil_phase == phase_previous) begin
      phase_run_edge = core_edge;
      phase_run_right = (axil_phase == bus_next);
      if (bus_open_edge <= core_edge + 1) begin
        bus_block_edge = core_edge + 2;
      end
      bus_open_edge = lock_open_edge();
    end
    else begin
      phase_run_right = phase_run_right && (axil_phase == bus_next);
    end
    phase_started = 1'b1;
    phase_previous = axil_phase;

    // Joint reset, whose edge 1 is the first edge after the earlier release
    if (!core_rst_n && !axil_rst_n) begin
      joint_active = 1'b1;
    end
    else if (joint_active) begin
      joint_active = 1'b0;
      joint_edge = core_edge;
      bus_block_edge = core_edge;
      bus_open_edge = lock_open_edge();
    end

    bus_clk <= bus_next;
  end

  always @(posedge bus_clk) begin
    bus_rise_edge = core_edge;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ddc_cycles(input int count);
    repeat (count) @(negedge ddc_clk);
  endtask

  // Bus drive point: the core_clk falling edge inside the bus clock's high
  // phase, half a core period after the bus clock rises.
  task automatic bus_tick();
    @(posedge bus_clk);
    @(negedge core_clk);
  endtask

  task automatic bus_cycles(input int count);
    repeat (count) bus_tick();
  endtask

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       case_names [CASES];
  logic [31:0] vector_settings  [0:CASES*4-1];
  logic [31:0] vector_target    [0:CASES*256-1];
  logic [7:0]  vector_amplitude [0:CASES*2048-1];
  logic [7:0]  vector_phase     [0:CASES*2048-1];
  logic [7:0]  vector_tap_addr  [0:CASES*64-1];
  logic [63:0] vector_tap_data  [0:CASES*64-1];
  int          synth_cosine [1024];
  int          synth_sine   [1024];

  function automatic int count_lines(input string path);
    int    handle;
    int    lines;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      lines = lines + 1;
    end
    $fclose(handle);
    return lines;
  endfunction

  function automatic bit vector_file(input int case_id, input string file, input int lines);
    string path;
    int    found;
    path = {"tb/vectors/", case_names[case_id], "/", file};
    found = count_lines(path);
    if (found != lines) begin
      fail($sformatf("vector file %s has %0d lines, expected %0d", path, found, lines));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string folder;
    for (int c = 0; c < CASES; c++) begin
      folder = {"tb/vectors/", case_names[c], "/"};
      if (vector_file(c, "settings.hex", 4)) begin
        $readmemh({folder, "settings.hex"}, vector_settings, c * 4, c * 4 + 3);
      end
      if (vector_file(c, "target.hex", 256)) begin
        $readmemh({folder, "target.hex"}, vector_target, c * 256, c * 256 + 255);
      end
      if (vector_file(c, "amplitude.hex", 2048)) begin
        $readmemh({folder, "amplitude.hex"}, vector_amplitude, c * 2048, c * 2048 + 2047);
      end
      if (vector_file(c, "phase.hex", 2048)) begin
        $readmemh({folder, "phase.hex"}, vector_phase, c * 2048, c * 2048 + 2047);
      end
      if (vector_file(c, "tap_addr.hex", 64)) begin
        $readmemh({folder, "tap_addr.hex"}, vector_tap_addr, c * 64, c * 64 + 63);
      end
      if (vector_file(c, "tap_data.hex", 64)) begin
        $readmemh({folder, "tap_data.hex"}, vector_tap_data, c * 64, c * 64 + 63);
      end
    end

    // Synthesizer table
    for (int m = 0; m < 1024; m++) begin
      synth_cosine[m] = $rtoi($floor(2047.0 * $cos(2.0 * 3.14159265358979323846 * m / 1024.0) + 0.5));
      synth_sine[m]   = $rtoi($floor(2047.0 * $sin(2.0 * 3.14159265358979323846 * m / 1024.0) + 0.5));
    end
  endtask

  function automatic int case_tones(input int case_id);
    return int'(vector_settings[case_id * 4][6:0]) + 1;
  endfunction

  function automatic logic [31:0] case_target(input int case_id, input int word_index);
    return vector_target[case_id * 256 + word_index];
  endfunction

  // ==========================================================================
  // Sample stream and synthesizer
  // ==========================================================================

  int          stream_gap_percent;
  bit          stream_burst;
  logic [1:0]  stream_burst_group;
  logic [1:0]  stream_next_group;
  int          instant_count;
  bit          stream_take;
  int          rotation_beats;
  int          ready_low_run;
  int          ddc_release_edges;
  int          core_assert_age;
  bit          expect_ready_high;

  // Synthesizer tone, switched at each tone handshake, on the fine grid
  int          synth_case;
  int          synth_tone;
  int          synth_grid;

  function automatic logic [95:0] beat_samples(input int group, input int instant);
    logic [95:0] beat;
    int          element;
    int          amplitude;
    int          phase;
    int          m;
    int          sample_i;
    int          sample_q;
    beat = '0;
    if (synth_tone >= 0) begin
      for (int j = 0; j < 4; j++) begin
        element = 4 * group + j;
        amplitude = int'(vector_amplitude[synth_case * 2048 + element * 128 + synth_tone]);
        phase = int'(vector_phase[synth_case * 2048 + element * 128 + synth_tone]);
        m = (synth_grid * (instant % 1024) + 8 * phase) % 1024;
        sample_i = (amplitude * synth_cosine[m]) >>> 8;
        sample_q = (amplitude * synth_sine[m]) >>> 8;
        beat[24 * j +: 12] = sample_i[11:0];
        beat[24 * j + 12 +: 12] = sample_q[11:0];
      end
    end
    return beat;
  endfunction

  initial begin : stream_driver
    int group;
    int instant;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    stream_next_group = 2'd0;
    stream_take = 1'b0;
    instant_count = 0;
    rotation_beats = 0;
    ready_low_run = 0;
    core_assert_age = 0;
    @(reset_asserted);
    forever begin
      @(negedge ddc_clk);

      // Beat accepted at the last edge
      if (stream_take) begin
        if (s_axis_tuser == 2'd0) begin
          instant_count = instant_count + 1;
        end
        s_axis_tvalid = 1'b0;
      end
      if (!ddc_rst_n) begin
        instant_count = 0;
      end
      if (!core_rst_n) begin
        core_assert_age = core_assert_age + 1;
      end
      else begin
        core_assert_age = 0;
      end

      // Next beat
      if (!s_axis_tvalid && random_range(0, 99) >= stream_gap_percent) begin
        group = stream_burst ? int'(stream_burst_group) : int'(stream_next_group);
        stream_next_group = 2'(group + 1);
        instant = (group == 0) ? instant_count : instant_count - 1;
        instant = instant & 32'h00FF_FFFF;
        s_axis_tuser = 2'(group);
        s_axis_tdata = beat_samples(group, instant);
        s_axis_tvalid = 1'b1;
        if (stream_burst) begin
          rotation_beats = 0;
        end
        else if (rotation_beats < 1000) begin
          rotation_beats = rotation_beats + 1;
        end
      end

      #0.1;
      stream_take = s_axis_tvalid && s_axis_tready && ddc_rst_n;

      // Ready rules. The ddc reset ends two edges after ddc_rst_n rises, at
      // the output of its synchronizer, and tready rises on the next edge.
      if (!ddc_rst_n) begin
        if (s_axis_tready) begin
          fail("s_axis_tready high during ddc reset");
        end
        ready_low_run = 0;
      end
      else if (ddc_release_edges < 3) begin
        if (s_axis_tready) begin
          fail($sformatf("s_axis_tready high %0d ddc_clk edges after ddc_rst_n rose", ddc_release_edges));
        end
      end
      else begin
        if (ddc_release_edges == 3 && !s_axis_tready) begin
          fail("s_axis_tready still low at the third ddc_clk edge after ddc_rst_n rose");
        end
        if (s_axis_tvalid && !s_axis_tready) begin
          ready_low_run = ready_low_run + 1;
          if (ready_low_run == 1 && core_assert_age > 8) begin
            fail("s_axis_tready low during a core reset alone");
          end
          else if (ready_low_run == 1 && expect_ready_high) begin
            fail("s_axis_tready low after a core reset with no dwell open");
          end
          else if (ready_low_run == 1 && !stream_burst && rotation_beats >= 8) begin
            fail($sformatf("s_axis_tready low for a group-%0d beat in rotation", s_axis_tuser));
          end
          if (ready_low_run == 4) begin
            fail("s_axis_tready low for more than 3 cycles");
          end
        end
        else begin
          if (ready_low_run >= 4) begin
            $display("%s s_axis_tready high again after %0d cycles", now_text(), ready_low_run);
          end
          ready_low_run = 0;
        end
      end

      // A reset can reach s_axis_tready between the sample and the edge, so
      // the take is confirmed with its value at the edge.
      @(posedge ddc_clk);
      stream_take = stream_take && s_axis_tready && ddc_rst_n;
    end
  end

  // ddc_clk edges since the ddc reset was released
  always @(posedge ddc_clk or negedge ddc_rst_n) begin
    if (!ddc_rst_n) begin
      ddc_release_edges = 0;
    end
    else if (ddc_release_edges < 1000) begin
      ddc_release_edges = ddc_release_edges + 1;
    end
  end

  // ==========================================================================
  // Tone link
  // ==========================================================================

  int          tone_ready_percent;
  bit          tone_hold;
  bit          tone_stale;
  logic [23:0] tone_stale_word;
  int          tones_seen;
  int          sweep_case;
  int          sweep_tones;
  real         tone_time;
  event        tone_taken;
  bit          tone_take;
  bit          tone_waiting;
  logic [23:0] tone_held;

  initial begin : tone_link
    tone_ready = 1'b1;
    tone_take = 1'b0;
    tone_waiting = 1'b0;
    tone_hold = 1'b0;
    tone_stale = 1'b0;
    tones_seen = 0;
    sweep_tones = 0;
    sweep_case = CASE_SHORT;
    synth_case = CASE_SHORT;
    synth_tone = -1;
    synth_grid = 0;
    @(reset_asserted);
    forever begin
      @(negedge core_clk);

      // Tone accepted at the last edge. A request left from an ended sweep
      // is taken first and is not a tone of the present command.
      if (tone_take && tone_stale) begin
        if (tone_held != tone_stale_word) begin
          fail($sformatf("held tone request accepted as %06h, expected %06h", tone_held,
                         tone_stale_word));
        end
        tone_stale = 1'b0;
      end
      else if (tone_take) begin
        if (tones_seen >= sweep_tones) begin
          fail($sformatf("tone request %0d (word %06h) beyond the %0d tones of the command",
                         tones_seen, tone_held, sweep_tones));
        end
        else if (tone_held != case_target(sweep_case, 128 + tones_seen)[23:0]) begin
          fail($sformatf("tone %0d word %06h, expected %06h from the tone plan", tones_seen,
                         tone_held, case_target(sweep_case, 128 + tones_seen)[23:0]));
        end
        synth_case = sweep_case;
        synth_tone = (tones_seen < 128) ? tones_seen : 127;
        synth_grid = int'(tone_held[23:14]);
        tones_seen = tones_seen + 1;
        tone_time = $realtime;
        -> tone_taken;
      end

      tone_ready = !tone_hold && random_range(0, 99) < tone_ready_percent;

      #0.1;
      if (!core_rst_n) begin
        if (tone_valid) begin
          fail("tone_valid high during core reset");
        end
        tone_take = 1'b0;
        tone_waiting = 1'b0;
      end
      else begin
        if (tone_waiting && (!tone_valid || tone_data != tone_held)) begin
          fail("tone request changed before it was accepted");
        end
        tone_take = tone_valid && tone_ready;
        tone_waiting = tone_valid && !tone_ready;
        tone_held = tone_data;
      end
    end
  end

  // ==========================================================================
  // Tap link
  // ==========================================================================

  int          tap_ready_percent;
  int          tap_hold_at;
  bit          tap_hold;
  int          beats_seen;
  int          partial_beats;
  int          sets_received;
  bit          tap_take;
  bit          tap_waiting;
  logic [63:0] tap_data_held;
  logic [7:0]  tap_addr_held;
  logic [63:0] set_data [MAX_SETS][64];

  initial begin : tap_link
    tap_ready = 1'b1;
    tap_take = 1'b0;
    tap_waiting = 1'b0;
    tap_hold = 1'b0;
    tap_hold_at = -1;
    beats_seen = 0;
    partial_beats = 0;
    sets_received = 0;
    @(reset_asserted);
    forever begin
      @(negedge core_clk);

      // Beat accepted at the last edge
      if (tap_take) begin
        if (tap_addr_held != 8'(2 * beats_seen)) begin
          fail($sformatf("tap beat %0d of set %0d has tap_addr %02h, expected %02h", beats_seen,
                         sets_received, tap_addr_held, 8'(2 * beats_seen)));
        end
        if (sets_received < MAX_SETS) begin
          set_data[sets_received][beats_seen] = tap_data_held;
        end
        if (verbose) begin
          $display("%s set %0d beat %0d: tap_addr %02h tap_data %016h", now_text(), sets_received,
                   beats_seen, tap_addr_held, tap_data_held);
        end
        beats_seen = beats_seen + 1;
        if (beats_seen == 64) begin
          sets_received = sets_received + 1;
          beats_seen = 0;
        end
        if (beats_seen == tap_hold_at) begin
          tap_hold = 1'b1;
          tap_hold_at = -1;
        end
      end
      if (!core_rst_n && beats_seen != 0) begin
        partial_beats = beats_seen;
        beats_seen = 0;
      end

      tap_ready = !tap_hold && random_range(0, 99) < tap_ready_percent;

      #0.1;
      if (!core_rst_n) begin
        if (tap_valid) begin
          fail("tap_valid high during core reset");
        end
        tap_take = 1'b0;
        tap_waiting = 1'b0;
      end
      else begin
        if (tap_waiting && (!tap_valid || tap_data != tap_data_held || tap_addr != tap_addr_held)) begin
          fail("tap beat changed before it was accepted");
        end
        tap_take = tap_valid && tap_ready;
        tap_waiting = tap_valid && !tap_ready;
        tap_data_held = tap_data;
        tap_addr_held = tap_addr;
      end
    end
  end

  // ==========================================================================
  // Register bus master
  // ==========================================================================

  int          bus_order;
  bit          bus_stall;
  int          axil_reset_count;
  bit          bus_edge_reset;
  int          bus_release_edges;

  // Phase event window, in core_clk edges. A transfer raised before
  // risk_high and still in progress after risk_low may be lost or repeated.
  // At risk_cut the register bus is in reset, the counts start again and
  // the master gives up every such transfer.
  int          risk_low;
  int          risk_high;
  int          risk_cut;
  int          phase_cut_count;
  int          risk_transfers;
  int          risk_lost;
  bit          write_in_progress;
  bit          read_in_progress;
  int          write_epoch;
  int          read_epoch;

  function automatic int bus_epoch();
    return axil_reset_count + phase_cut_count;
  endfunction

  function automatic bit at_risk(input int raised, input int done);
    return raised < risk_high && done > risk_low;
  endfunction

  always @(negedge axil_rst_n) begin
    axil_reset_count = axil_reset_count + 1;
  end

  // Write response timing
  int          reset_events;
  int          timed_writes;
  int          timed_commands;

  always @(negedge core_rst_n or negedge axil_rst_n or negedge ddc_rst_n) begin
    reset_events = reset_events + 1;
  end

  // Handshakes as the master's flops take them, from the values just before
  // each rising edge of its clock, which the monitor samples, with the count
  // of register bus resets at that edge. A reset of the register bus can
  // change them between the drive point and the edge.
  bit          edge_aw;
  bit          edge_w;
  bit          edge_b;
  bit          edge_ar;
  bit          edge_r;
  logic [31:0] edge_rdata;
  int          edge_epoch;
  bit          before_aw;
  bit          before_w;
  bit          before_b;
  bit          before_ar;
  bit          before_r;
  logic [31:0] before_rdata;

  always @(posedge bus_clk) begin
    edge_aw = before_aw;
    edge_w = before_w;
    edge_b = before_b;
    edge_ar = before_ar;
    edge_r = before_r;
    edge_rdata = before_rdata;
    edge_epoch = bus_epoch();
  end

  always @(posedge bus_clk) begin
    bus_edge_reset = !axil_rst_n;
  end

  always @(posedge bus_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      bus_release_edges = 0;
    end
    else if (bus_release_edges < 1000) begin
      bus_release_edges = bus_release_edges + 1;
    end
  end

  // One write: AW and W in the chosen order, then B. It ends early when an
  // axil reset cuts it short, unless it is to be held through the reset.
  task automatic write_transaction(input logic [11:0] address, input logic [31:0] data,
                                   input logic [3:0] strobe, input bit through_reset,
                                   output bit completed, output int raised, output int done);
    int cycle;
    int aw_wait;
    int w_wait;
    int b_wait;
    int resets;
    int cuts;
    bit aw_done;
    bit w_done;
    bit aw_accept;
    bit w_accept;
    bit b_accept;
    bit timed;
    bit command;
    int reset_mark;
    int run_mark;
    aw_wait = 0;
    w_wait = 0;
    b_wait = 0;
    if (bus_order == 1) begin
      w_wait = 3;
    end
    else if (bus_order == 2) begin
      aw_wait = 3;
    end
    if (bus_stall) begin
      aw_wait = random_range(0, 3);
      w_wait = random_range(0, 3);
      b_wait = random_range(0, 4);
    end
    completed = 1'b0;
    resets = axil_reset_count;
    cuts = phase_cut_count;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;

    // Address and data
    bus_tick();
    raised = core_edge;
    done = core_edge;
    write_in_progress = 1'b1;
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    while (!(aw_done && w_done)) begin
      s_axil_awvalid = !aw_done && cycle >= aw_wait;
      s_axil_wvalid = !w_done && cycle >= w_wait;
      bus_tick();
      aw_accept = edge_aw;
      w_accept = edge_w;
      if ((!through_reset && axil_reset_count != resets) || (phase_cut_count != cuts && raised < risk_high)) begin
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      cuts = phase_cut_count;
      aw_done = aw_done || (aw_accept && !bus_edge_reset);
      w_done = w_done || (w_accept && !bus_edge_reset);
      cycle = cycle + 1;
      if (cycle > BUS_TIMEOUT) begin
        fail($sformatf("write to %03h not accepted (AW %0d, W %0d)", address, aw_done, w_done));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;

    // The response is timed from the edge just passed, which accepted the
    // later of AW and W. Only a write with BREADY high at once and every
    // reset released is timed, and a reset or a phase event before its
    // response leaves it untimed.
    timed = b_wait == 0 && core_rst_n && axil_rst_n && ddc_rst_n && phase_run_right;
    command = address[11:2] == ADDRESS_CONTROL[11:2] && strobe[0] && data[1:0] != 2'b00;
    reset_mark = reset_events;
    run_mark = phase_run_edge;

    // Response
    cycle = 0;
    forever begin
      s_axil_bready = cycle >= b_wait;
      bus_tick();
      b_accept = edge_b;
      if ((!through_reset && axil_reset_count != resets) || (phase_cut_count != cuts && raised < risk_high)) begin
        s_axil_bready = 1'b0;
        return;
      end
      cuts = phase_cut_count;
      if (b_accept && !bus_edge_reset) begin
        break;
      end
      cycle = cycle + 1;
      if (cycle > BUS_TIMEOUT) begin
        fail($sformatf("no write response for %03h", address));
        s_axil_bready = 1'b0;
        return;
      end
    end
    s_axil_bready = 1'b0;
    done = core_edge;
    write_epoch = edge_epoch;
    completed = 1'b1;

    // Response edge. A command is also passed at the seventh edge, because a
    // zero-delay netlist answers there. The eighth still fails, as it marks a
    // command taken one core_clk edge early.
    if (timed && reset_events == reset_mark && phase_run_edge == run_mark) begin
      if (command && cycle + 1 != 9 && cycle + 1 != 7) begin
        fail($sformatf("command write to %03h answered at bus clock edge %0d after its acceptance, expected 9 (7 on a zero-delay netlist)",
                       address, cycle + 1));
      end
      else if (!command && cycle + 1 != 2) begin
        fail($sformatf("write to %03h answered at bus clock edge %0d after its acceptance, expected 2",
                       address, cycle + 1));
      end
      timed_writes = timed_writes + int'(!command);
      timed_commands = timed_commands + int'(command);
    end
  endtask

  task automatic read_transaction(input logic [11:0] address, input bit through_reset,
                                  output logic [31:0] data, output bit completed, output int raised,
                                  output int done);
    int cycle;
    int ar_wait;
    int r_wait;
    int resets;
    int cuts;
    bit ar_accept;
    bit r_accept;
    logic [31:0] sampled;
    ar_wait = 0;
    r_wait = 0;
    if (bus_stall) begin
      ar_wait = random_range(0, 2);
      r_wait = random_range(0, 4);
    end
    completed = 1'b0;
    data = '0;
    resets = axil_reset_count;
    cuts = phase_cut_count;
    cycle = 0;

    // Address
    bus_tick();
    raised = core_edge;
    done = core_edge;
    read_in_progress = 1'b1;
    s_axil_araddr = address;
    forever begin
      s_axil_arvalid = cycle >= ar_wait;
      bus_tick();
      ar_accept = edge_ar;
      if ((!through_reset && axil_reset_count != resets) || (phase_cut_count != cuts && raised < risk_high)) begin
        s_axil_arvalid = 1'b0;
        return;
      end
      cuts = phase_cut_count;
      if (ar_accept && !bus_edge_reset) begin
        break;
      end
      cycle = cycle + 1;
      if (cycle > BUS_TIMEOUT) begin
        fail($sformatf("read of %03h not accepted", address));
        s_axil_arvalid = 1'b0;
        return;
      end
    end
    s_axil_arvalid = 1'b0;

    // Data
    cycle = 0;
    forever begin
      s_axil_rready = cycle >= r_wait;
      bus_tick();
      r_accept = edge_r;
      sampled = edge_rdata;
      if ((!through_reset && axil_reset_count != resets) || (phase_cut_count != cuts && raised < risk_high)) begin
        s_axil_rready = 1'b0;
        return;
      end
      cuts = phase_cut_count;
      if (r_accept && !bus_edge_reset) begin
        break;
      end
      cycle = cycle + 1;
      if (cycle > BUS_TIMEOUT) begin
        fail($sformatf("no read data for %03h", address));
        s_axil_rready = 1'b0;
        return;
      end
    end
    s_axil_rready = 1'b0;
    data = sampled;
    done = core_edge;
    read_epoch = edge_epoch;
    completed = 1'b1;
  endtask

  // Each channel has one driver process, and the tasks below hand requests
  // to it. Verilator inlines every task call, so the transactions stay in
  // one place to keep the model small. Each driver checks that a transfer
  // that completes saw exactly one handshake of each of its channels at
  // the port, unless a phase event put it at risk.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          write_through_reset;
  bit          write_request;
  bit          write_completed;
  bit          write_risk;
  logic [11:0] read_address;
  bit          read_through_reset;
  bit          read_request;
  bit          read_completed;
  bit          read_risk;
  logic [31:0] read_data;
  int          aw_total;
  int          w_total;
  int          b_total;
  int          ar_total;
  int          r_total;

  initial begin : write_driver
    int raised;
    int done;
    int aw_before;
    int w_before;
    int b_before;
    write_request = 1'b0;
    forever begin
      wait (write_request);
      aw_before = aw_total;
      w_before = w_total;
      b_before = b_total;
      write_transaction(write_address, write_data, write_strobe, write_through_reset, write_completed,
                        raised, done);
      #0.3;
      write_in_progress = 1'b0;
      write_risk = at_risk(raised, write_completed ? done : 32'h7FFF_FFFF);
      risk_transfers = risk_transfers + int'(write_risk);
      risk_lost = risk_lost + int'(write_risk && !write_completed);
      if (write_completed && !write_risk &&
          (aw_total - aw_before != 1 || w_total - w_before != 1 || b_total - b_before != 1)) begin
        fail($sformatf("write to %03h completed with %0d AW, %0d W and %0d B handshakes at the port",
                       write_address, aw_total - aw_before, w_total - w_before, b_total - b_before));
      end
      write_request = 1'b0;
    end
  end

  initial begin : read_driver
    int raised;
    int done;
    int ar_before;
    int r_before;
    read_request = 1'b0;
    forever begin
      wait (read_request);
      ar_before = ar_total;
      r_before = r_total;
      read_transaction(read_address, read_through_reset, read_data, read_completed, raised, done);
      #0.3;
      read_in_progress = 1'b0;
      read_risk = at_risk(raised, read_completed ? done : 32'h7FFF_FFFF);
      risk_transfers = risk_transfers + int'(read_risk);
      risk_lost = risk_lost + int'(read_risk && !read_completed);
      if (read_completed && !read_risk && (ar_total - ar_before != 1 || r_total - r_before != 1)) begin
        fail($sformatf("read of %03h completed with %0d AR and %0d R handshakes at the port", read_address,
                       ar_total - ar_before, r_total - r_before));
      end
      read_request = 1'b0;
    end
  end

  task automatic bus_write_full(input logic [11:0] address, input logic [31:0] data,
                                input logic [3:0] strobe, input bit through_reset,
                                output bit completed);
    wait (!write_request);
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_through_reset = through_reset;
    write_request = 1'b1;
    wait (!write_request);
    completed = write_completed;
  endtask

  task automatic bus_read_full(input logic [11:0] address, input bit through_reset,
                               output logic [31:0] data, output bit completed);
    wait (!read_request);
    read_address = address;
    read_through_reset = through_reset;
    read_request = 1'b1;
    wait (!read_request);
    data = read_data;
    completed = read_completed;
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    bit completed;
    bus_write_full(address, data, strobe, 1'b0, completed);
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    bit completed;
    bus_read_full(address, 1'b0, data, completed);
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected,
                                input string what);
    logic [31:0] value;
    bus_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %03h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDRESS_STATUS, status);
  endtask

  // ==========================================================================
  // Register bus monitor
  // ==========================================================================

  int          aw_count;
  int          w_count;
  int          b_count;
  int          ar_count;
  int          r_count;
  bit          monitor_b_wait;
  bit          monitor_r_wait;
  logic [31:0] monitor_rdata;
  logic [36:0] phase_sample;
  bit          phase_sample_valid;
  int          phase_axil_resets;
  int          antiphase_changes;
  int          first_request_edge;

  task automatic monitor_restart();
    monitor_b_wait = 1'b0;
    monitor_r_wait = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    first_request_edge = -1;
  endtask

  initial begin : bus_monitor
    logic [36:0] outputs;
    bit          judged;
    bit          risk;
    bit          rose;
    bit          engine_edge;
    @(reset_asserted);
    forever begin
      @(negedge core_clk);
      #0.2;
      before_aw = s_axil_awvalid && s_axil_awready;
      before_w = s_axil_wvalid && s_axil_wready;
      before_b = s_axil_bvalid && s_axil_bready;
      before_ar = s_axil_arvalid && s_axil_arready;
      before_r = s_axil_rvalid && s_axil_rready;
      before_rdata = s_axil_rdata;

      // Outputs change only at the edges of axil_clk, which are the rising
      // edges of the master's clock once the lock is set, or its falling
      // edges after a run of samples in antiphase to it
      outputs = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                 s_axil_rvalid ? s_axil_rdata : 32'h0};
      rose = (bus_rise_edge == core_edge);
      judged = axil_rst_n && core_edge >= bus_open_edge - LOCK_TO_REQUEST;
      if (phase_sample_valid && judged && phase_axil_resets == axil_reset_count && outputs != phase_sample) begin
        if (phase_run_right && !rose) begin
          fail($sformatf("register bus outputs changed at a falling edge of the bus clock (%010h to %010h)",
                         phase_sample, outputs));
        end
        if (!phase_run_right && rose) begin
          fail($sformatf("register bus outputs changed at a rising edge of the bus clock while axil_phase is in antiphase (%010h to %010h)",
                         phase_sample, outputs));
        end
        if (!phase_run_right) begin
          antiphase_changes = antiphase_changes + 1;
        end
      end
      phase_sample = outputs;
      phase_sample_valid = judged;
      phase_axil_resets = axil_reset_count;

      // Register file held in reset by the lock, for the next edge of axil_clk
      engine_edge = phase_run_right ? (!bus_clk && bus_next) : (bus_clk && !bus_next);
      if (core_edge + 1 >= bus_block_edge && core_edge + 1 < bus_open_edge &&
          ((engine_edge && ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
                            (s_axil_arvalid && s_axil_arready))) ||
           s_axil_bvalid || s_axil_rvalid)) begin
        fail($sformatf("register bus handshake or response %0d core_clk edges before the lock allows one",
                       bus_open_edge - core_edge - 1));
      end

      // An axil reset clears the register file, and the counts start again
      if (!axil_rst_n) begin
        monitor_restart();
      end

      // Nothing counts from the start of a phase event to its cut
      risk = core_edge > risk_low && core_edge <= risk_cut;

      if (rose && !risk) begin
        // Handshakes of the edge just passed. The register file leaves reset
        // two bus clock edges after axil_rst_n rises.
        if (axil_rst_n && bus_release_edges <= 2 && (edge_aw || edge_w || edge_ar)) begin
          fail($sformatf("register bus handshake %0d bus clock edges after axil_rst_n rose",
                         bus_release_edges));
        end
        if (!bus_edge_reset) begin
          aw_count = aw_count + int'(edge_aw);
          w_count = w_count + int'(edge_w);
          b_count = b_count + int'(edge_b);
          ar_count = ar_count + int'(edge_ar);
          r_count = r_count + int'(edge_r);
          aw_total = aw_total + int'(edge_aw);
          w_total = w_total + int'(edge_w);
          b_total = b_total + int'(edge_b);
          ar_total = ar_total + int'(edge_ar);
          r_total = r_total + int'(edge_r);
          if (first_request_edge < 0 && (edge_aw || edge_w || edge_ar)) begin
            first_request_edge = core_edge;
          end
        end
        if (!axil_rst_n) begin
          if ((s_axil_awvalid && s_axil_awready) || (s_axil_wvalid && s_axil_wready) ||
              (s_axil_arvalid && s_axil_arready)) begin
            fail("register bus ready for a request during axil reset");
          end
          if (s_axil_bvalid || s_axil_rvalid) begin
            fail("register bus response valid during axil reset");
          end
        end
        else begin
          // Responses only for requests
          if (s_axil_bvalid && (aw_count <= b_count || w_count <= b_count)) begin
            fail("BVALID without an outstanding write");
          end
          if (s_axil_rvalid && ar_count <= r_count) begin
            fail("RVALID without an outstanding read");
          end
          if (s_axil_bvalid && s_axil_bresp != 2'b00) begin
            fail($sformatf("BRESP %0d, expected OKAY", s_axil_bresp));
          end
          if (s_axil_rvalid && s_axil_rresp != 2'b00) begin
            fail($sformatf("RRESP %0d, expected OKAY", s_axil_rresp));
          end

          // Responses held until accepted
          if (monitor_b_wait && !s_axil_bvalid) begin
            fail("BVALID fell before BREADY");
          end
          if (monitor_r_wait && (!s_axil_rvalid || s_axil_rdata != monitor_rdata)) begin
            fail("RVALID or RDATA changed before RREADY");
          end
          monitor_b_wait = s_axil_bvalid && !s_axil_bready;
          monitor_r_wait = s_axil_rvalid && !s_axil_rready;
          monitor_rdata = s_axil_rdata;
        end
      end
      // Cut of a phase event
      if (core_edge == risk_cut) begin
        monitor_restart();
        phase_cut_count = phase_cut_count + 1;
      end
    end
  end

  task automatic check_bus_balance(input string what);
    bus_cycles(2);
    if (aw_count != b_count || w_count != b_count || ar_count != r_count) begin
      fail($sformatf("%s: %0d AW, %0d W, %0d B, %0d AR, %0d R", what, aw_count, w_count, b_count,
                     ar_count, r_count));
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset is asserted and released at a falling edge of its own clock
  // and held for the minimum length of 48 core_clk periods.
  task automatic reset_pulse(input bit core, input bit ddc, input bit axil);
    $display("%s reset %s%s%s", now_text(), core ? "core " : "", ddc ? "ddc " : "", axil ? "axil" : "");
    if (ddc && !core && !axil) begin
      @(negedge ddc_clk);
      ddc_rst_n = 1'b0;
      ddc_cycles(RESET_DDC_CYCLES);
      ddc_rst_n = 1'b1;
    end
    else begin
      @(negedge core_clk);
      if (core) begin
        core_rst_n = 1'b0;
      end
      if (ddc) begin
        ddc_rst_n = 1'b0;
      end
      if (axil) begin
        axil_rst_n = 1'b0;
      end
      core_cycles(RESET_CYCLES);
      core_rst_n = 1'b1;
      ddc_rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
  endtask

  task automatic power_on();
    $display("%s power-on reset", now_text());
    @(negedge core_clk);
    core_rst_n = 1'b0;
    ddc_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    -> reset_asserted;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    ddc_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    $display("%s power-on reset released with the bus clock %s", now_text(), level_text(bus_clk));
  endtask

  // The first request after a joint reset or a phase event is accepted
  // within the edges that the lock allows. A joint release close to a
  // core_clk edge may add one.
  task automatic check_lock_latency(input string what, input int late = 0);
    int    accepted;
    int    origin_edge;
    string origin;
    accepted = first_request_edge;
    origin_edge = phase_run_edge;
    origin = "the first alternating sample";
    if (joint_edge + LOCK_AFTER_JOINT >= phase_run_edge + LOCK_AFTER_RUN) begin
      origin_edge = joint_edge;
      origin = "the joint release";
    end
    if (accepted < 0) begin
      fail($sformatf("%s: no request accepted after the lock", what));
    end
    else begin
      $display("%s %s: first request accepted at edge %0d after %s", now_text(), what,
               accepted - origin_edge + 1, origin);
      if (accepted < bus_open_edge || accepted > bus_open_edge + REQUEST_SPREAD + late) begin
        fail($sformatf("%s: first request accepted at edge %0d after %s, expected %0d to %0d", what,
                       accepted - origin_edge + 1, origin, bus_open_edge - origin_edge + 1,
                       bus_open_edge - origin_edge + 1 + REQUEST_SPREAD + late));
      end
    end
  endtask

  // ==========================================================================
  // Sweep helpers
  // ==========================================================================

  int last_bank;

  // With +random_settle, every sweep that keeps the case's settle time takes
  // a random one instead.
  task automatic program_settings(input int case_id, input int settle);
    logic [31:0] settle_word;
    settle_word = vector_settings[case_id * 4 + 1];
    if (settle >= 0) begin
      settle_word = 32'(settle);
    end
    else if (random_settle) begin
      settle_word = 32'(random_range(0, 300));
    end
    bus_write(ADDRESS_TONES, vector_settings[case_id * 4]);
    bus_write(ADDRESS_SETTLE, settle_word);
    bus_write(ADDRESS_DWELL, vector_settings[case_id * 4 + 2]);
    bus_write(ADDRESS_SHIFT, vector_settings[case_id * 4 + 3]);
  endtask

  task automatic program_target(input int case_id, input bit zero_response);
    for (int w = 0; w < 256; w++) begin
      bus_write(ADDRESS_TARGET + 12'(4 * w), (zero_response && w < 128) ? 32'h0 : case_target(case_id, w));
    end
  endtask

  task automatic program_case(input int case_id, input int settle = -1);
    program_target(case_id, 1'b0);
    program_settings(case_id, settle);
  endtask

  // A command that the engine must take: the tone bookkeeping restarts.
  task automatic issue_command(input logic [31:0] command, input int case_id, input int tones);
    logic [31:0] status;
    sweep_case = case_id;
    sweep_tones = (command == CONTROL_FIT) ? 0 : tones;
    tones_seen = 0;
    bus_write(ADDRESS_CONTROL, command);
    bus_cycles(4);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_DDC_ERROR] ||
        status[STATUS_TARGET_DROPPED]) begin
      fail($sformatf("STATUS %02h after a command, expected BUSY and no DONE, DDC_ERROR or TARGET_DROPPED",
                     status[5:0]));
    end
  endtask

  task automatic wait_tones(input int count, input real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (tones_seen < count && $realtime < deadline) begin
      @(negedge core_clk);
    end
    if (tones_seen < count) begin
      fail($sformatf("%0d of %0d tone requests after %0.0f us", tones_seen, count, timeout_us));
    end
  endtask

  task automatic wait_sets(input int count, input real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (sets_received < count && $realtime < deadline) begin
      @(negedge core_clk);
    end
    if (sets_received < count) begin
      fail($sformatf("%0d of %0d tap sets after %0.0f us", sets_received, count, timeout_us));
    end
  endtask

  task automatic wait_idle(input real timeout_us, output logic [31:0] status);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    read_status(status);
    while (status[STATUS_BUSY] && $realtime < deadline) begin
      core_cycles(50);
      read_status(status);
    end
    if (status[STATUS_BUSY]) begin
      fail($sformatf("BUSY still set after %0.0f us", timeout_us));
    end
  endtask

  function automatic logic [63:0] expected_beat(input int case_id, input int beat);
    return (case_id == CASE_ZERO) ? 64'h0 : vector_tap_data[case_id * 64 + beat];
  endfunction

  // Compare a received set, or the first beats of it, with the model's.
  task automatic compare_set(input int set_index, input int case_id, input int beats, input string what);
    int mismatches;
    mismatches = 0;
    if (set_index >= MAX_SETS) begin
      fail($sformatf("%s: set %0d beyond the bench's store", what, set_index));
      return;
    end
    for (int beat = 0; beat < beats; beat++) begin
      if (case_id != CASE_ZERO && vector_tap_addr[case_id * 64 + beat] != 8'(2 * beat)) begin
        fail($sformatf("%s: vector tap_addr of beat %0d is %02h", what, beat,
                       vector_tap_addr[case_id * 64 + beat]));
      end
      if (set_data[set_index][beat] != expected_beat(case_id, beat)) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("%s: channel %0d taps %0d and %0d are %016h, expected %016h", what,
                         beat / 4, 2 * (beat % 4), 2 * (beat % 4) + 1, set_data[set_index][beat],
                         expected_beat(case_id, beat)));
        end
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d of %0d beats differ from the model", what, mismatches, beats));
    end
    else begin
      $display("%s: %0d beats match the model at %s", what, beats, now_text());
    end
  endtask

  // Compare two received sets beat by beat
  task automatic compare_received(input int set_index, input int reference_index, input string what);
    int mismatches;
    mismatches = 0;
    if (set_index >= MAX_SETS || reference_index >= MAX_SETS) begin
      fail($sformatf("%s: set %0d beyond the bench's store", what, set_index));
      return;
    end
    for (int beat = 0; beat < 64; beat++) begin
      if (set_data[set_index][beat] != set_data[reference_index][beat]) begin
        mismatches = mismatches + 1;
        if (mismatches <= 4) begin
          fail($sformatf("%s: beat %0d is %016h, expected %016h as in set %0d", what, beat,
                         set_data[set_index][beat], set_data[reference_index][beat], reference_index));
        end
      end
    end
    if (mismatches == 0) begin
      $display("%s: 64 beats match set %0d at %s", what, reference_index, now_text());
    end
  endtask

  // Status after a complete set: idle, done, nothing pending, bank toggled.
  task automatic check_finished(input string what, input int tones, input bit dropped);
    logic [31:0] status;
    if (tones_seen != tones) begin
      fail($sformatf("%s: %0d tone requests, expected %0d", what, tones_seen, tones));
    end
    core_cycles(4);
    read_status(status);
    if (status[STATUS_BUSY] || !status[STATUS_DONE] || status[STATUS_DDC_ERROR] ||
        status[STATUS_SENDING] || status[STATUS_TARGET_DROPPED] != dropped) begin
      fail($sformatf("%s: STATUS %02h after the set, expected DONE, TARGET_DROPPED %0d", what,
                     status[5:0], dropped));
    end
    if (last_bank >= 0 && int'(status[STATUS_BANK]) == last_bank) begin
      fail($sformatf("%s: BANK stays %0d after a swap", what, last_bank));
    end
    last_bank = int'(status[STATUS_BANK]);
  endtask

  // One sweep from command to checked set.
  task automatic sweep_and_check(input int case_id, input int set_case, input string what,
                                 input real timeout_us = 3000.0);
    int set_index;
    set_index = sets_received;
    issue_command(CONTROL_SWEEP, case_id, case_tones(case_id));
    wait_sets(set_index + 1, timeout_us);
    compare_set(set_index, set_case, 64, what);
    check_finished(what, case_tones(case_id), 1'b0);
  endtask

  task automatic fit_and_check(input int case_id, input int set_case, input string what);
    int set_index;
    set_index = sets_received;
    issue_command(CONTROL_FIT, case_id, 0);
    wait_sets(set_index + 1, 3000.0);
    compare_set(set_index, set_case, 64, what);
    check_finished(what, 0, 1'b0);
  endtask

  // A sweep commanded in the first bus cycle after a reset ends. The CONTROL
  // response waits for the core, so the STATUS read after it shows BUSY.
  task automatic command_at_release(input int case_id, input string what);
    logic [31:0] status;
    int          set_index;
    set_index = sets_received;
    sweep_case = case_id;
    sweep_tones = case_tones(case_id);
    tones_seen = 0;
    bus_write(ADDRESS_CONTROL, CONTROL_SWEEP);
    read_status(status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_DDC_ERROR]) begin
      fail($sformatf("%s: STATUS %02h after the command, expected BUSY and no DONE or DDC_ERROR", what,
                     status[5:0]));
    end
    wait_sets(set_index + 1, 3000.0);
    compare_set(set_index, case_id, 64, what);
    check_finished(what, case_tones(case_id), 1'b0);
  endtask

  task automatic check_fit_span(input int expected, input string what);
    logic [31:0] span;
    bus_read(ADDRESS_FIT_SPAN, span);
    if (span != 32'(expected)) begin
      fail($sformatf("%s: FIT_SPAN %0d, expected %0d", what, span, expected));
    end
  endtask

  task automatic check_sets(input int expected, input string what);
    if (sets_received != expected) begin
      fail($sformatf("%s: %0d tap sets sent, expected %0d", what, sets_received, expected));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    logic [31:0] span;
    program_case(CASE_WORKLOAD);
    sweep_and_check(CASE_WORKLOAD, CASE_WORKLOAD, "workload sweep", 5000.0);
    bus_read(ADDRESS_FIT_SPAN, span);
    $display("FIGURE fit_cycles %0d", span[15:0]);
    if (span != 32'(SPAN_128_FIRST)) begin
      fail($sformatf("FIT_SPAN %0d after the first fit, expected %0d", span, SPAN_128_FIRST));
    end

    // A later fit starts on another phase of the Newton frame
    fit_and_check(CASE_WORKLOAD, CASE_WORKLOAD, "workload fit");
    check_fit_span(SPAN_128_LATER, "workload fit");
    check_sets(2, "workload");
  endtask

  // ==========================================================================
  // Run: stalls
  // ==========================================================================

  task automatic run_stalls();
    logic [31:0] status;
    bus_stall = 1'b1;
    program_case(CASE_SHORT);
    stream_gap_percent = 30;
    tone_ready_percent = 20;
    tap_ready_percent = 35;
    sweep_and_check(CASE_SHORT, CASE_SHORT, "sweep with stalls");
    fit_and_check(CASE_SHORT, CASE_SHORT, "fit with stalls");
    check_sets(2, "stalls");
    bus_stall = 1'b0;
    stream_gap_percent = 0;
    tone_ready_percent = 100;
    tap_ready_percent = 100;

    // Tap set held after 12 beats
    tap_hold_at = 12;
    issue_command(CONTROL_SWEEP, CASE_SHORT, 16);
    wait_tones(16, 400.0);
    while (!tap_hold) begin
      core_cycles(10);
    end
    read_status(status);
    if (status[STATUS_BUSY] || !status[STATUS_DONE] || !status[STATUS_SENDING]) begin
      fail($sformatf("STATUS %02h with a set held, expected DONE and SENDING", status[5:0]));
    end
    last_bank = int'(status[STATUS_BANK]);

    // Second fit completes while the link is held
    for (int w = 0; w < 128; w++) begin
      bus_write(ADDRESS_TARGET + 12'(4 * w), 32'h0);
    end
    issue_command(CONTROL_FIT, CASE_SHORT, 0);
    wait_idle(3000.0, status);
    if (!status[STATUS_DONE] || !status[STATUS_SENDING] || int'(status[STATUS_BANK]) != last_bank) begin
      fail($sformatf("STATUS %02h with a swap pending, expected DONE, SENDING and BANK %0d",
                     status[5:0], last_bank));
    end

    // Third command while the swap is pending
    for (int w = 0; w < 128; w++) begin
      bus_write(ADDRESS_TARGET + 12'(4 * w), case_target(CASE_SHORT, w));
    end
    issue_command(CONTROL_FIT, CASE_SHORT, 0);
    core_cycles(4000);
    if (sets_received != 2 || beats_seen != 12) begin
      fail($sformatf("%0d sets and %0d beats while the link was held", sets_received - 2, beats_seen));
    end

    // Release
    tap_hold = 1'b0;
    wait_sets(5, 3000.0);
    compare_set(2, CASE_SHORT, 64, "set held across a swap");
    compare_set(3, CASE_ZERO, 64, "set of the fit that waited for the swap");
    compare_set(4, CASE_SHORT, 64, "set of the fit started with a swap pending");
    last_bank = -1;
    check_finished("fit after a pending swap", 0, 1'b0);
    check_sets(5, "stalls");
  endtask

  // ==========================================================================
  // Run: reset_core
  // ==========================================================================

  // After a core reset alone: a STATUS read and a SETTLE write in the first
  // bus cycle, the other settings kept, both links quiet.
  task automatic core_reset_and_restart(input string what);
    logic [31:0] status;
    int          tones_before;
    int          sets_before;
    bit          quiet;
    reset_pulse(1'b1, 1'b0, 1'b0);
    tones_before = tones_seen;
    sets_before = sets_received;
    fork
      begin
        ddc_cycles(8);
        expect_ready_high = 1'b1;
      end
      read_status(status);
      bus_write(ADDRESS_SETTLE, 32'h0000_0021);
    join
    if (status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_SENDING]) begin
      fail($sformatf("%s: STATUS %02h after a core reset, expected BUSY, DONE and SENDING clear", what,
                     status[5:0]));
    end
    check_register(ADDRESS_SETTLE, 32'h0000_0021, {what, ", SETTLE written in the first bus cycle"});
    check_register(ADDRESS_TONES, vector_settings[CASE_DELAY * 4], {what, ", TONES kept"});
    check_register(ADDRESS_DWELL, vector_settings[CASE_DELAY * 4 + 2], {what, ", DWELL kept"});
    check_register(ADDRESS_SHIFT, vector_settings[CASE_DELAY * 4 + 3], {what, ", SHIFT kept"});
    quiet = 1'b1;
    repeat (200) begin
      core_cycles(1);
      quiet = quiet && !tone_valid && !tap_valid;
    end
    if (!quiet || tones_seen != tones_before || sets_received != sets_before || beats_seen != 0) begin
      fail($sformatf("%s: link traffic after a core reset", what));
    end
    expect_ready_high = 1'b0;
    stream_burst = 1'b0;
    last_bank = -1;
  endtask

  // The delay case is used because its tone plan shows an instant offset of
  // up to 31 in the taps, where the short case hides multiples of 16.
  task automatic run_reset_core();
    program_case(CASE_DELAY);

    // Mid-dwell, with a burst of one group holding a lane busy
    issue_command(CONTROL_SWEEP, CASE_DELAY, 32);
    wait_tones(4, 200.0);
    core_cycles(32);
    ddc_cycles(140);
    stream_burst_group = 2'd1;
    stream_burst = 1'b1;
    ddc_cycles(12);
    core_reset_and_restart("core reset in mid-dwell");

    // Tone request held by the synthesizer
    issue_command(CONTROL_SWEEP, CASE_DELAY, 32);
    wait_tones(2, 200.0);
    tone_hold = 1'b1;
    wait_request(100.0);
    core_cycles(random_range(1, 20));
    core_reset_and_restart("core reset with a tone request held");
    tone_hold = 1'b0;

    // Mid-fit
    issue_command(CONTROL_SWEEP, CASE_DELAY, 32);
    wait_tones(32, 800.0);
    core_cycles(3000);
    core_reset_and_restart("core reset in mid-fit");
    check_sets(0, "after a core reset in mid-fit");

    // Mid tap set, after a sweep whose first beats are checked
    tap_ready_percent = 25;
    issue_command(CONTROL_SWEEP, CASE_DELAY, 32);
    while (beats_seen < 20) begin
      core_cycles(1);
    end
    core_reset_and_restart("core reset in mid tap set");
    compare_set(0, CASE_DELAY, partial_beats, "beats sent before a core reset");
    tap_ready_percent = 100;

    // Next sweep, commanded in the first bus cycle after a core reset
    reset_pulse(1'b1, 1'b0, 1'b0);
    command_at_release(CASE_DELAY, "sweep commanded as a core reset ends");
    check_sets(1, "reset_core");
  endtask

  // ==========================================================================
  // Run: reset_ddc
  // ==========================================================================

  task automatic expect_ddc_error(input string what);
    logic [31:0] status;
    int          tones_before;
    core_cycles(40);
    wait_idle(100.0, status);
    if (!status[STATUS_DDC_ERROR] || status[STATUS_DONE]) begin
      fail($sformatf("%s: STATUS %02h, expected DDC_ERROR and BUSY clear", what, status[5:0]));
    end
    tones_before = tones_seen;
    core_cycles(100);
    if (tones_seen != tones_before) begin
      fail($sformatf("%s: tone requests after the sweep ended", what));
    end
  endtask

  task automatic wait_request(input real timeout_us);
    real deadline;
    deadline = $realtime + timeout_us * 1000.0;
    while (!tone_valid && $realtime < deadline) begin
      @(negedge core_clk);
    end
    if (!tone_valid) begin
      fail($sformatf("no tone request after %0.0f us", timeout_us));
    end
  endtask

  task automatic run_reset_ddc();
    int          sets_before;
    logic [23:0] stale_word;
    logic [31:0] status;
    program_case(CASE_SHORT);

    // Mid-dwell
    issue_command(CONTROL_SWEEP, CASE_SHORT, 16);
    wait_tones(4, 200.0);
    core_cycles(32);
    ddc_cycles(150);
    reset_pulse(1'b0, 1'b1, 1'b0);
    expect_ddc_error("ddc reset in mid-dwell");
    check_sets(0, "after a ddc reset");

    // A tone request that a ddc reset leaves held is still held at the next
    // command, and that sweep starts once the request is accepted
    issue_command(CONTROL_SWEEP, CASE_SHORT, 16);
    wait_tones(1, 100.0);
    tone_hold = 1'b1;
    wait_request(100.0);
    stale_word = tone_data;
    if (stale_word != case_target(CASE_SHORT, 129)[23:0]) begin
      fail($sformatf("second tone request %06h, expected %06h from the tone plan", stale_word,
                     case_target(CASE_SHORT, 129)[23:0]));
    end
    reset_pulse(1'b0, 1'b1, 1'b0);
    expect_ddc_error("ddc reset with a tone request held");
    if (!tone_valid || tone_data != stale_word) begin
      fail($sformatf("tone request %06h not held after a ddc reset", stale_word));
    end
    tone_stale_word = stale_word;
    tone_stale = 1'b1;
    sets_before = sets_received;
    issue_command(CONTROL_SWEEP, CASE_SHORT, 16);
    core_cycles(40);
    tone_hold = 1'b0;
    wait_sets(sets_before + 1, 3000.0);
    compare_set(sets_before, CASE_SHORT, 64, "sweep behind a held tone request");
    check_finished("sweep behind a held tone request", 16, 1'b0);
    if (tone_stale) begin
      fail("held tone request never accepted");
    end

    // Next sweep, commanded in the first bus cycle after a ddc reset
    reset_pulse(1'b0, 1'b1, 1'b0);
    command_at_release(CASE_SHORT, "sweep commanded as a ddc reset ends");
    check_sets(2, "reset_ddc");

    // Outside a sweep, during a tap set
    // A one-tone sweep leaves the result FIFO pointers at 16, so this reset
    // clears a set Gray bit on the table side while the table gate is closed.
    program_case(CASE_PEAK);
    tap_ready_percent = 25;
    issue_command(CONTROL_SWEEP, CASE_PEAK, 1);
    while (sets_received == 2 && beats_seen < 8) begin
      core_cycles(1);
    end
    reset_pulse(1'b0, 1'b1, 1'b0);
    read_status(status);
    if (status[STATUS_BUSY] || !status[STATUS_DONE] || status[STATUS_DDC_ERROR]) begin
      fail($sformatf("STATUS %02h after a ddc reset outside a sweep, expected DONE and no DDC_ERROR",
                     status[5:0]));
    end
    wait_sets(3, 3000.0);
    compare_set(2, CASE_PEAK, 64, "set sent across a ddc reset");
    check_finished("set sent across a ddc reset", 1, 1'b0);
    tap_ready_percent = 100;

    // The transfer tables keep their contents through the ddc reset
    fit_and_check(CASE_PEAK, CASE_PEAK, "fit after a ddc reset outside a sweep");
    sweep_and_check(CASE_PEAK, CASE_PEAK, "sweep after a ddc reset outside a sweep");
    check_sets(5, "reset_ddc");
  endtask

  // ==========================================================================
  // Run: reset_axil
  // ==========================================================================

  // An axil reset alone, with a read of ID presented during the reset and
  // held until the register bus takes it.
  task automatic axil_reset_with_probe(input string what);
    logic [31:0] value;
    bit          completed;
    fork
      reset_pulse(1'b0, 1'b0, 1'b1);
      begin
        core_cycles(4);
        bus_read_full(ADDRESS_ID, 1'b1, value, completed);
        if (!completed || value[31:8] != 24'h43414C) begin
          fail($sformatf("%s: ID read held through the reset gives %08h", what, value));
        end
      end
    join
    check_bus_balance(what);
  endtask

  task automatic check_reset_values(input string what);
    check_register(ADDRESS_TONES, 32'h0000_007F, what);
    check_register(ADDRESS_SETTLE, 32'h0000_0100, what);
    check_register(ADDRESS_DWELL, 32'h0000_007F, what);
    check_register(ADDRESS_SHIFT, 32'h0000_0A0E, what);
  endtask

  task automatic run_reset_axil();
    logic [31:0] status;
    logic [31:0] value;
    bit          completed;
    program_case(CASE_SHORT);

    // During a sweep, at both core phases of the bus clock
    issue_command(CONTROL_SWEEP, CASE_SHORT, 16);
    wait_tones(3, 200.0);
    @(posedge bus_clk);
    axil_reset_with_probe("axil reset in a sweep");
    check_reset_values("after an axil reset in a sweep");
    wait_tones(9, 200.0);
    @(posedge bus_clk);
    core_cycles(1);
    axil_reset_with_probe("axil reset in a sweep, other phase");
    read_status(status);
    if (!status[STATUS_BUSY]) begin
      fail("sweep ended by an axil reset");
    end
    wait_sets(1, 3000.0);
    compare_set(0, CASE_SHORT, 64, "sweep across axil resets");
    check_finished("sweep across axil resets", 16, 1'b0);

    // Accesses in the first bus cycle after an axil reset
    bus_write(ADDRESS_DWELL, 32'h0000_0055);
    reset_pulse(1'b0, 1'b0, 1'b1);
    fork
      bus_read(ADDRESS_DWELL, value);
      bus_write(ADDRESS_SETTLE, 32'h0000_0123);
    join
    if (value != 32'h0000_007F) begin
      fail($sformatf("DWELL read in the first bus cycle after an axil reset gives %08h, expected 0000007f",
                     value));
    end
    check_register(ADDRESS_SETTLE, 32'h0000_0123, "SETTLE written in the first bus cycle after an axil reset");
    check_bus_balance("accesses in the first bus cycle after an axil reset");

    // During reads, in every core cycle of the read
    for (int offset = 0; offset < 12; offset++) begin
      bus_write(ADDRESS_SETTLE, 32'h0000_0200 | 32'(offset));
      fork
        begin
          bus_read_full(ADDRESS_SETTLE, 1'b0, value, completed);
          if (completed && value != (32'h0000_0200 | 32'(offset))) begin
            fail($sformatf("SETTLE read across an axil reset gives %08h, expected %08h", value,
                           32'h0000_0200 | 32'(offset)));
          end
        end
        begin
          core_cycles(offset);
          reset_pulse(1'b0, 1'b0, 1'b1);
        end
      join
      bus_cycles(2);
      check_register(ADDRESS_SETTLE, 32'h0000_0100,
                     $sformatf("SETTLE after an axil reset %0d cycles into a read", offset));
      check_bus_balance($sformatf("axil reset %0d cycles into a read", offset));
    end

    // During target writes, in every core cycle of the write
    for (int offset = 0; offset < 20; offset++) begin
      fork
        bus_write(ADDRESS_TARGET + 12'(4 * 5), 32'hA5A5_0000 | 32'(offset));
        begin
          core_cycles(offset);
          reset_pulse(1'b0, 1'b0, 1'b1);
        end
      join
      bus_cycles(2);
      bus_write(ADDRESS_TARGET + 12'(4 * 5), case_target(CASE_SHORT, 5));
      check_bus_balance($sformatf("axil reset %0d cycles into a target write", offset));
    end

    // Fit on the target table left by the writes
    program_settings(CASE_SHORT, -1);
    issue_command(CONTROL_FIT, CASE_SHORT, 0);
    core_cycles(5000);
    axil_reset_with_probe("axil reset in a fit");
    wait_sets(2, 3000.0);
    compare_set(1, CASE_SHORT, 64, "fit after axil resets in target writes");
    check_finished("fit after axil resets", 0, 1'b0);
    check_sets(2, "reset_axil");
  endtask

  // ==========================================================================
  // Run: reset_length
  // ==========================================================================

  // After a reset that ends any command: idle, and no tone request follows
  task automatic expect_idle(input string what);
    logic [31:0] status;
    int          tones_before;
    tones_before = tones_seen;
    bus_cycles(2);
    read_status(status);
    if (status[STATUS_BUSY]) begin
      fail($sformatf("%s: STATUS %02h, expected BUSY clear", what, status[5:0]));
    end
    core_cycles(60);
    if (tones_seen != tones_before || tone_valid) begin
      fail($sformatf("%s: tone request after the reset", what));
    end
    last_bank = -1;
  endtask

  // After all three resets: a SETTLE read and a TONES write presented in the
  // first bus cycle and accepted once the lock allows, then the reset values
  // and an idle engine. TONES is left at two tones.
  task automatic check_joint_reset(input string what, input int late = 0);
    logic [31:0] value;
    logic [31:0] status;
    int          tones_before;
    tones_before = tones_seen;
    fork
      bus_read(ADDRESS_SETTLE, value);
      bus_write(ADDRESS_TONES, 32'h0000_0001);
    join
    check_lock_latency(what, late);
    if (value != 32'h0000_0100) begin
      fail($sformatf("%s: SETTLE read in the first bus cycle gives %08h, expected 00000100", what, value));
    end
    check_register(ADDRESS_TONES, 32'h0000_0001, {what, ", TONES written in the first bus cycle"});
    check_register(ADDRESS_DWELL, 32'h0000_007F, what);
    check_register(ADDRESS_SHIFT, 32'h0000_0A0E, what);
    check_register(ADDRESS_FIT_SPAN, 32'h0, what);
    read_status(status);
    if (status[5:0] != 6'h0) begin
      fail($sformatf("%s: STATUS %02h after all resets together", what, status[5:0]));
    end
    if (tones_seen != tones_before || tone_valid) begin
      fail($sformatf("%s: tone request after all resets together", what));
    end
    last_bank = -1;
  endtask

  task automatic run_reset_length();
    int sets_before;
    program_case(CASE_SHORT);
    bus_write(ADDRESS_TONES, 32'h1);
    bus_write(ADDRESS_SETTLE, 32'h0);

    // Each reset alone at a random point of a two-tone command, anywhere in
    // it for the core reset and within its tones for the ddc reset
    issue_command(CONTROL_SWEEP, CASE_SHORT, 2);
    ddc_cycles(random_range(0, 13000));
    reset_pulse(1'b1, 1'b0, 1'b0);
    expect_idle("core reset at a random point");
    issue_command(CONTROL_SWEEP, CASE_SHORT, 2);
    ddc_cycles(random_range(0, 800));
    reset_pulse(1'b0, 1'b1, 1'b0);
    expect_ddc_error("ddc reset at a random point");

    // All three together at random points, at both core phases of the bus clock
    for (int phase = 0; phase < 2; phase++) begin
      issue_command(CONTROL_SWEEP, CASE_SHORT, 2);
      ddc_cycles(random_range(0, 13000));
      @(posedge bus_clk);
      core_cycles(phase);
      reset_pulse(1'b1, 1'b1, 1'b1);
      check_joint_reset($sformatf("all resets together at a random point, phase %0d", phase));
      bus_write(ADDRESS_SETTLE, 32'h0);
    end

    // Next sweep, with an axil reset alone at a random point of it
    program_case(CASE_DELAY);
    sets_before = sets_received;
    issue_command(CONTROL_SWEEP, CASE_DELAY, 32);
    ddc_cycles(random_range(0, 33000));
    reset_pulse(1'b0, 1'b0, 1'b1);
    wait_sets(sets_before + 1, 3000.0);
    compare_set(sets_before, CASE_DELAY, 64, "sweep after minimum-length resets");
    check_finished("sweep after minimum-length resets", 32, 1'b0);
  endtask

  // ==========================================================================
  // Run: reset_steps
  // ==========================================================================

  // Stepped resets run two-tone or one-tone sweeps on the peak case's tone
  // plan, with no settle time and a dwell of one instant.
  real tone_period;

  task automatic step_settings(input int tones_m1);
    bus_write(ADDRESS_TONES, 32'(tones_m1));
    bus_write(ADDRESS_SETTLE, 32'h0);
    bus_write(ADDRESS_DWELL, 32'h0);
  endtask

  // The two clocks are asynchronous, so a step of one cycle after a core_clk
  // event would land on a varying cycle of the ddc side. Every stepped
  // command therefore starts at a core_clk falling edge 4.0 to 4.5 ns after
  // a ddc_clk rising edge, with the same stream group in flight and, where
  // asked, the same bus clock phase.
  real ddc_rise_time;

  always @(posedge ddc_clk) begin
    ddc_rise_time = $realtime;
  end

  task automatic align_clocks(input bit bus_phase);
    real phase;
    forever begin
      @(negedge core_clk);
      phase = $realtime - ddc_rise_time;
      if (phase >= 4.0 && phase < 4.5 && stream_next_group == 2'd0 && (!bus_phase || bus_clk)) begin
        break;
      end
    end
  endtask

  // A sweep whose tone 0 is held until the command has been checked. It
  // returns at the anchor, the core_clk falling edge after tone 0 is taken.
  task automatic start_at_tone(input int tones);
    tone_hold = 1'b1;
    issue_command(CONTROL_SWEEP, CASE_PEAK, tones);
    wait_request(100.0);
    fork
      @(tone_taken);
      begin
        align_clocks(1'b0);
        #1;
        tone_hold = 1'b0;
      end
    join
  endtask

  // The reset is asserted at falling edge cycles + 1 of its own clock after
  // the anchor (core_clk for the joint reset).
  task automatic step_reset(input bit core, input bit ddc, input bit axil, input int tones_m1,
                            input int cycles, input string what);
    if (ddc && !core) begin
      ddc_cycles(cycles);
    end
    else begin
      core_cycles(cycles);
    end
    reset_pulse(core, ddc, axil);
    if (core && ddc && axil) begin
      check_joint_reset(what);
      step_settings(tones_m1);
    end
    else if (core) begin
      expect_idle(what);
    end
    else begin
      expect_ddc_error(what);
    end
  endtask

  // One command for every cycle from from_ns to to_ns after the anchor
  task automatic step_across(input bit core, input bit ddc, input bit axil, input int tones_m1,
                             input real from_ns, input real to_ns, input string what);
    real period;
    int  first;
    int  last;
    period = (ddc && !core) ? DDC_PERIOD : core_period;
    first = int'($floor(from_ns / period)) - 1;
    last = int'($ceil(to_ns / period));
    if (first < 0) begin
      first = 0;
    end
    $display("%s: cycles %0d to %0d after tone 0", what, first, last);
    step_settings(tones_m1);
    for (int cycles = first; cycles <= last; cycles++) begin
      start_at_tone(tones_m1 + 1);
      step_reset(core, ddc, axil, tones_m1, cycles, $sformatf("%s, %0d cycles after tone 0", what, cycles));
    end
  endtask

  // A reset in one cycle of the CONTROL write that starts a two-tone sweep.
  // A command that the core takes after a core or axil reset has the plan's
  // tone 0 and is then ended by a core reset.
  task automatic command_step(input bit core, input bit ddc, input bit axil, input int cycles,
                              input string what);
    logic [31:0] status;
    sweep_case = CASE_PEAK;
    sweep_tones = 2;
    tones_seen = 0;
    align_clocks(1'b1);
    fork
      bus_write(ADDRESS_CONTROL, CONTROL_SWEEP);
      begin
        if (ddc && !core) begin
          ddc_cycles(cycles);
        end
        else begin
          core_cycles(cycles);
        end
        reset_pulse(core, ddc, axil);
      end
    join
    if (core && ddc && axil) begin
      check_joint_reset(what);
      step_settings(1);
    end
    else if (ddc) begin
      expect_ddc_error(what);
    end
    else begin
      check_bus_balance(what);
      core_cycles(40);
      read_status(status);
      if (status[STATUS_BUSY]) begin
        wait_tones(1, 100.0);
        reset_pulse(1'b1, 1'b0, 1'b0);
        expect_idle({what, ", sweep taken after the reset"});
      end
      else begin
        expect_idle({what, ", command dropped or ended"});
      end
    end
  endtask

  task automatic run_reset_steps();
    real         start;
    int          first;
    int          last;
    int          fits;
    int          reference_set;
    logic [31:0] status;
    program_target(CASE_PEAK, 1'b0);

    // Tone period of a two-tone sweep
    step_settings(1);
    start_at_tone(2);
    start = tone_time;
    wait_tones(2, 100.0);
    tone_period = tone_time - start;
    $display("tone period %0.3f ns", tone_period);
    reset_pulse(1'b1, 1'b0, 1'b0);
    expect_idle("end of the measured sweep");

    // Dwell handshake, from before the request until after the acknowledge falls
    step_across(1'b1, 1'b0, 1'b0, 1, 0.0, 190.0, "core reset in a dwell handshake");
    step_across(1'b0, 1'b1, 1'b0, 1, 0.0, 190.0, "ddc reset in a dwell handshake");
    step_across(1'b1, 1'b1, 1'b1, 1, 0.0, 190.0, "all resets in a dwell handshake");

    // Result push of the last dwell through the FIFO, then the lanes enable
    // falling, in a one-tone sweep
    step_across(1'b1, 1'b0, 1'b0, 0, tone_period - 1080.0, tone_period + 100.0,
                "core reset in the last result push");
    step_across(1'b1, 1'b1, 1'b1, 0, tone_period - 1080.0, tone_period + 100.0,
                "all resets in the last result push");

    // The ddc reset is stepped across the push before tone 1, where it must
    // end the sweep
    step_across(1'b0, 1'b1, 1'b0, 1, tone_period - 1080.0, tone_period + 40.0,
                "ddc reset in a result push");

    // ddc reset as the lanes enable falls. After the last result word is
    // written the sweep's tones are over and the fit runs on. The first fit
    // left running must end as an undisturbed one-tone sweep does, and a core
    // reset ends every later one.
    step_settings(0);
    reference_set = sets_received;
    start_at_tone(1);
    wait_sets(reference_set + 1, 1000.0);
    check_finished("one-tone sweep without a reset", 1, 1'b0);
    first = int'($floor((tone_period - 250.0) / DDC_PERIOD)) - 1;
    last = int'($ceil((tone_period + 100.0) / DDC_PERIOD));
    fits = 0;
    for (int cycles = first; cycles <= last; cycles++) begin
      start_at_tone(1);
      ddc_cycles(cycles);
      reset_pulse(1'b0, 1'b1, 1'b0);
      core_cycles(40);
      read_status(status);
      if (status[STATUS_DDC_ERROR]) begin
        if (status[STATUS_BUSY] || status[STATUS_DONE]) begin
          fail($sformatf("ddc reset %0d cycles after tone 0: STATUS %02h", cycles, status[5:0]));
        end
        if (fits > 0) begin
          fail($sformatf("ddc reset %0d cycles after tone 0 ends the sweep, but an earlier one left the fit running",
                         cycles));
        end
        expect_idle($sformatf("ddc reset %0d cycles after tone 0 of a one-tone sweep", cycles));
      end
      else begin
        if (!status[STATUS_BUSY] || status[STATUS_DONE]) begin
          fail($sformatf("ddc reset %0d cycles after tone 0: STATUS %02h, expected DDC_ERROR or a fit",
                         cycles, status[5:0]));
        end
        fits = fits + 1;
        if (fits == 1) begin
          wait_sets(sets_received + 1, 1000.0);
          check_finished($sformatf("fit after a ddc reset %0d cycles after tone 0", cycles), 1, 1'b0);
          compare_received(sets_received - 1, reference_set,
                           $sformatf("fit after a ddc reset %0d cycles after tone 0", cycles));
        end
        else begin
          reset_pulse(1'b1, 1'b0, 1'b0);
          expect_idle($sformatf("core reset in the fit after a ddc reset %0d cycles after tone 0", cycles));
        end
      end
    end
    $display("ddc reset as the lanes enable falls: %0d of %0d left the fit running", fits, last - first + 1);

    // Exact sweeps after a reset in the middle of a result push
    step_settings(0);
    start_at_tone(1);
    step_reset(1'b1, 1'b0, 1'b0, 0, int'((tone_period - 520.0) / core_period), "core reset in mid-push");
    program_settings(CASE_PEAK, -1);
    sweep_and_check(CASE_PEAK, CASE_PEAK, "sweep after a core reset in a result push");
    step_settings(1);
    start_at_tone(2);
    step_reset(1'b0, 1'b1, 1'b0, 1, int'((tone_period - 520.0) / DDC_PERIOD), "ddc reset in mid-push");
    program_settings(CASE_PEAK, -1);
    sweep_and_check(CASE_PEAK, CASE_PEAK, "sweep after a ddc reset in a result push");

    // Command handshake and the lanes enable rising, from the CONTROL write
    // to its response
    step_settings(1);
    for (int cycles = 0; cycles < 16; cycles++) begin
      command_step(1'b1, 1'b0, 1'b0, cycles, $sformatf("core reset %0d cycles into a command", cycles));
    end
    for (int cycles = 0; cycles < 16; cycles++) begin
      command_step(1'b0, 1'b0, 1'b1, cycles, $sformatf("axil reset %0d cycles into a command", cycles));
      step_settings(1);
    end
    for (int cycles = 0; cycles < 13; cycles++) begin
      command_step(1'b0, 1'b1, 1'b0, cycles, $sformatf("ddc reset %0d cycles into a command", cycles));
    end
    for (int cycles = 0; cycles < 16; cycles++) begin
      command_step(1'b1, 1'b1, 1'b1, cycles, $sformatf("all resets %0d cycles into a command", cycles));
    end

    // Target write with all three resets, then a sweep that reads the table
    program_case(CASE_SHORT);
    for (int cycles = 0; cycles < 24; cycles++) begin
      fork
        bus_write(ADDRESS_TARGET + 12'(4 * 5), 32'hA5A5_0000 | 32'(cycles));
        begin
          core_cycles(cycles);
          reset_pulse(1'b1, 1'b1, 1'b1);
        end
      join
      check_joint_reset($sformatf("all resets %0d cycles into a target write", cycles));
      bus_write(ADDRESS_TARGET + 12'(4 * 5), case_target(CASE_SHORT, 5));
    end
    program_settings(CASE_SHORT, -1);
    sweep_and_check(CASE_SHORT, CASE_SHORT, "sweep after stepped resets");
  endtask

  // ==========================================================================
  // Run: bus
  // ==========================================================================

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  task automatic run_bus();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] shadow;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [11:0] unmapped [10];
    logic [11:0] settings [4];
    logic [31:0] fields [4];
    bit          completed;

    // Reset values
    check_register(ADDRESS_ID, {24'h43414C, 4'h0, 4'(expected_lanes)}, "ID");
    check_register(ADDRESS_CONTROL, 32'h0, "CONTROL reset value");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS reset value");
    check_reset_values("reset values");
    check_register(ADDRESS_FIT_SPAN, 32'h0, "FIT_SPAN reset value");

    // Field widths
    settings = '{ADDRESS_TONES, ADDRESS_SETTLE, ADDRESS_DWELL, ADDRESS_SHIFT};
    fields = '{32'h0000_007F, 32'h0000_FFFF, 32'h0000_3FFF, 32'h0000_1F1F};
    for (int r = 0; r < 4; r++) begin
      bus_write(settings[r], 32'hFFFF_FFFF);
      check_register(settings[r], fields[r], "all ones written");
      bus_write(settings[r], 32'h0);
      check_register(settings[r], 32'h0, "zero written");
    end

    // Byte strobes, against a shadow of each register
    for (int r = 0; r < 4; r++) begin
      shadow = 32'h0;
      for (int trial = 0; trial < 6; trial++) begin
        data = random_next();
        strobe = 4'(random_range(0, 15));
        bus_write(settings[r], data, strobe);
        shadow = ((shadow & ~strobe_mask(strobe)) | (data & strobe_mask(strobe))) & fields[r];
        check_register(settings[r], shadow, $sformatf("write %08h with strobe %b", data, strobe));
      end
    end

    // AW and W in either order
    for (int order = 1; order <= 2; order++) begin
      bus_order = order;
      bus_write(ADDRESS_SETTLE, 32'h0000_0100 + 32'(order));
      check_register(ADDRESS_SETTLE, 32'h0000_0100 + 32'(order),
                     (order == 1) ? "AW before W" : "W before AW");
    end
    bus_order = 0;

    // Unmapped, read-only and write-only addresses
    program_settings(CASE_SHORT, -1);
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h100, 12'h3FC, 12'h800, 12'hFFC, 12'h400, 12'h404, 12'h7FC};
    for (int a = 0; a < 7; a++) begin
      bus_write(unmapped[a], 32'hFFFF_FFFF);
    end
    bus_write(ADDRESS_ID, 32'hFFFF_FFFF);
    bus_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    bus_write(ADDRESS_FIT_SPAN, 32'hFFFF_FFFF);
    bus_write(ADDRESS_CONTROL, 32'h0);
    for (int a = 0; a < 10; a++) begin
      check_register(unmapped[a], 32'h0, "unmapped or write-only address");
    end
    check_register(ADDRESS_ID, {24'h43414C, 4'h0, 4'(expected_lanes)}, "ID after a write");
    check_register(ADDRESS_STATUS, 32'h0, "STATUS after writes");
    check_register(ADDRESS_FIT_SPAN, 32'h0, "FIT_SPAN after a write");
    check_register(ADDRESS_TONES, vector_settings[CASE_SHORT * 4], "TONES after unmapped writes");
    check_register(ADDRESS_SHIFT, vector_settings[CASE_SHORT * 4 + 3], "SHIFT after unmapped writes");

    // Reads and writes at once
    fork
      for (int k = 0; k < 8; k++) begin
        bus_write(ADDRESS_DWELL, 32'(k));
      end
      for (int k = 0; k < 8; k++) begin
        bus_read(ADDRESS_ID, value);
        if (value[31:8] != 24'h43414C) begin
          fail($sformatf("ID reads %08h during writes", value));
        end
      end
    join
    check_bus_balance("reads beside writes");

    // Requests while busy
    program_case(CASE_SHORT);
    issue_command(CONTROL_SWEEP, CASE_SHORT, 16);
    wait_tones(2, 100.0);
    bus_write(ADDRESS_CONTROL, CONTROL_SWEEP);
    bus_write(ADDRESS_CONTROL, CONTROL_FIT);
    bus_write(ADDRESS_CONTROL, CONTROL_SWEEP | CONTROL_FIT);
    bus_write(ADDRESS_TARGET + 12'(4 * 2), 32'h7FFF_7FFF);
    bus_write(ADDRESS_TARGET + 12'(4 * 130), 32'h00FF_FFFF);
    bus_write(ADDRESS_TONES, 32'h3);
    check_register(ADDRESS_TONES, 32'h3, "TONES written while busy");
    read_status(status);
    if (!status[STATUS_BUSY] || !status[STATUS_TARGET_DROPPED]) begin
      fail($sformatf("STATUS %02h after a target write while busy, expected BUSY and TARGET_DROPPED",
                     status[5:0]));
    end
    wait_sets(1, 3000.0);
    compare_set(0, CASE_SHORT, 64, "sweep with requests while busy");
    check_finished("sweep with requests while busy", 16, 1'b1);

    // The stored TONES at the next command
    issue_command(CONTROL_SWEEP, CASE_SHORT, 4);
    wait_tones(4, 200.0);
    core_cycles(2000);
    if (tones_seen != 4) begin
      fail($sformatf("%0d tone requests with TONES_M1 = 3 written while busy", tones_seen));
    end
    reset_pulse(1'b1, 1'b0, 1'b0);
    last_bank = -1;
    bus_cycles(2);

    // Core reset alone in every cycle of a read and of a write
    for (int offset = 0; offset < 16; offset++) begin
      fork
        begin
          bus_read_full(ADDRESS_ID, 1'b0, value, completed);
          if (!completed || value[31:8] != 24'h43414C) begin
            fail($sformatf("ID read %08h across a core reset", value));
          end
        end
        begin
          core_cycles(offset);
          reset_pulse(1'b1, 1'b0, 1'b0);
        end
      join
      check_bus_balance($sformatf("core reset %0d cycles into a read", offset));
      fork
        begin
          bus_read_full(ADDRESS_STATUS, 1'b0, value, completed);
          if (!completed || value[STATUS_BUSY] || value[STATUS_DONE]) begin
            fail($sformatf("STATUS read %08h across a core reset", value));
          end
        end
        begin
          core_cycles(offset);
          reset_pulse(1'b1, 1'b0, 1'b0);
        end
      join
      check_bus_balance($sformatf("core reset %0d cycles into a STATUS read", offset));
      fork
        bus_write(ADDRESS_SETTLE, 32'h0000_0200 + 32'(offset));
        begin
          core_cycles(offset);
          reset_pulse(1'b1, 1'b0, 1'b0);
        end
      join
      check_bus_balance($sformatf("core reset %0d cycles into a write", offset));
      check_register(ADDRESS_SETTLE, 32'h0000_0200 + 32'(offset), "SETTLE written across a core reset");
      fork
        bus_write(ADDRESS_TARGET + 12'(4 * offset), case_target(CASE_SHORT, offset));
        begin
          core_cycles(offset);
          reset_pulse(1'b1, 1'b0, 1'b0);
        end
      join
      check_bus_balance($sformatf("core reset %0d cycles into a target write", offset));
    end

    // Target writes change only the bytes that their strobes enable
    for (int w = 0; w < 4; w++) begin
      bus_write(ADDRESS_TARGET + 12'(4 * (8 + w)), 32'hA5C3_5A3C, 4'b0000);
      bus_write(ADDRESS_TARGET + 12'(4 * (12 + w)), case_target(CASE_SHORT, 12 + w) ^ 32'hFFFF_0000, 4'b0011);
      bus_write(ADDRESS_TARGET + 12'(4 * (140 + w)), case_target(CASE_SHORT, 140 + w) ^ 32'h00FF_0000, 4'b1011);
    end

    // Fit on the target table that the dropped and masked writes left alone
    program_settings(CASE_SHORT, -1);
    fit_and_check(CASE_SHORT, CASE_SHORT, "fit after requests while busy");
    check_sets(2, "bus");
  endtask

  // ==========================================================================
  // Run: delay
  // ==========================================================================

  // A one-instant delay gives tap 1 = 8192 and every other tap 0, within
  // 2 LSB for the rounding of the target words.
  task automatic check_delay_taps(input int set_index, input int tap_one = 8192);
    int tap_i;
    int tap_q;
    int expected_i;
    for (int beat = 0; beat < 64; beat++) begin
      for (int half = 0; half < 2; half++) begin
        tap_i = signed_part(set_data[set_index][beat][32 * half +: 16]);
        tap_q = signed_part(set_data[set_index][beat][32 * half + 16 +: 16]);
        expected_i = (2 * (beat % 4) + half == 1) ? tap_one : 0;
        if (tap_i - expected_i > 2 || expected_i - tap_i > 2 || tap_q > 2 || tap_q < -2) begin
          fail($sformatf("delay fit: channel %0d tap %0d is (%0d, %0d), expected (%0d, 0)", beat / 4,
                         2 * (beat % 4) + half, tap_i, tap_q, expected_i));
        end
      end
    end
  endtask

  task automatic run_delay();
    int settle;
    program_case(CASE_DELAY, 0);
    sweep_and_check(CASE_DELAY, CASE_DELAY, "delay sweep, settle 0");
    check_delay_taps(0);
    settle = random_range(1, 400);
    bus_write(ADDRESS_SETTLE, 32'(settle));
    sweep_and_check(CASE_DELAY, CASE_DELAY, $sformatf("delay sweep, settle %0d", settle));
    check_delay_taps(1);

    // Responses an eighth as large ask for a tap 1 of 8.0, which saturates
    bus_write(ADDRESS_SHIFT, vector_settings[CASE_DELAY * 4 + 3] + 32'd3);
    issue_command(CONTROL_SWEEP, CASE_DELAY, case_tones(CASE_DELAY));
    wait_sets(3, 3000.0);
    check_delay_taps(2, 32767);
    check_finished("delay sweep, RESULT_SHIFT raised by 3", case_tones(CASE_DELAY), 1'b0);
    check_sets(3, "delay");

    // Odd tone words on the fine grid take the NCO through every table
    // entry, and the peak case puts one response at exactly 32767
    program_case(CASE_FINE);
    sweep_and_check(CASE_FINE, CASE_FINE, "sweep on the fine grid");
    program_case(CASE_PEAK);
    sweep_and_check(CASE_PEAK, CASE_PEAK, "single tone at zero frequency");
    check_sets(5, "delay");
  endtask

  // ==========================================================================
  // Run: fit_only
  // ==========================================================================

  // Target write with a core reset asserted at the falling edge of core_clk
  // just after the edge that takes its response. A word that the core has
  // not yet taken must stay held in the register file through the reset.
  task automatic target_write_into_reset(input int word_index, input logic [31:0] value);
    fork
      bus_write(ADDRESS_TARGET + 12'(4 * word_index), value);
      begin
        forever begin
          @(negedge core_clk);
          #0.2;
          if (!bus_clk && s_axil_bvalid && s_axil_bready) begin
            break;
          end
        end
        @(posedge core_clk);
        reset_pulse(1'b1, 1'b0, 1'b0);
      end
    join
    last_bank = -1;
  endtask

  // A zero target gives b = 0 and therefore zero taps whatever the channels.
  task automatic run_fit_only();
    program_target(CASE_RANDOM, 1'b1);
    program_settings(CASE_RANDOM, -1);
    sweep_and_check(CASE_RANDOM, CASE_ZERO, "sweep with a zero target");
    check_fit_span(SPAN_64, "sweep with a zero target");

    // New target, words 1 and 0 last, each followed by a core reset
    for (int w = 2; w < 128; w++) begin
      bus_write(ADDRESS_TARGET + 12'(4 * w), case_target(CASE_RANDOM, w));
    end
    target_write_into_reset(1, case_target(CASE_RANDOM, 1));
    target_write_into_reset(0, case_target(CASE_RANDOM, 0));
    fit_and_check(CASE_RANDOM, CASE_RANDOM, "fit on target words answered before core resets");
    check_fit_span(SPAN_64, "fit with the new target");

    // Narrow-band plan, whose small pivots take the normalization steps
    program_case(CASE_NARROW);
    sweep_and_check(CASE_NARROW, CASE_NARROW, "narrow-band sweep");
    check_sets(3, "fit_only");
  endtask

  // ==========================================================================
  // Register bus traffic
  // ==========================================================================

  // Back-to-back steps, each a write of SETTLE or DWELL beside a read of the
  // other. A read expects the value of the last completed write, or the
  // reset value once the register bus has been reset since.
  bit          traffic_on;
  bit          traffic_hold;
  bit          traffic_idle;
  int          traffic_steps;
  logic [31:0] traffic_value [2];
  int          traffic_epoch [2];

  function automatic logic [31:0] traffic_expected(input int index, input int epoch);
    if (traffic_epoch[index] == epoch) begin
      return traffic_value[index];
    end
    return (index == 0) ? 32'h0000_0100 : 32'h0000_007F;
  endfunction

  initial begin : traffic
    logic [11:0] address [2];
    logic [31:0] mask [2];
    logic [31:0] value;
    logic [31:0] data;
    bit          written;
    bit          read_done;
    int          target;
    address = '{ADDRESS_SETTLE, ADDRESS_DWELL};
    mask = '{32'h0000_FFFF, 32'h0000_3FFF};
    traffic_epoch = '{-1, -1};
    traffic_value = '{32'h0, 32'h0};
    traffic_steps = 0;
    target = 0;
    traffic_idle = 1'b1;
    @(reset_asserted);
    forever begin
      traffic_idle = 1'b1;
      wait (traffic_on && !traffic_hold);
      traffic_idle = 1'b0;
      value = random_next() & mask[target];
      fork
        bus_write_full(address[target], value, 4'hF, 1'b0, written);
        bus_read_full(address[1 - target], 1'b0, data, read_done);
      join
      if (written && !write_risk) begin
        traffic_value[target] = value;
        traffic_epoch[target] = write_epoch;
      end
      if (read_done && !read_risk && data != traffic_expected(1 - target, read_epoch)) begin
        fail($sformatf("traffic read of %03h gives %08h, expected %08h", address[1 - target], data,
                       traffic_expected(1 - target, read_epoch)));
      end
      target = 1 - target;
      traffic_steps = traffic_steps + 1;
    end
  end

  task automatic traffic_pause();
    traffic_hold = 1'b1;
    wait (traffic_idle);
  endtask

  // ==========================================================================
  // Phase events
  // ==========================================================================

  localparam int ERROR_LOW       = 0;
  localparam int ERROR_HIGH      = 1;
  localparam int ERROR_RATE      = 2;
  localparam int ERROR_PULSES    = 3;
  localparam int ERROR_RANDOM    = 4;
  localparam int ERROR_ANTIPHASE = 5;

  // Both return 0.5 ns after a rising edge of core_clk, where the controls of
  // the master's clock and of axil_phase are set for the next falling edge
  task automatic wait_edge(input int number);
    while (core_edge < number) begin
      @(posedge core_clk);
      #0.5;
    end
  endtask

  task automatic wait_bus_level(input bit level);
    do begin
      @(posedge core_clk);
      #0.5;
    end while (bus_clk != level);
  endtask

  // After a joint reset or a phase event in traffic: the first request is
  // accepted within the lock's edges, then the traffic runs on and every
  // handshake since the event is balanced.
  task automatic settle_traffic(input string what);
    // The model takes a reset release at the next edge
    wait_edge(core_edge + 1);
    wait_edge(bus_open_edge + REQUEST_SPREAD + 2);
    check_lock_latency(what);
    core_cycles(random_range(60, 200));
    traffic_pause();
    check_bus_balance(what);
    traffic_hold = 1'b0;
  endtask

  // A hold of the master's clock for some edges, planned 0.5 ns after an
  // edge at which the clock took level, with lead of its periods between
  int hold_change;
  int hold_last_rise;
  int hold_first_rise;

  task automatic plan_hold(input bit level, input int lead, input int edges);
    hold_change = core_edge + 2 * lead + 1;
    hold_last_rise = level ? hold_change - 1 : hold_change - 2;
    hold_first_rise = level ? hold_change + edges + 1 : hold_change + edges;
    risk_low = hold_last_rise;
    risk_high = hold_first_rise + 2;
    risk_cut = hold_change + 2;
  endtask

  task automatic run_hold(input int edges);
    wait_edge(hold_change - 1);
    bus_hold = 1'b1;
    wait_edge(hold_change + edges - 1);
    bus_hold = 1'b0;
  endtask

  // Phase change in traffic. The master keeps no transfer in progress from
  // its last rising edge before the change to its second after it, and
  // starts one at that edge.
  task automatic bus_clock_hold(input bit level, input int edges, input string what);
    traffic_pause();
    wait_bus_level(level);
    plan_hold(level, 0, edges);
    $display("%s %s: bus clock held %s at edges %0d to %0d", now_text(), what, level_text(level),
             hold_change, hold_change + edges - 1);
    run_hold(edges);
    wait_edge(hold_first_rise);
    traffic_hold = 1'b0;
    settle_traffic(what);
  endtask

  // One read raised at each rising edge of the master's clock from the sixth
  // before a slip to the second after it. A read in progress inside the idle
  // span may be lost or repeated, and every other read completes exactly
  // once. A write raised at the second edge after the slip times the lock.
  task automatic slip_offsets(input bit level);
    logic [31:0] value;
    bit          read_done;
    bit          written;
    int          raised;
    string       what;
    string       outcome;
    for (int offset = -5; offset <= 2; offset++) begin
      wait_bus_level(level);
      plan_hold(level, 6, 1);
      raised = (offset <= 0) ? hold_last_rise + 2 * offset : hold_first_rise + 2 * (offset - 1);
      what = $sformatf("read raised at edge %0d of a slip %s at edge %0d", raised, level_text(level),
                       hold_change);
      fork
        run_hold(1);
        begin
          wait_edge(raised - 1);
          bus_read_full(ADDRESS_ID, 1'b0, value, read_done);
          if (!read_risk && (!read_done || value[31:8] != 24'h43414C)) begin
            fail($sformatf("%s: completed %0d with %08h outside the idle span", what, read_done, value));
          end
          outcome = "completed";
          if (read_risk) begin
            outcome = read_done ? "completed in the idle span" : "given up in the idle span";
          end
          $display("%s %s: %s", now_text(), what, outcome);
        end
        begin
          wait_edge(hold_first_rise);
          bus_write_full(ADDRESS_SETTLE, 32'h0000_0300 | 32'(offset + 5), 4'hF, 1'b0, written);
          if (!written) begin
            fail($sformatf("%s: write raised at the second edge after the slip not completed", what));
          end
        end
      join
      check_lock_latency(what);
      check_bus_balance(what);
    end
  endtask

  // Phase error in traffic: axil_phase breaks its rule for length cycles
  // while the master's clock runs on, from a cycle in which the first value
  // is wrong. Only a run in antiphase long enough to lock releases the
  // register bus out of step, so there the whole error is at risk.
  task automatic phase_error(input int kind, input int length, input int period, input string what);
    bit values [256];
    bit level;
    int first;
    int run;
    int longest;
    bit long_antiphase;
    int changes;
    int transfers;

    // Start where a transfer is in progress that does not end at this edge
    core_cycles(random_range(3, 40));
    do begin
      if (kind == ERROR_HIGH) begin
        wait_bus_level(1'b1);
      end
      else if (kind == ERROR_RANDOM || kind == ERROR_ANTIPHASE) begin
        @(posedge core_clk);
        #0.5;
      end
      else begin
        wait_bus_level(1'b0);
      end
    end while (!((read_in_progress && !(bus_clk && edge_r)) || (write_in_progress && !(bus_clk && edge_b))));

    // Values, with the master's next state ~level, level, ~level, ...
    level = bus_clk;
    do begin
      longest = 0;
      run = 1;
      for (int i = 0; i < length; i++) begin
        case (kind)
          ERROR_LOW:       values[i] = 1'b0;
          ERROR_HIGH:      values[i] = 1'b1;
          ERROR_RATE:      values[i] = (i % (2 * period)) >= period;
          ERROR_PULSES:    values[i] = (i % 5) % 2 == 1;
          ERROR_RANDOM:    values[i] = (i == 0) ? level : random_next() % 2 == 1;
          default:         values[i] = (i % 2 == 0) ? level : ~level;
        endcase
        if (i > 0) begin
          run = (values[i] != values[i - 1]) ? run + 1 : 1;
        end
        if (run > longest) begin
          longest = run;
        end
      end
    end while (kind == ERROR_RANDOM && longest >= LOCK_AFTER_RUN - 3);

    // Window and values
    first = core_edge + 1;
    long_antiphase = kind == ERROR_ANTIPHASE && length >= LOCK_AFTER_RUN;
    risk_low = first - 1;
    risk_high = long_antiphase ? first + length + 2 : first;
    risk_cut = long_antiphase ? first + length + 2 : first + 2;
    changes = antiphase_changes;
    transfers = risk_transfers;
    $display("%s %s: axil_phase forced at edges %0d to %0d", now_text(), what, first, first + length - 1);
    for (int i = 0; i < length; i++) begin
      phase_force_value = values[i];
      phase_force = 1'b1;
      wait_edge(first + i);
    end
    phase_force = 1'b0;
    settle_traffic(what);
    if (risk_transfers == transfers) begin
      fail($sformatf("%s: no transfer in progress at the first cycle of the error", what));
    end

    // A run in antiphase that locks takes axil_clk with it
    if (kind == ERROR_ANTIPHASE && length >= 30 && antiphase_changes == changes) begin
      fail($sformatf("%s: no register bus output changed at a falling edge of the bus clock", what));
    end
  endtask

  // ==========================================================================
  // Run: phase_reset
  // ==========================================================================

  // Joint reset of core_rst_n and axil_rst_n asserted and released at
  // offsets from a rising edge of core_clk at which the master's clock took
  // level. With stagger, the second pin follows the first by that many
  // core_clk periods.
  task automatic joint_reset_at(input bit level, input real assert_ns, input real release_ns,
                                input int stagger, input bit axil_first, input string what);
    int late;
    $display("%s %s", now_text(), what);
    wait_bus_level(level);
    #(assert_ns - 0.5);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (RESET_CYCLES + 1) @(posedge core_clk);
    wait_bus_level(level);
    #(release_ns - 0.5);
    if (stagger == 0 || !axil_first) begin
      core_rst_n = 1'b1;
    end
    if (stagger == 0 || axil_first) begin
      axil_rst_n = 1'b1;
    end
    if (stagger != 0) begin
      repeat (stagger) @(posedge core_clk);
      #(release_ns);
      core_rst_n = 1'b1;
      axil_rst_n = 1'b1;
    end
    late = (release_ns < 1.0 || release_ns > 11.0) ? 1 : 0;
    check_joint_reset(what, late);
  endtask

  // The master's clock stopped at level through a reset of all three, and
  // started delay edges after the release, with a read raised at its first
  // rising edge
  task automatic clock_start_after_reset(input bit level, input int delay, input string what);
    logic [31:0] value;
    bit          completed;
    $display("%s %s", now_text(), what);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    ddc_rst_n = 1'b0;
    wait_bus_level(level);
    bus_hold = 1'b1;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.5;
    if (delay == 0) begin
      bus_hold = 1'b0;
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    ddc_rst_n = 1'b1;
    fork
      begin
        repeat (delay) begin
          @(posedge core_clk);
          #0.5;
        end
        bus_hold = 1'b0;
      end
      begin
        bus_read_full(ADDRESS_SETTLE, 1'b0, value, completed);
        if (!completed || value != 32'h0000_0100) begin
          fail($sformatf("%s: SETTLE read at the first bus clock edge gives %08h (completed %0d)", what,
                         value, completed));
        end
      end
    join
    check_lock_latency(what);
    check_bus_balance(what);
  endtask

  // test_mode set and cleared in a joint reset, from the fourth rising edge
  // after the assertion and only while core_clk is low
  task automatic test_mode_in_reset(input bit level, input string what);
    $display("%s %s", now_text(), what);
    wait_bus_level(level);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    ddc_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_cycles(random_range(2, 20));
    test_mode = 1'b0;
    scan_en = 1'b0;
    core_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    ddc_rst_n = 1'b1;
    check_joint_reset(what);
  endtask

  task automatic run_phase_reset();
    // Joint reset in traffic, in each half of the master's clock
    traffic_on = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int level = 0; level < 2; level++) begin
        core_cycles(random_range(20, 200));
        wait_bus_level(level[0]);
        reset_pulse(1'b1, 1'b0, 1'b1);
        settle_traffic($sformatf("joint reset in traffic with the bus clock %s", level_text(level[0])));
      end
    end
    traffic_pause();
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    $display("%0d traffic steps", traffic_steps);

    // Every offset in a core_clk period, in each half of the master's clock
    for (int level = 0; level < 2; level++) begin
      for (int step = 0; step < 12; step++) begin
        joint_reset_at(level[0], 0.5 + ((5 * step + 3 * level) % 12), 0.5 + step, 0, 1'b0,
                       $sformatf("joint reset asserted %0.1f ns and released %0.1f ns after an edge, bus clock %s",
                                 0.5 + ((5 * step + 3 * level) % 12), 0.5 + step, level_text(level[0])));
      end
    end

    // One pin released before the other
    for (int stagger = 1; stagger <= 3; stagger++) begin
      joint_reset_at(stagger[0], 3.5, 6.0 + stagger, stagger, 1'b0,
                     $sformatf("joint reset, axil_rst_n released %0d cycles after core_rst_n", stagger));
      joint_reset_at(~stagger[0], 8.5, 2.0 + stagger, stagger, 1'b1,
                     $sformatf("joint reset, core_rst_n released %0d cycles after axil_rst_n", stagger));
    end

    // Master's clock starting after the release
    for (int level = 0; level < 2; level++) begin
      for (int delay = 0; delay <= 6; delay++) begin
        clock_start_after_reset(level[0], delay,
                                $sformatf("bus clock stopped %s through a reset, starting %0d edges after the release",
                                          level_text(level[0]), delay));
      end
    end

    // test_mode in a joint reset
    for (int level = 0; level < 2; level++) begin
      test_mode_in_reset(level[0], $sformatf("test_mode set and cleared in a joint reset, bus clock %s",
                                             level_text(level[0])));
    end

    program_case(CASE_PEAK);
    sweep_and_check(CASE_PEAK, CASE_PEAK, "sweep after the joint resets");
    check_sets(1, "phase_reset");
  endtask

  // ==========================================================================
  // Run: phase_error
  // ==========================================================================

  task automatic run_phase_error();
    int lengths [7];
    traffic_on = 1'b1;
    bus_stall = 1'b1;
    core_cycles(100);

    for (int round = 0; round < 2; round++) begin
      // Phase changes of the master's clock
      for (int level = 0; level < 2; level++) begin
        bus_clock_hold(level[0], 1, $sformatf("slip %s", level_text(level[0])));
        bus_clock_hold(level[0], 5, $sformatf("stop %s for 5 edges", level_text(level[0])));
        bus_clock_hold(level[0], 40, $sformatf("stop %s for 40 edges", level_text(level[0])));
      end

      // Phase errors
      phase_error(ERROR_LOW, 3, 0, "axil_phase held low for 3 cycles");
      phase_error(ERROR_LOW, 9, 0, "axil_phase held low for 9 cycles");
      phase_error(ERROR_LOW, 40, 0, "axil_phase held low for 40 cycles");
      phase_error(ERROR_HIGH, 3, 0, "axil_phase held high for 3 cycles");
      phase_error(ERROR_HIGH, 9, 0, "axil_phase held high for 9 cycles");
      phase_error(ERROR_HIGH, 40, 0, "axil_phase held high for 40 cycles");
      phase_error(ERROR_RATE, 40, 2, "axil_phase at half the rate");
      phase_error(ERROR_RATE, 42, 3, "axil_phase at a third of the rate");
      phase_error(ERROR_RATE, 40, 4, "axil_phase at a quarter of the rate");
      phase_error(ERROR_PULSES, 40, 0, "axil_phase pulsing 0, 1, 0, 1, 0");
      phase_error(ERROR_RANDOM, 40, 0, "axil_phase random for 40 cycles");
      phase_error(ERROR_RANDOM, 200, 0, "axil_phase random for 200 cycles");
      lengths = '{4, 10, 18, 19, 24, 30, 40};
      foreach (lengths[i]) begin
        phase_error(ERROR_ANTIPHASE, lengths[i], 0, $sformatf("axil_phase in antiphase for %0d cycles", lengths[i]));
      end
    end
    traffic_pause();
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    bus_stall = 1'b0;
    $display("%0d traffic steps, %0d transfers in progress across a phase error, %0d of them given up",
             traffic_steps, risk_transfers, risk_lost);

    // One read at each offset from a slip
    slip_offsets(1'b0);
    slip_offsets(1'b1);

    program_case(CASE_PEAK);
    sweep_and_check(CASE_PEAK, CASE_PEAK, "sweep after the phase errors");
    check_sets(1, "phase_error");
  endtask


  // ==========================================================================
  // Run processes
  // ==========================================================================

  // The start is an event, so that no start state of a variable can begin a
  // run before the power-on reset.
  event run_start;
  bit   run_complete;

  initial begin : workload_process
    @(run_start);
    if (test_name == "workload") begin
      run_workload();
      run_complete = 1'b1;
    end
  end

  initial begin : stalls_process
    @(run_start);
    if (test_name == "stalls") begin
      run_stalls();
      run_complete = 1'b1;
    end
  end

  initial begin : reset_core_process
    @(run_start);
    if (test_name == "reset_core") begin
      run_reset_core();
      run_complete = 1'b1;
    end
  end

  initial begin : reset_ddc_process
    @(run_start);
    if (test_name == "reset_ddc") begin
      run_reset_ddc();
      run_complete = 1'b1;
    end
  end

  initial begin : reset_axil_process
    @(run_start);
    if (test_name == "reset_axil") begin
      run_reset_axil();
      run_complete = 1'b1;
    end
  end

  initial begin : reset_length_process
    @(run_start);
    if (test_name == "reset_length") begin
      run_reset_length();
      run_complete = 1'b1;
    end
  end

  initial begin : reset_steps_process
    @(run_start);
    if (test_name == "reset_steps") begin
      run_reset_steps();
      run_complete = 1'b1;
    end
  end

  initial begin : bus_process
    @(run_start);
    if (test_name == "bus") begin
      run_bus();
      run_complete = 1'b1;
    end
  end

  initial begin : delay_process
    @(run_start);
    if (test_name == "delay") begin
      run_delay();
      run_complete = 1'b1;
    end
  end

  initial begin : fit_only_process
    @(run_start);
    if (test_name == "fit_only") begin
      run_fit_only();
      run_complete = 1'b1;
    end
  end

  initial begin : phase_reset_process
    @(run_start);
    if (test_name == "phase_reset") begin
      run_phase_reset();
      run_complete = 1'b1;
    end
  end

  initial begin : phase_error_process
    @(run_start);
    if (test_name == "phase_error") begin
      run_phase_error();
      run_complete = 1'b1;
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    real limit_us;

    // Run selection
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 12.0;
    end
    if (!$value$plusargs("lanes=%d", expected_lanes)) begin
      expected_lanes = 2;
    end
    random_settle = $test$plusargs("random_settle");
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("max_reports=%d", max_reports)) begin
      max_reports = 40;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) begin
        seed = seed * 31 + int'(test_name[i]);
      end
    end
    random_state = (seed == 0) ? 32'h1234_5678 : seed;
    void'(random_next());
    errors = 0;
    finished = 1'b0;
    run_complete = 1'b0;
    case_names = '{"workload", "short", "delay", "random", "narrow", "fine", "peak"};

    // Inputs
    core_clk = 1'b0;
    ddc_clk = 1'b0;
    bus_clk = seed[0];
    bus_next = ~bus_clk;
    axil_phase = bus_next;
    bus_hold = 1'b0;
    phase_force = 1'b0;
    phase_force_value = 1'b0;
    core_edge = 0;
    bus_rise_edge = -1;
    phase_started = 1'b0;
    phase_previous = 1'b0;
    phase_run_right = 1'b1;
    phase_run_edge = 0;
    joint_active = 1'b0;
    joint_edge = -1000;
    bus_block_edge = 0;
    bus_open_edge = 0;
    core_rst_n = 1'b1;
    ddc_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // Bench state
    stream_gap_percent = 0;
    stream_burst = 1'b0;
    stream_burst_group = 2'd0;
    expect_ready_high = 1'b0;
    tone_ready_percent = 100;
    tap_ready_percent = 100;
    bus_order = 0;
    bus_stall = 1'b0;
    axil_reset_count = 0;
    reset_events = 0;
    timed_writes = 0;
    timed_commands = 0;
    bus_edge_reset = 1'b0;
    risk_low = -1;
    risk_high = -1;
    risk_cut = -1;
    phase_cut_count = 0;
    risk_transfers = 0;
    risk_lost = 0;
    write_in_progress = 1'b0;
    read_in_progress = 1'b0;
    aw_total = 0;
    w_total = 0;
    b_total = 0;
    ar_total = 0;
    r_total = 0;
    antiphase_changes = 0;
    first_request_edge = -1;
    traffic_on = 1'b0;
    traffic_hold = 1'b0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    monitor_b_wait = 1'b0;
    monitor_r_wait = 1'b0;
    phase_sample_valid = 1'b0;
    last_bank = -1;

    load_vectors();

    // Clocks
    ddc_phase = DDC_PERIOD * (random_range(0, 999) / 1000.0);
    $display("run %s, seed %0d, core_clk %0.3f ns, ddc_clk %0.3f ns from %0.3f ns", test_name, seed,
             core_period, DDC_PERIOD, ddc_phase);
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(ddc_phase);
        forever #(DDC_PERIOD / 2.0) ddc_clk = ~ddc_clk;
      end
    join_none

    // Watchdog
    case (test_name)
      "workload":     limit_us = 6000.0;
      "reset_steps":  limit_us = 8000.0;
      default:        limit_us = 5000.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, limit_us));
        finish_run();
      end
    join_none

    power_on();
    check_register(ADDRESS_ID, {24'h43414C, 4'h0, 4'(expected_lanes)}, "ID");
    check_lock_latency("power-on reset");

    // Each run has a process of its own, so that Verilator compiles it as a
    // coroutine of its own rather than as part of one very large one.
    if (!(test_name inside {"workload", "stalls", "reset_core", "reset_ddc", "reset_axil",
                            "reset_length", "reset_steps", "bus", "delay", "fit_only", "phase_reset",
                            "phase_error"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
    -> run_start;
    wait (run_complete);
    finish_run();
  end

endmodule
