// ============================================================================
// target_load.sv    Target table writes from the register file
// ============================================================================

module target_load (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axil_rst_core_n,

    input  logic        tgt_valid,
    input  logic [7:0]  tgt_addr,
    input  logic [31:0] tgt_data,
    input  logic [3:0]  tgt_wmask,
    output logic        tgt_ack,

    input  logic        busy,
    output logic        target_dropped,

    output logic        tp0_en,
    output logic [3:0]  tp0_wmask,
    output logic [7:0]  tp0_addr,
    output logic [31:0] tp0_wdata
);

    logic valid_sample;
    logic valid_seen;
    logic take;

    // A register bus reset clears tgt_valid at any instant, so only the
    // sample flop reads it. The word, which no reset clears, is captured one
    // edge after the write is first seen, and the write is taken at the next
    // edge if it is still seen there.
    assign take = valid_sample & valid_seen & axil_rst_core_n & ~tgt_ack;

    // Handshake and write strobe
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_sample   <= 1'b0;
            valid_seen     <= 1'b0;
            tgt_ack        <= 1'b0;
            tp0_en         <= 1'b0;
            target_dropped <= 1'b0;
        end else begin
            valid_sample   <= tgt_valid & axil_rst_core_n;
            valid_seen     <= valid_sample;
            tp0_en         <= take & ~busy;
            target_dropped <= take & busy;

            if (take) begin
                tgt_ack <= 1'b1;
            end else if (~valid_sample) begin
                tgt_ack <= 1'b0;
            end
        end
    end

    // Word capture
    always_ff @(posedge clk) begin
        if (valid_sample & ~valid_seen) begin
            tp0_wmask <= tgt_wmask;
            tp0_addr  <= tgt_addr;
            tp0_wdata <= tgt_data;
        end
    end

endmodule
