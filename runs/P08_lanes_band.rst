.. ===========================================================================
.. P08_lanes_band.rst    study P08: placement density of the lanes band
.. ===========================================================================

==========================================
P08 Placement Density of the Lanes Band
==========================================

Run F12 placed 20 of the lanes region's 129 bins of 50 um above the 65%
local density that the plan allows, 78.8% at most (trial report on its
placement). Run F08, whose placement release 1.1 kept, had 14 of 123 at
76.6% at most. The global placer takes one target density for the whole
core. F12 asked for 0.60, the placer raised it to 0.65, the least that the
free area outside the soft blockages allows (GPL-0302), and its two
timing-driven passes raised it to 0.678 with the buffers that they added
(GPL-0110). The lanes fill the band under the lower west-leg row from the
west edge to about x = 1,250 um, so the band was placed at the core's
target, above 65%, with peaks to 78.8% near the channel mouths.

Each trial ran the floorplan and placement stages (ORFS do-floorplan and
do-place, 12 threads) on F12's synthesized database with the scripts of
commit a979287, and the trial report (flow/scripts/trial_report.tcl) on
the placed database.

1. Trials
=========

The table gives the trial report's figures. Bins count where the lanes,
the stream input, the NCO or the FIFO own most of the flops.

====================================  ==========  ==========  ==========  ==========
Placement on F12's synthesis          F12         pB          pC          pA, pD
====================================  ==========  ==========  ==========  ==========
Lanes band sites (CAL_LANES_SITES)    100%        90%         85%         100%, 90%
Global placement overflow target      0.10        0.10        0.10        0.05
Target density after the TD passes    0.678       0.709       0.720       --
Lanes bins over 65%                   20 of 129   4 of 128    7 of 130    --
Lanes bins, maximum                   78.8%       72.9%       75.6%       --
Other bins over 65%, maximum          53, 78.8%   88, 77.4%   97, 76.0%   --
core_clk setup at placement           +0.083 ns   +0.393 ns   +0.302 ns   --
====================================  ==========  ==========  ==========  ==========

The band's box runs from the west edge to the east end of the lower
west-leg row (x = 1,234 um) between the south row and the lower row
(y = 483 to 736 um). At 90% the four bins over 65% lie at the box's east
end and beside the mouth of the channel between xfer0 and xfer1 (x = 950
to 1,250 um, 65.5% to 72.9%). At 85% the displaced cells raised the
target further and three more bins at x = 1,200 to 1,300 um passed 65%. A
lower overflow target (pA alone, pD with the 90% box) made the placer
diverge (GPL-0305 after iteration 2,690 of pA, overflow stalled at 0.057).

2. Outcome
==========

Commit a979287 set CAL_LANES_SITES to 90, and run F14 placed with it.
The cells that the box keeps out of the band go to the notch corner and
the east leg, where 88 bins pass 65% against 53. F14's global route kept
28 overflowing edges, which the detailed router cleared, and its core_clk
tree came out later than F12's (record F14), so the setting is 100 again
by default.
