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
     - Runs P01 to P03, A02 and A03: the fourth arrangement routes at the 45% outline once every memory top edge lies within 0.4 um above a global-route tile boundary, and run F03 leaves 76 overflowing edges after the trees. Run F04, with the outline computed for 45% routed utilization (45.6% measured) and thinned channel mouths, has none (study P06). Run F05 took F04's placement over and routes with no detailed router violation. The lanes region still has 18 of its 52 bins of 50 um above 65% in the placement of F03 and F04, maximum 73%, and thinning the router's hot spots raised it to 85% (record F05, open).
   * - R3
     - A core reset alone stops axil_clk in mid-transfer and restarts it at an arbitrary phase.
     - serious
     - The divider is cleared only while both core_rst_n and axil_rst_n are asserted. The first axil_clk edge after a power-on release is fixed in the specification.
     - Bench run bus (core reset in each cycle of a read and of a write), passing. Sign-off timing ran at ss, tt and ff on the routed layout of run F05, which meets hold in both modes and misses setup on 53 endpoints at ss, all SRAM half-cycle reads (open).
   * - R4
     - Different resets on the two sides of the result FIFO replay stale words or write garbage.
     - serious
     - Both sides of every crossing are cleared by either reset, the foreign one through a synchronizer. The instant count is cleared by the ddc reset alone.
     - Bench runs reset_ddc (ddc reset stepped across a result push) and reset_core, passing.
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
     - Target port 0 driven by core flops. Settings copied at the command. Commands and target writes taken only after two edges.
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
     - Input axil_phase (south edge, core_clk, 9.0 ns budget) carries the master's clock phase. While its last four samples alternate the divider takes the master's next state, and otherwise it toggles, so a realignment lengthens one phase of axil_clk and the clock never stops (specification, section 7.1).
     - To be run by the bench (open, signoff/pending axil_phase): a joint core and axil reset released while the master runs, at both phases of its clock; a power-on release at each phase; a phase error in mid-traffic (axil_phase held low, held high and pulsing at another rate). In each run every transfer completes exactly once and axil_clk follows the master within the cycles that the specification gives.
   * - C4
     - The asynchronous assertion of one reset can clear a strobe and its address at different edges.
     - serious
     - A foreign reset reaches a domain only through a synchronizer. Commands and target writes are taken only after two edges, with the data of the first.
     - Bench runs reset_axil and reset_ddc for the function, passing. The skew itself cannot be shown in zero-delay simulation.
