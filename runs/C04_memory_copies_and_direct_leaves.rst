.. ===========================================================================
.. C04_memory_copies_and_direct_leaves.rst    memory gate copies, direct leaves
.. ===========================================================================

==============================================
C04 Memory Gate Copies and Direct Leaves
==============================================

Run F05's trees were padded to 4.20 ns at the tree stage (placement
parasitics, ss) and reached 3.64 to 4.75 ns once routed, against 3.5 ns.
This study traced the latest paths stage by stage on F05's tree database,
changed the trunk and the planned levels at each cause found, and judged
each change as a tree stage of F05's placement on 4 threads in a scratch
folder (trials c04a to c04f). The last setting is the one of run F06.

1. Causes
=========

The trace of the table gate's path to u_xfer0's clk0 pin on F05's trees
gives the arrival at each stage input (ns, ss, before the leaves are
balanced).

=====================================  ============  =======
Stage input                            Place, um     Arrival
=====================================  ============  =======
clock_core_root/A                      1447, 16      0.048
clock_core_west/A (beside the root)    1437, 16      0.465
clock_core_west_1/A                    1427, 607     0.964
u_gate_table.u_cell/CLK                752, 675      1.534
clock_table_0_driver/A                 763, 672      1.967
clock_table_0_sram_4/A                 770, 669      2.514
clock_table_0_sram_4_route_1/A         521, 60       3.136
clock_leaf_4 pad                       35, 106       3.603
=====================================  ============  =======

Three causes stand out. The west branch spends a whole stage (0.42 ns)
behind the root buffer before it covers any distance. Every SRAM clock pin
of a gate hangs on a route from that gate's one copy, 1,285 um away for
the west-edge pins, behind two buffers beside the gate (0.43 and 0.55 ns).
Below the leaves, the tree builder always inserts two buffer stages, even
on a net of four sinks:

::

    clock_solver_0_3_1_leaf   clkbuf_8   A 3.390 X 3.715 fanout 1
      clkbuf_0_net_...        clkbuf_16  A 3.716 X 3.958 fanout 2
        clkbuf_1_1__f_net_... clkbuf_16  A 3.959 X 4.185 fanout 2

so the builder's part below a leaf was 0.8 to 1.2 ns whatever the leaf
held.

2. Changes
==========

* The west branch and a new south-west branch start at their own buffers
  on the core_clk port beside the root buffer. The south-west branch runs
  along the south edge channel and up the west edge channel to the top of
  the band, past the transfer tables' west faces. A leg branch leaves the
  band branch up the channel between the west leg's two columns.
* A memory clock pin farther than 400 um from its gate copy's spot gets a
  copy of the gate of its own, on the trunk point nearest to it among those
  whose driver the clock reaches by the gate's target time (1.46 ns).
* The ungated taps are built before the gates, and the gates leave the
  root nets first, because the root nets' load of every sink in the die
  put 6.8 ns on the trunk times that the copies are placed by.
* Leaf groups are halved until none holds more than 20 flops or spans
  more than 150 um (half perimeter), middle buffers take the groups by
  their centroids, and a leaf of at most 20 flops drives them itself, so
  the tree builder gets no net.
* Gate copies and taps are padded before the leaves.

3. Trials
=========

The table gives each trial's change and the tree stage's figures: the
latest SRAM leaf input before balancing, the part below the leaves, and
the time to which every leaf was balanced (core_clk and ddc_clk).

=====  ========================================  =========  ============  ============  ===========
Trial  Change                                    SRAM leaf  Below leaf    core_clk, ns  ddc_clk, ns
=====  ========================================  =========  ============  ============  ===========
F05    none                                      3.62       0.8 to 1.2    4.202         3.513
c04a   branches, memory copies                   2.95       0.8 to 1.2    3.972         3.513
c04b   c04a, 400 um leaf span, gates padded      2.83       0.9 to 1.0    4.177         3.518
       first
c04c   c04b, leaves of 24 in 150 um, copies of   2.91       0.78 to 0.83  4.204         3.483
       600 flops
c04d   c04c, leaves of 20 drive their flops,     not read   0.80          not read      not read
       139 larger ones still to the builder
c04e   c04d, every leaf halved to 20 flops,      not read   0.36 to 0.44  not read      not read
       copies of 300 flops
c04f   c04e, copies halved to a 500 um reach     not read   0.36 to 0.44  stopped       stopped
=====  ========================================  =========  ============  ============  ===========

In c04a the latest SRAM leaf fell from 3.62 to 2.95 ns, but the tree still
balanced to 3.97 ns, because the builder's two stages below every flop
leaf came on top of leaf inputs at 2.4 to 3.0 ns. c04b and c04c did not
change that part. With the builder out (c04e) the part below a leaf fell to
0.36 to 0.44 ns. The latest leaves of c04d and c04e are then the solver
gate's first copy's (inputs at 3.26 to 3.30 ns), whose sinks lie up to
1,103 um from it. Halving copies to a 500 um reach (c04f) split the gates
into 39 copies; their load on the trunk slowed the root buffer from 0.65 to
0.77 ns and the east branch from 1.55 to 1.86 ns, and the east leg's solver
copies arrived at 1.88 ns, outside the window, so c04f was stopped before
balancing. c04d and c04e were stopped to free the cores for run F06, whose
tree stage ran c04e's setting; their balanced times were not read.

4. Outcome and what is open
===========================

Run F06 takes c04e's setting (copies of 300 flops at a reach of 1,200 um,
leaves of 20 flops in 150 um that drive their flops themselves). Its tree
figures are in record F06. Still open: the solver's first copy and its far
sinks set the latest leaf, and the trunk stages slow with every copy that
hangs on them; each copy would need a tap buffer of its own to keep the
trunk's load fixed, which was not tried.
