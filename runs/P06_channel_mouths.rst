.. ===========================================================================
.. P06_channel_mouths.rst    outline growth and sparse channel mouths
.. ===========================================================================

==========================================
P06 Outline Growth and Channel Mouths
==========================================

Run F03 left two faults for placement. Its routed layout came out at 47.9%
utilization against 45%, because the outline was computed for an area
growth of 1.20 from synthesis to routing where 1.29 was measured. Its
detailed router's violations gathered where the side channels and the
street open into the logic band, at the notch corner and in the south edge
channel under the solver store (record F03, section 5). The global placer
also logged that the fixed target of 0.60 could not be held.

.. code-block:: text

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   Automatically adjusting to uniform density 0.6800.
   [INFO GPL-0110] Timing-driven: new target density: 0.7092343

The soft blockages over the west leg's rows keep about 240,000 um2 of the
free area (22%) away from global placement, so the placed part of the L was
filled to 68 to 71%.

1. Study
========

Three placements were made from F03's synthesized netlist, each through
detailed placement on 4 threads, with the area growth raised to 1.28 (the
F03 figure less the hold buffers that the corrected flow SDC no longer
asks for). The second and third also give global placement only 65% of the
sites in boxes over each channel mouth (60 um either side of the row edge,
60 um beyond the channel's sides) and in 20 um strips along the memory
faces that face the band. The third gives it 40% of the sites in the west
leg's rows as well, in place of none. Soft blockages with a density limit
do that (dbBlockage setMaxDensity); the detailed placer ignores soft ones.

Density is each 50 um bin's cell area over its free area in the placed
database, counted over bins above 20%. Global route ran on the placed
database with the flow's layer adjustments and 30 iterations, without the
clock trees.

=======================  ========  ========  ========  ========  ========  ==========  ===========
Placement                Target    Bins      Bins      Maximum   Mean      Overflow    Wirelength
                         density   > 65%     > 70%                                     um
=======================  ========  ========  ========  ========  ========  ==========  ===========
F03 (growth 1.20)        0.709     116       15        0.75      0.610     not run     --
Growth 1.28              0.668     41        1         0.72      0.570     0           3,224,390
With mouths and faces    0.720     108       25        0.79      0.584     0           3,135,166
And west rows at 40%     0.656     13        0         0.68      0.494     25,019      4,013,833
=======================  ========  ========  ========  ========  ========  ==========  ===========

The larger outline alone takes the placed target from 0.71 to 0.67 and
global route to no overflow. Mouths and face strips together thin the
mouths to 38 to 49% but push the middle of the band to 66 to 79%, beyond
anything that F03 placed. Opening the west leg's rows spreads the band
best, and the cells that move there join the band across the memory rows:
the wirelength grows by a quarter and global route overflows on 25,019
edges, as in record G01.

2. Outcome
==========

The flow takes the area growth of 1.28 and keeps the west leg's rows
closed. It thins the channel mouths, with the margin raised to 80 um so
that the notch corner box reaches the cells that F03's router failed on
east of the corner, and the south edge channel under the solver store, but
not the face strips, which cost the most area. Run F04 is the first with
these settings, and its placement figures are in its own record.
