// ============================================================================
// cal_clock_div.sv    Register bus clock divider and test mux
// ============================================================================

module cal_clock_div (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic axil_rst_n,
    input  logic axil_phase,
    input  logic test_mode,
    output logic axil_clk
);

    logic [3:0] phase_samples;
    logic       phase_steady;
    logic       divider_clear_n;
    logic       divider;

    // Bus clock phase samples
    // The samples have no reset, so that a reset of either domain leaves the
    // alignment running and a joint reset ends with four real samples.
    always_ff @(posedge core_clk) begin
        phase_samples <= {phase_samples[2:0], axil_phase};
    end

    assign phase_steady = (phase_samples == 4'b0101) | (phase_samples == 4'b1010);

    // The divider clears only while both resets are asserted, so that a reset
    // of one domain never stops the register bus clock. This OR gate is the
    // only cell on the clear path and is bounded as an asynchronous path.
    assign divider_clear_n = core_rst_n | axil_rst_n;

    // While the samples alternate, the divider takes the master's next state,
    // which holds a divider in antiphase for one edge. Otherwise it toggles,
    // so that no input can stop it.
    always_ff @(posedge core_clk or negedge divider_clear_n) begin
        if (!divider_clear_n) begin
            divider <= 1'b0;
        end else if (phase_steady) begin
            divider <= ~phase_samples[0];
        end else begin
            divider <= ~divider;
        end
    end

    cal_clock_mux u_mux (
        .clk0    (divider),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (axil_clk)
    );

endmodule
