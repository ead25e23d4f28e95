// ============================================================================
// cal_clock_div.sv    Register bus clock divider and test mux
// ============================================================================

module cal_clock_div (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic axil_rst_n,
    input  logic axil_phase,
    input  logic test_mode,
    output logic axil_clk,
    output logic phase_locked
);

    logic       core_rst_seen_n;
    logic       axil_rst_seen_n;
    logic       joint_reset;
    logic [3:0] phase_samples;
    logic       phase_steady;
    logic [3:0] steady_count;
    logic       divider;

    // Joint reset
    // The divider is cleared only while both resets are asserted, so that a
    // reset of one domain never stops axil_clk. Each reset is synchronized
    // first, so that the clear starts and ends at a core_clk edge and never
    // cuts a phase of axil_clk short. The synchronizers have no reset of
    // their own because they watch the resets.
    cal_sync u_joint_core_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_rst_seen_n)
    );

    cal_sync u_joint_axil_sync (
        .clk   (core_clk),
        .rst_n (1'b1),
        .d     (axil_rst_n),
        .q     (axil_rst_seen_n)
    );

    assign joint_reset = ~core_rst_seen_n & ~axil_rst_seen_n;

    // Bus clock phase samples
    // The samples have no reset, so that a reset of either domain leaves the
    // alignment running and a joint reset ends with four real samples.
    always_ff @(posedge core_clk) begin
        phase_samples <= {phase_samples[2:0], axil_phase};
    end

    assign phase_steady = (phase_samples == 4'b0101) | (phase_samples == 4'b1010);

    // Divider
    // While the samples alternate, the divider takes the master's next state,
    // which holds a divider in antiphase for one edge. Otherwise it toggles,
    // so that no input can stop it. The assignments are blocking, so that in
    // simulation axil_clk rises before any core_clk flop has taken its new
    // value and an axil_clk flop samples the core as the netlist does.
    always_ff @(posedge core_clk) begin
        if (joint_reset) begin
            divider = 1'b0;
        end else if (phase_steady) begin
            divider = ~phase_samples[0];
        end else begin
            divider = ~divider;
        end
    end

    // Lock
    // Set once the divider has taken the master's next state at 16 edges in
    // a row and cleared at the first edge at which it does not, so that a
    // phase error must alternate for a long run to release the register bus.
    // It is taken from the samples and not from the divider, whose clock
    // comes from the trunk beside the root and would race into a leaf flop.
    always_ff @(posedge core_clk) begin
        if (joint_reset | ~phase_steady) begin
            steady_count <= 4'd0;
        end else if (steady_count != 4'd15) begin
            steady_count <= steady_count + 4'd1;
        end
    end

    always_ff @(posedge core_clk) begin
        phase_locked <= phase_steady & ~joint_reset & (steady_count == 4'd15);
    end

    cal_clock_mux u_mux (
        .clk0    (divider),
        .clk1    (core_clk),
        .select  (test_mode),
        .clk_out (axil_clk)
    );

endmodule
