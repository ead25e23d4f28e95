.. ===========================================================================
.. design_review.rst    review findings and their coverage
.. ===========================================================================

=====================================
Calibration Engine Design Review
=====================================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in
it. Each finding below was shown with a failing case. The table gives the
fix and the test or run that covers it. The Runs section of the Calibration
Engine Verification document describes each bench run named here.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A table column flush with the west core edge leaves its clock and address pins unreachable and blocks the ddc_clk trunk.
     - serious
     - No macro face on the core boundary. Channels of 50 to 60 um on data faces and 25 um or more on side faces. The ddc trunk has its own channel.
     - check_floorplan.py in CI (channel and edge rules, seen to fail on a bad input), passing on run P03. Global route of P03 does not converge yet (open).
   * - R2
     - At 45% utilization the west leg leaves too little room between macro columns, so the lanes would sit at about 70% local density.
     - serious
     - Outline computed from the first synthesis at 45%. The macro arrangement is the main floorplan task, with the lanes region at 65% or less.
     - Runs P01 to P03, A02 and A03: the fourth arrangement routes at the 45% outline once every memory top edge lies within 0.4 um above a global-route tile boundary, and run F03 leaves 76 overflowing edges after the trees. Run F04, with the outline computed for 45% routed utilization (45.6% measured) and thinned channel mouths, has none (study P06). Run F05 took F04's placement over and routes with no detailed router violation. The delivered layout (F12) has 20 of the lanes region's 129 bins of 50 um above 65% at placement, maximum 78.8%; a soft blockage over the lanes band gave 4 of 128 and 72.9% in run F14, whose clock tree was not kept (study P08, record F14, open).
   * - R3
     - A core reset alone stops axil_clk in mid-transfer and restarts it at an arbitrary phase.
     - serious
     - The divider is cleared only while both core_rst_n and axil_rst_n are asserted. The first axil_clk edge after a power-on release is fixed in the specification.
     - Bench run bus (core reset in each cycle of a read and of a write), passing. Sign-off timing ran at ss, tt and ff on the routed layout of run F05, which meets hold in both modes and misses setup on 53 endpoints at ss, all SRAM half-cycle reads (open).
   * - R4
     - Different resets on the two sides of the result FIFO replay stale words or write garbage.
     - serious
     - Both sides of every crossing are cleared by either reset, the foreign one through a synchronizer. The instant count is cleared by the ddc reset alone.
     - Bench runs reset_steps (core, ddc and joint resets stepped across every cycle of the result push and of the dwell handshake) and reset_core, passing.
   * - R5
     - A core reset in mid-dwell freezes lane busy flags, so s_axis_tready stays low.
     - serious
     - s_axis_tready is high whenever the ddc-side dwell flag is low, and that flag is cleared by either reset.
     - Bench run reset_core (tready high within a few cycles, next sweep matches the model), passing.
   * - R6
     - Per-lane or per-dwell NCOs give groups measured in later dwells a phase offset.
     - serious
     - One NCO in ddc_clk outside the lanes gate, phase-coherent with the instant count.
     - LANES = 2, 3 and 4 builds against the model (run_lanes.sh) and bench run delay, passing.
   * - R7
     - Gates on a trunk confined to the east side give far sinks 3.3 to 3.9 ns of insertion.
     - serious
     - West branch of the core trunk. Each gate near the centroid of its sinks.
     - Run F01 (first trunk script, west branch built): core_clk insertion up to 5.82 ns. Run C02 (planned trees, split gates, trunk buffers 600 um apart, on the F02 placement): core_clk 3.67 to 4.53 ns, and the SRAM clock pins at the far ends of the L set the latest leaf. Run F03 routed: core_clk 4.02 to 7.38 ns, with the root buffer's net routed through the street mouth. Run F04 (root buffer driving the stem alone, trunk buffers 800 um apart): core_clk 3.64 to 4.37 ns with placement parasitics and 3.60 to 4.58 ns routed, skew 0.573 ns. Run F05 (same trees, met1 and met2 derated at global route): 3.64 to 4.75 ns routed, skew 0.689 ns; a leaf span limit and more gate copies did not lower insertion (study C03, open).
   * - R8
     - A decoded lanes enable glitches into its synchronizer.
     - moderate
     - The lanes enable is one flop of the sequencer.
     - Sign-off crossings check on run F03, passing (9 of 9 items).
   * - R9
     - axil_rst_n alone moves register outputs that core logic samples.
     - moderate
     - Target port 0 driven by core flops. Settings copied one edge after a command is first sampled. Commands taken after three samples and target writes after two (case C4).
     - Bench run reset_axil, passing.
   * - R10
     - The tone word and group select cross as plain buses.
     - moderate
     - Both travel as held data of the dwell request.
     - Sign-off crossings check on run F03, passing. Bench run delay (zero and random settle, back-to-back tones), passing.
   * - R11
     - A 32-word FIFO costs far more than planned.
     - moderate
     - 16-word FIFO.
     - Run S01 cell count: the FIFO is 1,904 cells, and the whole design is 61% above the plan (open).
   * - R12
     - One lanes gate cannot reach 2,000 or more flops in time.
     - serious
     - Gates take their clock at 1.2 to 1.3 ns, planned subtrees, split gates if needed.
     - Run C02: the lanes gate's three copies take their clock at 1.28 to 1.48 ns, and ddc_clk reaches its sinks at 3.01 to 3.57 ns with 0.233 ns of skew, against 3.0 ns. Run F03 routed: lanes gates 1.30 to 1.46 ns, ddc_clk 2.95 to 3.92 ns with 0.626 ns of skew. Run F04 with placement parasitics: every gate copy 1.26 to 1.54 ns, early to late, ddc_clk 3.06 to 3.64 ns with 0.244 ns of skew; routed: gates 1.24 to 1.62 ns, ddc_clk 3.08 to 3.73 ns with 0.310 ns. Run F05 routed: gates 1.26 to 1.71 ns (lanes copies 1.34 to 1.60 ns), ddc_clk 3.09 to 3.72 ns with 0.285 ns (open).

2. Second review
================

A second reading of the plan gave the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - An NCO cleared at each tone gives every tone its own phase error, so the fit combines inconsistent tones.
     - serious
     - The NCO phase is the tone word times the instant index and is never cleared. The synthesizer follows the same convention (integration notes).
     - Bench run delay (flat channels and a one-instant delay target give c[1] = 1 at zero and random settle times), passing.
   * - C2
     - Regression rows with exp(+j w n) contradict the accumulators and fit the wrong taps.
     - serious
     - Rows H(k) exp(-j w_k n), both accumulator sets with exp(+j w_k d), R[m][n] = r[m - n].
     - Model test (a one-instant delay gives c[1] = 1) and bench run delay, passing.
   * - C3
     - A release of both resets while the bus master keeps running, or a power-on release near a core_clk edge, can restart axil_clk in antiphase to the master, so writes are captured 12 ns after launch.
     - serious
     - Input axil_phase (south edge, core_clk, 7.0 ns budget) carries the master's clock phase. While its last four samples alternate the divider takes the master's next state, and otherwise it toggles, so a realignment lengthens one phase of axil_clk and the clock never stops. The register bus stays in reset until the divider is locked (case P1, specification, section 7.1).
     - Bench runs phase_reset and phase_error, passing, with the joint resets at random points of reset_length and reset_steps and the power-on reset of every run (seven released with the bus clock high, five low). Every transfer outside the windows of the Calibration Engine Interface (section 1.6.2) completes exactly once, and the register bus takes its first request within the edges of the specification (section 7.1), with its outputs changing only at the master's rising edges. The alignment edges and the axil_clk phases are not visible at the ports (Calibration Engine Verification, section 7).
   * - C4
     - The asynchronous assertion of one reset can clear a strobe and its address at different edges, and a register that one reset clears at any instant can reach several flops of a domain that the reset leaves running, so they take different parts of one command.
     - serious
     - A foreign reset reaches a domain only through a synchronizer. The core reads cmd_valid, cmd_fit and tgt_valid through one sample flop each, and the register file reads cmd_ack and tgt_ack the same way, so no other flop of the receiving clock sees them clear. Settings are copied one edge after a command is first sampled, and a command is taken after three samples, a target write after two (specification, section 7.3).
     - Own check check_handover.py on the netlist of every layout stage it is given: each such register reaches the other clock through its sample flop only. It passes on the synthesized, placed and final netlists of run F12 and fails on the synthesized netlist of the RTL before the sample flops, where cmd_valid reaches 67 core_clk flops, tgt_valid 48, and cmd_ack and tgt_ack three register file flops each (127 misses, record F12). Bench runs reset_axil and reset_ddc for the function, passing. A reset inside a setup window cannot be shown in zero-delay simulation.

3. Review of the bus clock phase
================================

The axil_phase input and the alignment of the divider were reviewed after
their first version, with a failing case for each finding. The table gives
the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - After a joint reset released before the master's clock starts, or after a phase change of that clock in mid-traffic, the divider holds one phase while the register bus runs. The master then sees one engine cycle at two of its edges, and a ready or valid gives it a handshake that the engine never counted (a read lost with the bus hung, or three R beats for one read).
     - serious
     - The register bus stays in reset until the divider has taken the master's next state at 16 edges in a row (19 alternating samples), and it is reset again at the first edge at which it does not, so every realignment falls in reset. A transfer in progress across a phase change of the master's clock can be lost or repeated, so the master has none in progress from its last rising edge before the change to its second after it (Calibration Engine Interface, section 1.6.2).
     - Bench runs phase_reset (reset released 0 to 6 edges before the master's clock starts, stopped low and high, with a read at its first rising edge) and phase_error (slips and stops of 5 and 40 edges in back-to-back reads and writes, and one read raised at each of eight rising edges around a slip), passing. The reads outside the idle span complete once, the three inside it are given up, and no register bus output changes off the master's rising edges while the lock is set. Reset simulation with axil_phase from a running master clock passes on the RTL.
   * - P2
     - Pulses at another rate on axil_phase (0, 1, 0, 1, 0 repeated) drive the divider into antiphase three times while the master's clock keeps its phase, against the claim that such a master stays in phase.
     - moderate
     - The claim is withdrawn. The register bus is in reset from the first cycle of a phase error until axil_phase has alternated for 19 samples, so the divider's phase during the error reaches no transfer. Only an error that alternates in antiphase for 19 samples or more can release the bus out of step (Calibration Engine Interface, section 1.6.2). The specification's latency table gives the edges of alignment, lock and first accepted request (section 7.1).
     - Bench run phase_error, passing: axil_phase held low and high, at a half, a third and a quarter of the rate, 0, 1, 0, 1, 0 repeated, random and in antiphase for 4 to 40 cycles, each in mid-traffic. No handshake is seen twice, and the first request after each error is accepted 26 to 28 edges after the first alternating sample. Runs of 30 and 40 cycles in antiphase release the register bus on the master's falling edges, as the interface states.
   * - P3
     - The asynchronous clear of the divider truncates a high phase of axil_clk when the second reset is asserted, and a release inside the divider's recovery window can give a runt.
     - minor
     - The divider is cleared at core_clk edges from two-flop synchronizers of core_rst_n and axil_rst_n of its own, so the clear starts and ends at an edge, and the release no longer needs to be synchronous to core_clk (specification, section 7.1).
     - Bench run phase_reset, passing: a joint reset asserted and released at 12 offsets within a core_clk period in each half of the bus clock, and with one pin released after the other, with the first request accepted 24 to 26 edges after the earlier release. The own phase check (tests/axil_phase/run_axil_phase.py, make axil-phase) reads every axil_clk edge inside the design in six bench runs, 51 joint resets among them: no phase under 12 ns, every edge on a rising edge of core_clk, and it fails on a divider patched to invert at the falling edge. Crossings check on the next layout, which lists the two synchronizers (open).
   * - P4
     - test_mode switches a plain mux, so a change in mid-phase gives slivers on axil_clk.
     - minor
     - test_mode changes only during a joint reset, from the fourth rising edge of core_clk after both resets are asserted, while core_clk is low, when both inputs of the mux are low (Calibration Engine Interface, section 1.5).
     - Bench run phase_reset, passing: test_mode and scan_en set and cleared by the rule in a joint reset, after which the register bus locks and reads its reset values. The own phase check reads axil_clk inside the design through the 4 test_mode changes of that run: no phase under 6 ns, and axil_clk equal to core_clk while test_mode is set. It runs at zero delay, so a sliver of the mux cell itself is not seen.
   * - P5
     - The hold side of the axil_phase budget is not derived. The sample flop is an ordinary leaf (about 3 ns of clock insertion at ss, 1.4 to 2 ns at ff) while the chip's divider launches axil_phase near its clock root, so a minimum input delay of 0 ns likely fails hold.
     - moderate
     - Both limits are derived (Calibration Engine Interface, section 1.6.3). The minimum stays 0 ns, for which repair puts at least 0.83 ns of delay on the pin at ff. That delay takes about 2.8 ns at ss, so the maximum falls from 9.0 to 7.0 ns in the SDC and the sign-off port budget. The chip delays the pin by about its master's clock insertion at ff (integration notes, port budgets).
     - Sign-off timing of the next routed layout, hold at ff and setup at ss on axil_phase (open). Zero-delay simulation cannot show the budget, so no bench run covers it. The chip's part is for the chip's timing.
   * - P6
     - The bench does not drive axil_phase.
     - not rated
     - The bench drives axil_phase as the next state of its bus clock and runs the cases of C3 and P1 to P4.
     - Every bench run drives axil_phase, and all twelve runs pass.
   * - P7
     - The scan exclusion of the sample flops and the divider costs coverage and is not stated.
     - minor
     - Only the divider flop stays outside the chains. The samples, the lock flag with its counter and the joint reset synchronizers are scanned, and the lock flag observes the sample logic. The specification states what the scan test misses, one flop and about three cells (section 7.4).
     - Floorplan and scan check and scan shift simulation on the next layout (open).
   * - P8
     - The specification's resets table says core_rst_n clears every core_clk register but the divider's, yet the sample flops have no reset either, and row C3 of this document cites a file path.
     - minor
     - The table names the divider's registers (specification, section 7.3), and row C3 cites documents by title and section only.
     - Reading of both documents.
