// ============================================================================
// regs.sv    AXI4-Lite register file
// ============================================================================

module regs #(
    parameter int LANES = 4
) (
    input  logic        clk,
    input  logic        rst_n,

    // Byte lanes within a word are selected by the strobes alone
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic [6:0]  cfg_tones_m1,
    output logic [15:0] cfg_settle,
    output logic [13:0] cfg_dwell_m1,
    output logic [4:0]  cfg_result_shift,
    output logic [4:0]  cfg_load_shift,

    output logic        cmd_valid,
    output logic        cmd_fit,
    input  logic        cmd_ack,

    output logic        tgt_valid,
    output logic [7:0]  tgt_addr,
    output logic [31:0] tgt_data,
    output logic [3:0]  tgt_wmask,
    input  logic        tgt_ack,

    input  logic        st_busy,
    input  logic        st_done,
    input  logic        st_ddc_error,
    input  logic        st_sending,
    input  logic        st_bank,
    input  logic        st_target_dropped,
    input  logic [15:0] st_fit_span
);

    // ========================================================================
    // Register map
    // ========================================================================

    localparam logic [23:0] ID_CODE       = 24'h43414C;
    localparam logic [9:0]  WORD_CONTROL  = 10'h001;
    localparam logic [9:0]  WORD_TONES    = 10'h003;
    localparam logic [9:0]  WORD_SETTLE   = 10'h004;
    localparam logic [9:0]  WORD_DWELL    = 10'h005;
    localparam logic [9:0]  WORD_SHIFT    = 10'h006;
    localparam logic [1:0]  TARGET_WINDOW = 2'b01;

    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;

    // ========================================================================
    // Write channel
    // ========================================================================

    logic        aw_full;
    logic [9:0]  write_word;
    logic        w_full;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        command_wait;
    logic        target_busy;
    logic        write_go;
    logic        command_issue;
    logic        command_finished;
    logic        cmd_ack_seen;
    logic        tgt_ack_seen;

    assign target_busy      = tgt_valid | tgt_ack_seen;
    assign write_go         = aw_full & w_full;
    assign command_issue    = write_go & (write_word == WORD_CONTROL) & write_strobe[0] & (write_data[0] | write_data[1]);
    assign command_finished = command_wait & ~cmd_valid & ~cmd_ack_seen;

    // Address and data capture
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            w_full  <= 1'b0;
        end else begin
            if (s_axil_awvalid & s_axil_awready) begin
                aw_full <= 1'b1;
            end else if (write_go) begin
                aw_full <= 1'b0;
            end

            if (s_axil_wvalid & s_axil_wready) begin
                w_full <= 1'b1;
            end else if (write_go) begin
                w_full <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_axil_awvalid & s_axil_awready) begin
            write_word <= s_axil_awaddr[11:2];
        end

        if (s_axil_wvalid & s_axil_wready) begin
            write_data   <= s_axil_wdata;
            write_strobe <= s_axil_wstrb;
        end
    end

    // Ready and response
    // A command write is answered only after its handshake with the core has
    // completed, so that a STATUS read after the response already shows it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_awready <= 1'b0;
            s_axil_wready  <= 1'b0;
            s_axil_bvalid  <= 1'b0;
            command_wait   <= 1'b0;
        end else begin
            if (s_axil_awvalid & s_axil_awready) begin
                s_axil_awready <= 1'b0;
            end else begin
                s_axil_awready <= ~aw_full & (~s_axil_bvalid | s_axil_bready) & ~command_wait & ~target_busy;
            end

            if (s_axil_wvalid & s_axil_wready) begin
                s_axil_wready <= 1'b0;
            end else begin
                s_axil_wready <= ~w_full & (~s_axil_bvalid | s_axil_bready) & ~command_wait & ~target_busy;
            end

            if ((write_go & ~command_issue) | command_finished) begin
                s_axil_bvalid <= 1'b1;
            end else if (s_axil_bready) begin
                s_axil_bvalid <= 1'b0;
            end

            if (command_issue) begin
                command_wait <= 1'b1;
            end else if (command_finished) begin
                command_wait <= 1'b0;
            end
        end
    end

    // ========================================================================
    // Configuration registers
    // ========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_tones_m1     <= 7'h7F;
            cfg_settle       <= 16'h0100;
            cfg_dwell_m1     <= 14'h007F;
            cfg_result_shift <= 5'h0E;
            cfg_load_shift   <= 5'h0A;
        end else if (write_go) begin
            if ((write_word == WORD_TONES) & write_strobe[0]) begin
                cfg_tones_m1 <= write_data[6:0];
            end

            if ((write_word == WORD_SETTLE) & write_strobe[0]) begin
                cfg_settle[7:0] <= write_data[7:0];
            end

            if ((write_word == WORD_SETTLE) & write_strobe[1]) begin
                cfg_settle[15:8] <= write_data[15:8];
            end

            if ((write_word == WORD_DWELL) & write_strobe[0]) begin
                cfg_dwell_m1[7:0] <= write_data[7:0];
            end

            if ((write_word == WORD_DWELL) & write_strobe[1]) begin
                cfg_dwell_m1[13:8] <= write_data[13:8];
            end

            if ((write_word == WORD_SHIFT) & write_strobe[0]) begin
                cfg_result_shift <= write_data[4:0];
            end

            if ((write_word == WORD_SHIFT) & write_strobe[1]) begin
                cfg_load_shift <= write_data[12:8];
            end
        end
    end

    // ========================================================================
    // Command and target word handover
    // ========================================================================

    // A core reset clears cmd_ack and tgt_ack at any instant, so only these
    // two flops read them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_ack_seen <= 1'b0;
            tgt_ack_seen <= 1'b0;
        end else begin
            cmd_ack_seen <= cmd_ack;
            tgt_ack_seen <= tgt_ack;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_fit   <= 1'b0;
            tgt_valid <= 1'b0;
        end else begin
            if (command_issue) begin
                cmd_valid <= 1'b1;
                cmd_fit   <= ~write_data[0];
            end else if (cmd_ack_seen) begin
                cmd_valid <= 1'b0;
            end

            if (write_go & (write_word[9:8] == TARGET_WINDOW)) begin
                tgt_valid <= 1'b1;
            end else if (tgt_ack_seen) begin
                tgt_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (write_go & (write_word[9:8] == TARGET_WINDOW)) begin
            tgt_addr  <= write_word[7:0];
            tgt_data  <= write_data;
            tgt_wmask <= write_strobe;
        end
    end

    // ========================================================================
    // Read channel
    // ========================================================================

    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (s_axil_araddr[11:5] == 7'd0) begin
            case (s_axil_araddr[4:2])
                3'd0:    read_value = {ID_CODE, 4'd0, 4'(LANES)};
                3'd2:    read_value = {26'd0, st_target_dropped, st_bank, st_sending, st_ddc_error, st_done, st_busy};
                3'd3:    read_value = {25'd0, cfg_tones_m1};
                3'd4:    read_value = {16'd0, cfg_settle};
                3'd5:    read_value = {18'd0, cfg_dwell_m1};
                3'd6:    read_value = {19'd0, cfg_load_shift, 3'd0, cfg_result_shift};
                3'd7:    read_value = {16'd0, st_fit_span};
                default: read_value = 32'd0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_arready <= 1'b0;
            s_axil_rvalid  <= 1'b0;
        end else begin
            if (s_axil_arvalid & s_axil_arready) begin
                s_axil_arready <= 1'b0;
            end else if (~s_axil_rvalid | s_axil_rready) begin
                s_axil_arready <= 1'b1;
            end

            if (s_axil_arvalid & s_axil_arready) begin
                s_axil_rvalid <= 1'b1;
            end else if (s_axil_rready) begin
                s_axil_rvalid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (s_axil_arvalid & s_axil_arready) begin
            s_axil_rdata <= read_value;
        end
    end

endmodule
