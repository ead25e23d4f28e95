// ============================================================================
// cal_engine.sv    Calibration and equalizer-fit engine top level
// ============================================================================

module cal_engine #(
    parameter int LANES = 2
) (
    input  logic [95:0] s_axis_tdata,
    input  logic [1:0]  s_axis_tuser,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [23:0] tone_data,
    output logic        tone_valid,
    input  logic        tone_ready,

    output logic [63:0] tap_data,
    output logic [7:0]  tap_addr,
    output logic        tap_valid,
    input  logic        tap_ready,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    input  logic        axil_phase,

    input  logic        core_clk,
    input  logic        ddc_clk,
    // Each raw reset is also sampled as data by a foreign-reset synchronizer
    /* verilator lint_off SYNCASYNCNET */
    input  logic        core_rst_n,
    input  logic        axil_rst_n,
    input  logic        ddc_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        test_mode,
    input  logic        scan_en,
    // The chains are stitched by scan insertion, which rewires both buses
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    assign scan_out = 8'd0;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic axil_clk;
    logic phase_locked;
    logic axil_bus_rst_n;
    logic core_reset_n;
    logic axil_reset_n;
    logic ddc_reset_n;
    logic ddc_released_core;
    logic core_released_ddc;
    logic axil_rst_core_n;
    logic ddc_in_reset;
    logic core_rst_n_x;
    logic ddc_rst_n_x;

    cal_clock_div u_clock_div (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .axil_rst_n   (axil_rst_n),
        .axil_phase   (axil_phase),
        .test_mode    (test_mode),
        .axil_clk     (axil_clk),
        .phase_locked (phase_locked)
    );

    cal_reset_sync u_core_rst_sync (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_n)
    );

    // The register bus is held in reset until axil_clk is locked to the bus
    // master's clock, so that no phase that a realignment lengthens reaches a
    // transfer. Shift mode passes the raw pin, so that no scan flop drives
    // the reset.
    assign axil_bus_rst_n = axil_rst_n & (phase_locked | test_mode);

    cal_reset_sync u_axil_rst_sync (
        .clk       (axil_clk),
        .rst_n_in  (axil_bus_rst_n),
        .test_mode (test_mode),
        .rst_n_out (axil_reset_n)
    );

    cal_reset_sync u_ddc_rst_sync (
        .clk       (ddc_clk),
        .rst_n_in  (ddc_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ddc_reset_n)
    );

    // Foreign resets
    cal_sync u_ddc_rst_core_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (ddc_rst_n),
        .q     (ddc_released_core)
    );

    cal_sync u_core_rst_ddc_sync (
        .clk   (ddc_clk),
        .rst_n (ddc_reset_n),
        .d     (core_rst_n),
        .q     (core_released_ddc)
    );

    cal_sync u_axil_rst_core_sync (
        .clk   (core_clk),
        .rst_n (core_reset_n),
        .d     (axil_rst_n),
        .q     (axil_rst_core_n)
    );

    assign ddc_in_reset = ~ddc_released_core;

    // Crossing resets
    // Shift mode takes the raw pins, so that no scan flop drives a reset.
    assign core_rst_n_x = test_mode ? core_rst_n : (core_reset_n & ddc_released_core);
    assign ddc_rst_n_x  = test_mode ? ddc_rst_n : (ddc_reset_n & core_released_ddc);

    // ========================================================================
    // Regional clock gates
    // ========================================================================

    logic en_table;
    logic en_gram;
    logic en_solver;
    logic en_coef;
    logic lanes_on;
    logic lanes_enable;
    logic lanes_gate_enable;
    logic clk_table;
    logic clk_gram;
    logic clk_solver;
    logic clk_coef;
    logic clk_lanes;

    cal_clock_gate u_gate_table (
        .clk         (core_clk),
        .enable      (en_table),
        .test_enable (scan_en),
        .gated_clk   (clk_table)
    );

    cal_clock_gate u_gate_gram (
        .clk         (core_clk),
        .enable      (en_gram),
        .test_enable (scan_en),
        .gated_clk   (clk_gram)
    );

    cal_clock_gate u_gate_solver (
        .clk         (core_clk),
        .enable      (en_solver),
        .test_enable (scan_en),
        .gated_clk   (clk_solver)
    );

    cal_clock_gate u_gate_coef (
        .clk         (core_clk),
        .enable      (en_coef),
        .test_enable (scan_en),
        .gated_clk   (clk_coef)
    );

    cal_sync u_lanes_en_sync (
        .clk   (ddc_clk),
        .rst_n (ddc_rst_n_x),
        .d     (lanes_on),
        .q     (lanes_enable)
    );

    // The lanes gate is held open while the lanes are in reset, as the core
    // gates are, so that the lanes are cleared from any start state.
    assign lanes_gate_enable = lanes_enable | ~ddc_rst_n_x;

    cal_clock_gate u_gate_lanes (
        .clk         (ddc_clk),
        .enable      (lanes_gate_enable),
        .test_enable (scan_en),
        .gated_clk   (clk_lanes)
    );

    // ========================================================================
    // Register file
    // ========================================================================

    logic [6:0]  cfg_tones_m1;
    logic [15:0] cfg_settle;
    logic [13:0] cfg_dwell_m1;
    logic [4:0]  cfg_result_shift;
    logic [4:0]  cfg_load_shift;
    logic        cmd_valid;
    logic        cmd_fit;
    logic        cmd_ack;
    logic        tgt_valid;
    logic [7:0]  tgt_addr;
    logic [31:0] tgt_data;
    logic [3:0]  tgt_wmask;
    logic        tgt_ack;
    logic        st_busy;
    logic        st_done;
    logic        st_ddc_error;
    logic        st_sending;
    logic        st_bank;
    logic        st_target_dropped;
    logic [15:0] st_fit_span;

    regs #(
        .LANES (LANES)
    ) u_regs (
        .clk               (axil_clk),
        .rst_n             (axil_reset_n),
        .s_axil_awaddr     (s_axil_awaddr),
        .s_axil_awvalid    (s_axil_awvalid),
        .s_axil_awready    (s_axil_awready),
        .s_axil_wdata      (s_axil_wdata),
        .s_axil_wstrb      (s_axil_wstrb),
        .s_axil_wvalid     (s_axil_wvalid),
        .s_axil_wready     (s_axil_wready),
        .s_axil_bresp      (s_axil_bresp),
        .s_axil_bvalid     (s_axil_bvalid),
        .s_axil_bready     (s_axil_bready),
        .s_axil_araddr     (s_axil_araddr),
        .s_axil_arvalid    (s_axil_arvalid),
        .s_axil_arready    (s_axil_arready),
        .s_axil_rdata      (s_axil_rdata),
        .s_axil_rresp      (s_axil_rresp),
        .s_axil_rvalid     (s_axil_rvalid),
        .s_axil_rready     (s_axil_rready),
        .cfg_tones_m1      (cfg_tones_m1),
        .cfg_settle        (cfg_settle),
        .cfg_dwell_m1      (cfg_dwell_m1),
        .cfg_result_shift  (cfg_result_shift),
        .cfg_load_shift    (cfg_load_shift),
        .cmd_valid         (cmd_valid),
        .cmd_fit           (cmd_fit),
        .cmd_ack           (cmd_ack),
        .tgt_valid         (tgt_valid),
        .tgt_addr          (tgt_addr),
        .tgt_data          (tgt_data),
        .tgt_wmask         (tgt_wmask),
        .tgt_ack           (tgt_ack),
        .st_busy           (st_busy),
        .st_done           (st_done),
        .st_ddc_error      (st_ddc_error),
        .st_sending        (st_sending),
        .st_bank           (st_bank),
        .st_target_dropped (st_target_dropped),
        .st_fit_span       (st_fit_span)
    );

    // ========================================================================
    // Target table
    // ========================================================================

    logic        busy;
    logic        target_dropped;
    logic        tp0_en;
    logic [3:0]  tp0_wmask;
    logic [7:0]  tp0_addr;
    logic [31:0] tp0_wdata;
    logic        tgt1_en;
    logic [7:0]  tgt1_addr;
    logic [31:0] tgt1_rdata;

    target_load u_target_load (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .axil_rst_core_n (axil_rst_core_n),
        .tgt_valid       (tgt_valid),
        .tgt_addr        (tgt_addr),
        .tgt_data        (tgt_data),
        .tgt_wmask       (tgt_wmask),
        .tgt_ack         (tgt_ack),
        .busy            (busy),
        .target_dropped  (target_dropped),
        .tp0_en          (tp0_en),
        .tp0_wmask       (tp0_wmask),
        .tp0_addr        (tp0_addr),
        .tp0_wdata       (tp0_wdata)
    );

    // Port 0 only writes, so its read register is left open
    cal_sram_256x32 u_target (
        .clk0   (core_clk),
        .en0    (tp0_en),
        .we0    (1'b1),
        .wmask0 (tp0_wmask),
        .addr0  (tp0_addr),
        .wdata0 (tp0_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (core_clk),
        .en1    (tgt1_en),
        .addr1  (tgt1_addr),
        .rdata1 (tgt1_rdata)
    );

    // ========================================================================
    // Sequencer
    // ========================================================================

    logic        dwell_req;
    logic [23:0] dwell_step;
    logic [1:0]  dwell_index;
    logic [13:0] dwell_len_m1;
    logic [4:0]  dwell_shift;
    logic        dwell_ack;
    logic        tw_start;
    logic [6:0]  tw_tone;
    logic [1:0]  tw_index;
    logic        tw_done;
    logic        fit_start;
    logic [6:0]  fit_tones_m1;
    logic [4:0]  fit_load_shift;
    logic        gram_chan_start;
    logic        chan_done;
    logic        fit_done;
    logic        gram_tgt_en;
    logic [7:0]  gram_tgt_addr;
    logic        swap_req;
    logic        active_bank;
    logic        swap_pending;
    logic        set_done;

    sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk               (core_clk),
        .rst_n             (core_reset_n),
        .rst_n_x           (core_rst_n_x),
        .axil_rst_core_n   (axil_rst_core_n),
        .ddc_in_reset      (ddc_in_reset),
        .cfg_tones_m1      (cfg_tones_m1),
        .cfg_settle        (cfg_settle),
        .cfg_dwell_m1      (cfg_dwell_m1),
        .cfg_result_shift  (cfg_result_shift),
        .cfg_load_shift    (cfg_load_shift),
        .cmd_valid         (cmd_valid),
        .cmd_fit           (cmd_fit),
        .cmd_ack           (cmd_ack),
        .busy              (busy),
        .target_dropped    (target_dropped),
        .active_bank       (active_bank),
        .st_busy           (st_busy),
        .st_done           (st_done),
        .st_ddc_error      (st_ddc_error),
        .st_sending        (st_sending),
        .st_bank           (st_bank),
        .st_target_dropped (st_target_dropped),
        .st_fit_span       (st_fit_span),
        .tone_data         (tone_data),
        .tone_valid        (tone_valid),
        .tone_ready        (tone_ready),
        .tgt1_en           (tgt1_en),
        .tgt1_addr         (tgt1_addr),
        .tgt1_rdata        (tgt1_rdata[23:0]),
        .gram_tgt_en       (gram_tgt_en),
        .gram_tgt_addr     (gram_tgt_addr),
        .dwell_req         (dwell_req),
        .dwell_step        (dwell_step),
        .dwell_index       (dwell_index),
        .dwell_len_m1      (dwell_len_m1),
        .dwell_shift       (dwell_shift),
        .dwell_ack         (dwell_ack),
        .tw_start          (tw_start),
        .tw_tone           (tw_tone),
        .tw_index          (tw_index),
        .tw_done           (tw_done),
        .fit_start         (fit_start),
        .fit_tones_m1      (fit_tones_m1),
        .fit_load_shift    (fit_load_shift),
        .gram_chan_start   (gram_chan_start),
        .chan_done         (chan_done),
        .fit_done          (fit_done),
        .swap_req          (swap_req),
        .swap_pending      (swap_pending),
        .set_done          (set_done),
        .en_table          (en_table),
        .en_gram           (en_gram),
        .en_solver         (en_solver),
        .en_coef           (en_coef),
        .lanes_on          (lanes_on)
    );

    // ========================================================================
    // Stream input, NCO and demodulation lanes
    // ========================================================================

    logic             beat_group0;
    logic             instant_step;
    logic             beat_in_window;
    logic [1:0]       window_index;
    logic [11:0]      beat_cosine;
    logic [11:0]      beat_sine;
    logic             window_start;
    logic             window_end;
    logic [LANES-1:0] lanes_active;
    logic [4:0]       result_shift;
    logic             push_busy;
    logic [LANES-1:0] lane_ready;
    logic [LANES-1:0] lane_load;
    logic [95:0]      beat_data;
    logic [LANES-1:0] lane_pending;
    logic [LANES-1:0] lane_valid;
    logic [16*LANES-1:0] lane_value;
    logic [LANES-1:0] lane_taken;

    stream_in #(
        .LANES (LANES)
    ) u_stream_in (
        .clk            (ddc_clk),
        .clk_lanes      (clk_lanes),
        .rst_n          (ddc_reset_n),
        .s_axis_tdata   (s_axis_tdata),
        .s_axis_tuser   (s_axis_tuser),
        .s_axis_tvalid  (s_axis_tvalid),
        .s_axis_tready  (s_axis_tready),
        .beat_group0    (beat_group0),
        .instant_step   (instant_step),
        .beat_in_window (beat_in_window),
        .window_index   (window_index),
        .lane_ready     (lane_ready),
        .lane_load      (lane_load),
        .beat_data      (beat_data)
    );

    nco #(
        .LANES (LANES)
    ) u_nco (
        .clk            (ddc_clk),
        .rst_n          (ddc_rst_n_x),
        .instant_rst_n  (ddc_reset_n),
        .dwell_req      (dwell_req),
        .dwell_step     (dwell_step),
        .dwell_index    (dwell_index),
        .dwell_len_m1   (dwell_len_m1),
        .dwell_shift    (dwell_shift),
        .dwell_ack      (dwell_ack),
        .instant_step   (instant_step),
        .beat_group0    (beat_group0),
        .beat_in_window (beat_in_window),
        .window_index   (window_index),
        .beat_cosine    (beat_cosine),
        .beat_sine      (beat_sine),
        .window_start   (window_start),
        .window_end     (window_end),
        .lanes_active   (lanes_active),
        .result_shift   (result_shift),
        .push_busy      (push_busy)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
        demod_lane u_lane (
            .clk_lanes      (clk_lanes),
            .rst_n          (ddc_rst_n_x),
            .beat_load      (lane_load[lane]),
            .beat_data      (beat_data),
            .beat_cosine    (beat_cosine),
            .beat_sine      (beat_sine),
            .ready          (lane_ready[lane]),
            .window_start   (window_start),
            .window_end     (window_end),
            .active         (lanes_active[lane]),
            .result_shift   (result_shift),
            .result_pending (lane_pending[lane]),
            .result_valid   (lane_valid[lane]),
            .result_value   (lane_value[16*lane +: 16]),
            .result_taken   (lane_taken[lane])
        );
    end

    // ========================================================================
    // Result FIFO and transfer tables
    // ========================================================================

    logic        fifo_rd;
    logic [31:0] fifo_rdata;
    logic        fifo_empty;
    logic [3:0]  xw_en;
    logic [8:0]  xw_addr;
    logic [31:0] xw_wdata;
    logic [3:0]  xr_en;
    logic [8:0]  xr_addr;
    logic [31:0] xr_rdata0;
    logic [31:0] xr_rdata1;
    logic [31:0] xr_rdata2;
    logic [31:0] xr_rdata3;

    result_fifo #(
        .LANES (LANES)
    ) u_result_fifo (
        .clk_lanes    (clk_lanes),
        .rst_n        (ddc_rst_n_x),
        .lane_pending (lane_pending),
        .lane_valid   (lane_valid),
        .lane_value   (lane_value),
        .lane_taken   (lane_taken),
        .push_busy    (push_busy),
        .clk_table    (clk_table),
        .table_rst_n  (core_rst_n_x),
        .fifo_rd      (fifo_rd),
        .fifo_rdata   (fifo_rdata),
        .fifo_empty   (fifo_empty)
    );

    table_write #(
        .LANES (LANES)
    ) u_table_write (
        .clk        (clk_table),
        .rst_n      (core_rst_n_x),
        .tw_start   (tw_start),
        .tw_tone    (tw_tone),
        .tw_index   (tw_index),
        .tw_done    (tw_done),
        .fifo_rd    (fifo_rd),
        .fifo_rdata (fifo_rdata),
        .fifo_empty (fifo_empty),
        .xw_en      (xw_en),
        .xw_addr    (xw_addr),
        .xw_wdata   (xw_wdata)
    );

    // Port 0 of each table only writes, so its read register is left open
    cal_sram_512x32 u_xfer0 (
        .clk0   (clk_table),
        .en0    (xw_en[0]),
        .we0    (1'b1),
        .wmask0 (4'hF),
        .addr0  (xw_addr),
        .wdata0 (xw_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk_gram),
        .en1    (xr_en[0]),
        .addr1  (xr_addr),
        .rdata1 (xr_rdata0)
    );

    cal_sram_512x32 u_xfer1 (
        .clk0   (clk_table),
        .en0    (xw_en[1]),
        .we0    (1'b1),
        .wmask0 (4'hF),
        .addr0  (xw_addr),
        .wdata0 (xw_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk_gram),
        .en1    (xr_en[1]),
        .addr1  (xr_addr),
        .rdata1 (xr_rdata1)
    );

    cal_sram_512x32 u_xfer2 (
        .clk0   (clk_table),
        .en0    (xw_en[2]),
        .we0    (1'b1),
        .wmask0 (4'hF),
        .addr0  (xw_addr),
        .wdata0 (xw_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk_gram),
        .en1    (xr_en[2]),
        .addr1  (xr_addr),
        .rdata1 (xr_rdata2)
    );

    cal_sram_512x32 u_xfer3 (
        .clk0   (clk_table),
        .en0    (xw_en[3]),
        .we0    (1'b1),
        .wmask0 (4'hF),
        .addr0  (xw_addr),
        .wdata0 (xw_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk_gram),
        .en1    (xr_en[3]),
        .addr1  (xr_addr),
        .rdata1 (xr_rdata3)
    );

    // ========================================================================
    // Gram unit and solver
    // ========================================================================

    logic        solver_ready;
    logic        ho_we;
    logic [4:0]  ho_addr;
    logic [31:0] ho_data;
    logic        ho_done;
    logic [3:0]  ho_channel;
    logic [5:0]  ho_er;
    logic [5:0]  ho_eb;
    logic        ss0_en;
    logic [7:0]  ss0_addr;
    logic [31:0] ss0_wdata;
    logic        ss1_en;
    logic [7:0]  ss1_addr;
    logic [31:0] ss1_rdata;
    logic        cs0_en;
    logic [7:0]  cs0_addr;
    logic [31:0] cs0_wdata;
    logic        cs1_en;
    logic [7:0]  cs1_addr;
    logic [31:0] cs1_rdata;

    gram u_gram (
        .clk             (clk_gram),
        .rst_n           (core_reset_n),
        .fit_start       (fit_start),
        .fit_tones_m1    (fit_tones_m1),
        .gram_chan_start (gram_chan_start),
        .xr_en           (xr_en),
        .xr_addr         (xr_addr),
        .xr_rdata0       (xr_rdata0),
        .xr_rdata1       (xr_rdata1),
        .xr_rdata2       (xr_rdata2),
        .xr_rdata3       (xr_rdata3),
        .gram_tgt_en     (gram_tgt_en),
        .gram_tgt_addr   (gram_tgt_addr),
        .tgt1_rdata      (tgt1_rdata),
        .solver_ready    (solver_ready),
        .ho_we           (ho_we),
        .ho_addr         (ho_addr),
        .ho_data         (ho_data),
        .ho_done         (ho_done),
        .ho_channel      (ho_channel),
        .ho_er           (ho_er),
        .ho_eb           (ho_eb)
    );

    solver u_solver (
        .clk            (clk_solver),
        .rst_n          (core_reset_n),
        .ho_we          (ho_we),
        .ho_addr        (ho_addr),
        .ho_data        (ho_data),
        .ho_done        (ho_done),
        .ho_channel     (ho_channel),
        .ho_er          (ho_er),
        .ho_eb          (ho_eb),
        .solver_ready   (solver_ready),
        .fit_load_shift (fit_load_shift),
        .active_bank    (active_bank),
        .chan_done      (chan_done),
        .fit_done       (fit_done),
        .ss0_en         (ss0_en),
        .ss0_addr       (ss0_addr),
        .ss0_wdata      (ss0_wdata),
        .ss1_en         (ss1_en),
        .ss1_addr       (ss1_addr),
        .ss1_rdata      (ss1_rdata),
        .cs0_en         (cs0_en),
        .cs0_addr       (cs0_addr),
        .cs0_wdata      (cs0_wdata)
    );

    // Port 0 of both stores only writes, so its read register is left open
    cal_sram_256x32 u_solver_store (
        .clk0   (clk_solver),
        .en0    (ss0_en),
        .we0    (1'b1),
        .wmask0 (4'hF),
        .addr0  (ss0_addr),
        .wdata0 (ss0_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk_solver),
        .en1    (ss1_en),
        .addr1  (ss1_addr),
        .rdata1 (ss1_rdata)
    );

    cal_sram_256x32 u_coef_store (
        .clk0   (clk_solver),
        .en0    (cs0_en),
        .we0    (1'b1),
        .wmask0 (4'hF),
        .addr0  (cs0_addr),
        .wdata0 (cs0_wdata),
        /* verilator lint_off PINCONNECTEMPTY */
        .rdata0 (),
        /* verilator lint_on PINCONNECTEMPTY */
        .clk1   (clk_coef),
        .en1    (cs1_en),
        .addr1  (cs1_addr),
        .rdata1 (cs1_rdata)
    );

    // ========================================================================
    // Coefficient output
    // ========================================================================

    coef_out u_coef_out (
        .clk          (clk_coef),
        .rst_n        (core_reset_n),
        .swap_req     (swap_req),
        .active_bank  (active_bank),
        .swap_pending (swap_pending),
        .set_done     (set_done),
        .cs1_en       (cs1_en),
        .cs1_addr     (cs1_addr),
        .cs1_rdata    (cs1_rdata),
        .tap_data     (tap_data),
        .tap_addr     (tap_addr),
        .tap_valid    (tap_valid),
        .tap_ready    (tap_ready)
    );

endmodule
