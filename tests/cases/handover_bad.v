// ============================================================================
// handover_bad.v    Deliberate bad input, command strobe reaches core state
// ============================================================================

module cal_engine (core_clk, test_mode, axil_rst_n, core_rst_n, d, q);
  input core_clk;
  input test_mode;
  input axil_rst_n;
  input core_rst_n;
  input [4:0] d;
  output [1:0] q;
  wire divider;
  wire divider_next;
  wire axil_clk;
  wire cmd_valid;
  wire cmd_fit;
  wire tgt_valid;
  wire cmd_ack;
  wire tgt_ack;
  wire cmd_sample;
  wire cmd_fit_sample;
  wire valid_sample;
  wire take;
  wire state_next;

  sky130_fd_sc_hd__inv_1 \u_clock_div.toggle  (.A(divider), .Y(divider_next));
  sky130_fd_sc_hd__dfxtp_1 \u_clock_div.divider  (.CLK(core_clk), .D(divider_next), .Q(divider));
  sky130_fd_sc_hd__mux2_1 \u_clock_div.u_mux.u_cell  (.A0(divider), .A1(core_clk), .S(test_mode), .X(axil_clk));

  sky130_fd_sc_hd__dfrtp_1 \u_regs.cmd_valid  (.CLK(axil_clk), .D(d[0]), .RESET_B(axil_rst_n), .Q(cmd_valid));
  sky130_fd_sc_hd__dfrtp_1 \u_regs.cmd_fit  (.CLK(axil_clk), .D(d[1]), .RESET_B(axil_rst_n), .Q(cmd_fit));
  sky130_fd_sc_hd__dfrtp_1 \u_regs.tgt_valid  (.CLK(axil_clk), .D(d[2]), .RESET_B(axil_rst_n), .Q(tgt_valid));
  sky130_fd_sc_hd__dfrtp_1 \u_regs.cmd_ack_seen  (.CLK(axil_clk), .D(cmd_ack), .RESET_B(axil_rst_n), .Q());
  sky130_fd_sc_hd__dfrtp_1 \u_regs.tgt_ack_seen  (.CLK(axil_clk), .D(tgt_ack), .RESET_B(axil_rst_n), .Q());

  sky130_fd_sc_hd__dfrtp_1 \u_sequencer.cmd_sample  (.CLK(core_clk), .D(cmd_valid), .RESET_B(core_rst_n), .Q(cmd_sample));
  sky130_fd_sc_hd__dfrtp_1 \u_sequencer.cmd_fit_sample  (.CLK(core_clk), .D(cmd_fit), .RESET_B(core_rst_n), .Q(cmd_fit_sample));
  sky130_fd_sc_hd__and2_1 \u_sequencer.take_gate  (.A(cmd_valid), .B(cmd_sample), .X(take));
  sky130_fd_sc_hd__dfrtp_1 \u_sequencer.cmd_ack  (.CLK(core_clk), .D(take), .RESET_B(core_rst_n), .Q(cmd_ack));
  sky130_fd_sc_hd__xor2_1 \u_sequencer.state_gate  (.A(take), .B(d[3]), .X(state_next));
  sky130_fd_sc_hd__dfrtp_1 \u_sequencer.state  (.CLK(core_clk), .D(state_next), .RESET_B(core_rst_n), .Q(q[0]));

  sky130_fd_sc_hd__dfrtp_1 \u_target_load.valid_sample  (.CLK(core_clk), .D(tgt_valid), .RESET_B(core_rst_n), .Q(valid_sample));
  sky130_fd_sc_hd__dfrtp_1 \u_target_load.tgt_ack  (.CLK(core_clk), .D(valid_sample), .RESET_B(core_rst_n), .Q(tgt_ack));
  sky130_fd_sc_hd__dfxtp_1 \u_target_load.tp0_en  (.CLK(core_clk), .D(d[4]), .Q(q[1]));
endmodule
