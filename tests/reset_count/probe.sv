// ============================================================================
// probe.sv    Handshake events for the reset step count
// ============================================================================

  // Inserted into a copy of cal_engine_tb, which it reaches through to the
  // design's handshakes. The sign-off testbench never includes it.

  initial begin
    @(posedge core_clk);
    $display("K core %0.3f", $realtime);
  end

  initial begin
    @(posedge ddc_clk);
    $display("K ddc %0.3f", $realtime);
  end

  // Levels
  always @(dut.u_sequencer.dwell_req)      $display("E %0.3f req %0d", $realtime, dut.u_sequencer.dwell_req);
  always @(dut.u_nco.dwell_ack)            $display("E %0.3f ack %0d", $realtime, dut.u_nco.dwell_ack);
  always @(dut.u_sequencer.dwell_ack_sync) $display("E %0.3f acks %0d", $realtime, dut.u_sequencer.dwell_ack_sync);
  always @(dut.lanes_on)                   $display("E %0.3f lon %0d", $realtime, dut.lanes_on);
  always @(dut.lanes_enable)               $display("E %0.3f len %0d", $realtime, dut.lanes_enable);
  always @(dut.cmd_valid)                  $display("E %0.3f cmdv %0d", $realtime, dut.cmd_valid);
  always @(dut.cmd_ack)                    $display("E %0.3f cmda %0d", $realtime, dut.cmd_ack);
  always @(dut.tgt_valid)                  $display("E %0.3f tgtv %0d", $realtime, dut.tgt_valid);
  always @(dut.tgt_ack)                    $display("E %0.3f tgta %0d", $realtime, dut.tgt_ack);
  always @(core_rst_n)                     $display("E %0.3f core %0d", $realtime, core_rst_n);
  always @(ddc_rst_n)                      $display("E %0.3f ddc %0d", $realtime, ddc_rst_n);
  always @(axil_rst_n)                     $display("E %0.3f axil %0d", $realtime, axil_rst_n);
  always @(s_axil_awvalid)                 $display("E %0.3f awv %0d", $realtime, s_axil_awvalid);
  always @(tone_taken)                     $display("E %0.3f tone %0d", $realtime, tones_seen);

  // Result FIFO words
  always @(posedge dut.clk_lanes) begin
    if (dut.u_result_fifo.write_enable) begin
      $display("E %0.3f wr 1", $realtime);
    end
  end

  always @(posedge dut.clk_table) begin
    if (dut.u_result_fifo.read_enable) begin
      $display("E %0.3f rd 1", $realtime);
    end
  end
