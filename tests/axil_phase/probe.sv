// ============================================================================
// probe.sv    Bus clock edges for the axil_phase check
// ============================================================================

  // Inserted into a copy of cal_engine_tb, which it reaches through to the
  // divider. The sign-off testbench never includes it.

  // Levels at 1 ns, before the first core_clk edge
  initial begin
    #1;
    $display("S %0.3f %0d %0d %0d %0d %0d %0d %0d", $realtime, core_clk, dut.axil_clk,
             dut.u_clock_div.divider, test_mode, core_rst_n, axil_rst_n, dut.phase_locked);
  end

  // Edges and changes. axil_phase is driven at the falling edge of core_clk,
  // so only its value at a rising edge is a sample.
  always @(core_clk)                 $display("C %0.3f %0d %0d", $realtime, core_clk, axil_phase);
  always @(dut.axil_clk)             $display("A %0.3f %0d", $realtime, dut.axil_clk);
  always @(dut.u_clock_div.divider)  $display("D %0.3f %0d", $realtime, dut.u_clock_div.divider);
  always @(test_mode)                $display("T %0.3f %0d", $realtime, test_mode);
  always @(core_rst_n)               $display("R %0.3f core %0d", $realtime, core_rst_n);
  always @(axil_rst_n)               $display("R %0.3f axil %0d", $realtime, axil_rst_n);
  always @(dut.phase_locked)         $display("L %0.3f %0d", $realtime, dut.phase_locked);
