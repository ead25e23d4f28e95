.. ===========================================================================
.. G05_layer_adjustment.rst    global route layer adjustments for met1 to met4
.. ===========================================================================

==========================================
G05 Layer Adjustments at Global Route
==========================================

Run F04's detailed route left met1 shorts and spacing among small logic
cells as its last violations (record F04, section 4), where its global route
had used 44.6% of met1's capacity at adjustments of 0.25, 0.20, 0 and 0 on
met1 to met4. This study asks how far global route can be kept off the cell
layers before the memories' channels overflow.

1. Method
=========

Each trial read F04's tree database (4_cts.odb, before the global route
stage's repair and diodes), set the adjustments, dropped the clock nets'
non-default rules as the flow does, and ran global_route with the flow's
arguments (30 congestion iterations, allowing congestion) on 4 threads.
Two trials were stopped before their end: A (0.60, 0.45, 0.20, 0.15), since
C with milder met3 and met4 settings already overflowed, and G (0.60, 0.35,
0.10, 0.05) once E was chosen.

2. Results
==========

=======  ===============================  ========  =========  ===========  ==========
Trial    Adjustment met1, met2, met3, 4   Overflow  met1 use   met1 demand  Wire, um
=======  ===============================  ========  =========  ===========  ==========
F04      0.25  0.20  0     0              0         44.6%      115,197      3,338,627
B        0.45  0.35  0.10  0.10           503       57.7%      105,498      3,750,957
C        0.50  0.30  0.05  0.05           190       57.1%      98,337       3,678,238
D        0.45  0.20  0     0              0         50.4%      92,127       3,348,307
E        0.55  0.25  0     0              0         54.4%      80,565       3,414,168
F        0.65  0.30  0     0              200       63.2%      69,729       not read
=======  ===============================  ========  =========  ===========  ==========

The F04 row is the flow's own global route of that database. In B and C the
overflow lay on met3 and met4 (186 and 184 edges in B, 109 and 72 in C),
that is between the memories, where the vertical capacity is what limits
the route; F overflowed on every layer, most on met3 (100 edges).

3. Decision
===========

E is taken for run F05: met1 at 0.55 and met2 at 0.25, met3 and met4 at
full capacity. It cuts global route's met1 demand by 30% against F04 for
2.3% more wire and leaves no overflow on this database. Whether it shortens
the detailed route is for F05 to show; F05 also changes the placement
(record F05), so the two effects are not separated.
