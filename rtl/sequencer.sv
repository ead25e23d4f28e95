// ============================================================================
// sequencer.sv    Sweep and fit sequencer
// ============================================================================

module sequencer #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        rst_n_x,
    input  logic        axil_rst_core_n,
    input  logic        ddc_in_reset,

    input  logic [6:0]  cfg_tones_m1,
    input  logic [15:0] cfg_settle,
    input  logic [13:0] cfg_dwell_m1,
    input  logic [4:0]  cfg_result_shift,
    input  logic [4:0]  cfg_load_shift,
    input  logic        cmd_valid,
    input  logic        cmd_fit,
    output logic        cmd_ack,

    output logic        busy,
    input  logic        target_dropped,
    input  logic        active_bank,
    output logic        st_busy,
    output logic        st_done,
    output logic        st_ddc_error,
    output logic        st_sending,
    output logic        st_bank,
    output logic        st_target_dropped,
    output logic [15:0] st_fit_span,

    output logic [23:0] tone_data,
    output logic        tone_valid,
    input  logic        tone_ready,

    output logic        tgt1_en,
    output logic [7:0]  tgt1_addr,
    input  logic [23:0] tgt1_rdata,
    input  logic        gram_tgt_en,
    input  logic [7:0]  gram_tgt_addr,

    output logic        dwell_req,
    output logic [23:0] dwell_step,
    output logic [1:0]  dwell_index,
    output logic [13:0] dwell_len_m1,
    output logic [4:0]  dwell_shift,
    input  logic        dwell_ack,

    output logic        tw_start,
    output logic [6:0]  tw_tone,
    output logic [1:0]  tw_index,
    input  logic        tw_done,

    output logic        fit_start,
    output logic [6:0]  fit_tones_m1,
    output logic [4:0]  fit_load_shift,
    input  logic        gram_chan_start,
    input  logic        chan_done,
    input  logic        fit_done,

    output logic        swap_req,
    input  logic        swap_pending,
    input  logic        set_done,

    output logic        en_table,
    output logic        en_gram,
    output logic        en_solver,
    output logic        en_coef,
    output logic        lanes_on
);

    localparam logic [1:0] LAST_DWELL = 2'((4 + LANES - 1) / LANES - 1);

    // ========================================================================
    // State register
    // ========================================================================

    typedef enum logic [3:0] {
        IDLE        = 4'd0,
        TONE_READ   = 4'd1,
        TONE_FETCH  = 4'd2,
        TONE_WAIT   = 4'd3,
        TONE_LOAD   = 4'd4,
        TONE_SEND   = 4'd5,
        SETTLE      = 4'd6,
        DWELL_START = 4'd7,
        DWELL_RUN   = 4'd8,
        DWELL_END   = 4'd9,
        FIT_WAIT    = 4'd10,
        FIT_RUN     = 4'd11
    } state_type;

    state_type   state;
    logic        coef_on;
    logic [6:0]  tone_index;
    logic [15:0] settle_cycles;
    logic [15:0] settle_count;
    logic        dwell_ack_sync;

    logic        sweeping;
    logic        abort;
    logic        dwell_clear;
    logic        last_dwell;
    logic        last_tone;

    // ========================================================================
    // Command handshake
    // ========================================================================

    logic cmd_sample;
    logic cmd_fit_sample;
    logic cmd_seen;
    logic cmd_held;
    logic cmd_fit_seen;
    logic cmd_idle;
    logic first_seen;
    logic take;
    logic start;

    // A register bus reset clears cmd_valid, cmd_fit and the settings at any
    // instant, so cmd_valid and cmd_fit are read only by the two sample flops.
    // The settings are copied one edge after the command is first seen, and
    // the command is taken only when seen at three consecutive edges, so a
    // reset in mid-handover leaves it taken whole or dropped.
    assign first_seen = cmd_sample & ~cmd_seen;
    assign take       = cmd_sample & cmd_seen & cmd_held & axil_rst_core_n & ~cmd_ack;
    assign start      = take & cmd_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_sample     <= 1'b0;
            cmd_fit_sample <= 1'b0;
            cmd_seen       <= 1'b0;
            cmd_held       <= 1'b0;
            cmd_fit_seen   <= 1'b0;
            cmd_idle       <= 1'b0;
            cmd_ack        <= 1'b0;
        end else begin
            cmd_sample     <= cmd_valid & axil_rst_core_n;
            cmd_fit_sample <= cmd_fit;
            cmd_seen       <= cmd_sample;
            cmd_held       <= cmd_seen;

            if (first_seen) begin
                cmd_fit_seen <= cmd_fit_sample;
                cmd_idle     <= (state == IDLE);
            end

            if (take) begin
                cmd_ack <= 1'b1;
            end else if (~cmd_sample) begin
                cmd_ack <= 1'b0;
            end
        end
    end

    // Settings copied at the command
    always_ff @(posedge clk) begin
        if (first_seen & (state == IDLE)) begin
            fit_tones_m1   <= cfg_tones_m1;
            fit_load_shift <= cfg_load_shift;
        end

        if (first_seen & (state == IDLE) & ~cmd_fit_sample) begin
            settle_cycles <= cfg_settle;
            dwell_len_m1  <= cfg_dwell_m1;
            dwell_shift   <= cfg_result_shift;
        end
    end

    // ========================================================================
    // Sweep and fit sequence
    // ========================================================================

    assign sweeping    = (state >= TONE_READ) & (state <= DWELL_END);
    assign abort       = sweeping & ddc_in_reset;
    assign dwell_clear = ~dwell_req & ~dwell_ack_sync;
    assign last_dwell  = (dwell_index == LAST_DWELL);
    assign last_tone   = (tone_index == fit_tones_m1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            lanes_on    <= 1'b0;
            coef_on     <= 1'b0;
            tone_index  <= 7'd0;
            dwell_index <= 2'd0;
        end else begin
            if (abort) begin
                state    <= IDLE;
                lanes_on <= 1'b0;
            end else begin
                case (state)
                    IDLE: begin
                        if (start & cmd_fit_seen) begin
                            state <= FIT_WAIT;
                        end else if (start) begin
                            state       <= TONE_READ;
                            lanes_on    <= 1'b1;
                            tone_index  <= 7'd0;
                            dwell_index <= 2'd0;
                        end
                    end

                    TONE_READ: begin
                        if (~tone_valid) begin
                            state <= TONE_FETCH;
                        end
                    end

                    TONE_FETCH: begin
                        state <= TONE_WAIT;
                    end

                    TONE_WAIT: begin
                        state <= TONE_LOAD;
                    end

                    TONE_LOAD: begin
                        state <= TONE_SEND;
                    end

                    TONE_SEND: begin
                        if (tone_ready) begin
                            state <= SETTLE;
                        end
                    end

                    SETTLE: begin
                        if (settle_count == settle_cycles) begin
                            state <= DWELL_START;
                        end
                    end

                    DWELL_START: begin
                        if (~dwell_ack_sync) begin
                            state <= DWELL_RUN;
                        end
                    end

                    DWELL_RUN: begin
                        if (tw_done) begin
                            state <= DWELL_END;
                        end
                    end

                    DWELL_END: begin
                        if (dwell_clear & ~last_dwell) begin
                            state       <= DWELL_START;
                            dwell_index <= dwell_index + 2'd1;
                        end else if (dwell_clear & ~last_tone) begin
                            state       <= TONE_READ;
                            tone_index  <= tone_index + 7'd1;
                            dwell_index <= 2'd0;
                        end else if (dwell_clear) begin
                            state    <= FIT_WAIT;
                            lanes_on <= 1'b0;
                        end
                    end

                    FIT_WAIT: begin
                        if (~swap_pending) begin
                            state <= FIT_RUN;
                        end
                    end

                    FIT_RUN: begin
                        if (fit_done) begin
                            state <= IDLE;
                        end
                    end

                    default: begin
                        state <= IDLE;
                    end
                endcase
            end

            // Coefficient output stays open from a swap request until a set
            // ends with no further swap waiting. A request in the cycle of
            // set_done starts a new set, so it keeps the gate open.
            if ((state == FIT_RUN) & fit_done) begin
                coef_on <= 1'b1;
            end else if (set_done & ~swap_pending & ~swap_req) begin
                coef_on <= 1'b0;
            end
        end
    end

    // Settle timer
    always_ff @(posedge clk) begin
        if (state == SETTLE) begin
            settle_count <= settle_count + 16'd1;
        end else begin
            settle_count <= 16'd0;
        end
    end

    // ========================================================================
    // Strobes to the other units
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_start  <= 1'b0;
            fit_start <= 1'b0;
            swap_req  <= 1'b0;
        end else begin
            tw_start  <= (state == DWELL_START) & ~dwell_ack_sync & ~abort;
            fit_start <= (state == FIT_WAIT) & ~swap_pending;
            swap_req  <= (state == FIT_RUN) & fit_done;
        end
    end

    assign tw_tone  = tone_index;
    assign tw_index = dwell_index;

    // ========================================================================
    // Tone link
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tone_valid <= 1'b0;
        end else if (state == TONE_LOAD) begin
            tone_valid <= 1'b1;
        end else if (tone_ready) begin
            tone_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (state == TONE_LOAD) begin
            tone_data <= tgt1_rdata;
        end
    end

    // ========================================================================
    // Target table port 1
    // ========================================================================

    // The Gram unit owns the port during a fit. Its request is registered once
    // here, so that its data arrives three edges after the request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tgt1_en <= 1'b0;
        end else if (state == FIT_RUN) begin
            tgt1_en <= gram_tgt_en;
        end else begin
            tgt1_en <= (state == TONE_READ) & ~tone_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (state == FIT_RUN) begin
            tgt1_addr <= gram_tgt_addr;
        end else begin
            tgt1_addr <= {1'b1, tone_index};
        end
    end

    // ========================================================================
    // Dwell request
    // ========================================================================

    // The request and its acknowledge synchronizer are cleared by the crossing
    // reset, so that a ddc reset drops a dwell in flight.
    cal_sync u_dwell_ack_sync (
        .clk   (clk),
        .rst_n (rst_n_x),
        .d     (dwell_ack),
        .q     (dwell_ack_sync)
    );

    always_ff @(posedge clk or negedge rst_n_x) begin
        if (!rst_n_x) begin
            dwell_req <= 1'b0;
        end else if (dwell_ack_sync) begin
            dwell_req <= 1'b0;
        end else if (state == DWELL_START) begin
            dwell_req <= 1'b1;
        end
    end

    assign dwell_step = tone_data;

    // ========================================================================
    // Status
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            st_done           <= 1'b0;
            st_ddc_error      <= 1'b0;
            st_target_dropped <= 1'b0;
        end else if (start) begin
            st_done           <= 1'b0;
            st_ddc_error      <= 1'b0;
            st_target_dropped <= 1'b0;
        end else begin
            if ((state == FIT_RUN) & fit_done) begin
                st_done <= 1'b1;
            end

            if (abort) begin
                st_ddc_error <= 1'b1;
            end

            if (target_dropped) begin
                st_target_dropped <= 1'b1;
            end
        end
    end

    assign busy       = (state != IDLE);
    assign st_busy    = busy;
    assign st_sending = coef_on;
    assign st_bank    = active_bank;

    // ========================================================================
    // Fit span
    // ========================================================================

    // Channel c + 1 starts before channel c is solved, so the start times of
    // an even and an odd channel are kept apart.
    logic [15:0] fit_clock;
    logic [15:0] start_stamp [2];
    logic        start_parity;
    logic        done_parity;
    logic [15:0] span;

    assign span = fit_clock - start_stamp[done_parity];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fit_clock    <= 16'd0;
            start_parity <= 1'b0;
            done_parity  <= 1'b0;
            st_fit_span  <= 16'd0;
        end else if (fit_start) begin
            fit_clock    <= 16'd0;
            start_parity <= 1'b0;
            done_parity  <= 1'b0;
            st_fit_span  <= 16'd0;
        end else begin
            if (state == FIT_RUN) begin
                fit_clock <= fit_clock + 16'd1;
            end

            if (gram_chan_start) begin
                start_parity <= ~start_parity;
            end

            if (chan_done) begin
                done_parity <= ~done_parity;
            end

            if (chan_done & (span > st_fit_span)) begin
                st_fit_span <= span;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (gram_chan_start) begin
            start_stamp[start_parity] <= fit_clock;
        end
    end

    // ========================================================================
    // Gate enables
    // ========================================================================

    // Every core gate is held open during a core reset and for one cycle
    // after it. A gated flop whose reset net starts low sees no falling edge,
    // so in simulation it is cleared only by a clock edge inside the reset.
    logic reset_open;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reset_open <= 1'b1;
        end else begin
            reset_open <= 1'b0;
        end
    end

    assign en_table  = sweeping | reset_open;
    assign en_gram   = (state == FIT_RUN) | reset_open;
    assign en_solver = (state == FIT_RUN) | reset_open;
    assign en_coef   = coef_on | reset_open;

endmodule
