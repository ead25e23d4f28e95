.. ===========================================================================
.. F16_clock_path_slew.rst    runs F16 and F17, study S07: clock-path slew
.. ===========================================================================

==========================================
F16 and F17 Clock-Path Slew of the Trees
==========================================

The SDC limits the slew on every clock path to 0.220 ns, and the
requirements have the tree built to meet it at the slow corner. The full
build of commit d1db642 from a clean checkout reads 12 clock-tree pins over
that limit at ss in each mode, the worst clock_ddc_3_2/A at 0.3752 ns and
clock_ddc_3_3/A at 0.3738 ns, and 3 pins over at tt, the worst
clock_ddc_3_2/A at 0.234 ns. Run F16 rebuilds that layout to find the
cause, study S07 tries tree stages on its placement, and run F17 takes the
chosen tree stage to the route.

1. Run F16
==========

F16 is ``make signoff`` of commit d1db642 in a clean clone at 8 threads.
Its global route has no overflow after 14 extra iterations, the repair
after it ends at 0.000 ns of setup with 48 hold buffers, and the detailed
route ends with 0 violations. The run was stopped at the start of the ECO
stage, to give its cores to F17, so sign-off and the own checks did not
run on it. Run F15, the same flow at commit 364361e, had stopped in the
ECO stage's first route session, in the slack report after the database
and both SPEFs were written (ORD-2018, "Pin is not ITerm or BTerm or
modITerm"); that fault was not looked into.

F16's route database was extracted with the kit's rules for maximum RC and
the cut resistances of the ECO stage, as ``make handoff`` extracts the ss
SPEF, and every load pin of a clock net was timed at ss in the func mode.
The table gives the pins over the limit with the same pins' slew on the
tree stage's placement estimate and on the global route's estimate.

================================  ===============  ==========  ==========  ======
Pins                              Net driver       Placement   Global      Routed
                                                   ns          route ns    ns
================================  ===============  ==========  ==========  ======
clock_ddc_3_2/A, clock_ddc_3_3/A  clock_split_20   0.177       0.297       0.375
clock_core_west_2_pre/A and two   clock_core_      0.167       0.179       0.224
gate copy pads                    west_1
clock_core_east_1_pre/A and five  clock_core_east  0.207       0.218       0.222
gate copies
================================  ===============  ==========  ==========  ======

These are 11 pins, against 12 after the ECO stage in the full build. The
worst net is a split buffer below the ddc_clk tap of the ungated sinks in
the south-east (clock_ddc_3_tap). It stands at x = 1,442 um, y = 416 um,
east of xfer1, and drives two middle buffers 389 um away over the pins'
box, at 0.177 ns on the tree stage's estimate, under its target of
0.18 ns. The global route took the net east to x = 1,607 um and back along
the logic band, 586 um across, and the routed loads read 0.375 ns. The
core_clk east line's first piece runs 350 um from the notch corner and
carries five gate copies, at 0.207 ns on the estimate. The west line's
second piece routed 0.057 ns above its estimate.

2. Study S07
============

Each trial is the tree stage alone on F16's placement (its database copied
into a clean clone), at 8 threads. The balance figures are the tree
stage's own, on placement parasitics at ss. Trials T1 to T3 split every
net below the trunk to 0.15 ns, and C1 to C3 only nets of several loads.

=====  =========================================  ==========  ==========  ==========
Trial  Tree stage                                 core_clk    ddc_clk     Worst trunk
                                                  balance ns  balance ns  piece ns
=====  =========================================  ==========  ==========  ==========
F16    split to 0.18 ns, first repeater 350 um    3.733       2.811       0.207
T1     all nets to 0.15 ns, first 250 um          4.628       2.953       not read
T2     as T1, repeaters 480 um apart              stopped     stopped     --
T3     all nets to 0.15 ns                        4.405 (1)   not read    not read
C1     nets of several loads to 0.15 ns           3.733       2.916       0.207
C2     as C1, first repeater 250 um (F17)         3.662       2.916       0.197
C3     as C1, four copies a piece                 3.731       2.926       not read
=====  =========================================  ==========  ==========  ==========

(1) The latest leaf input, before the balance.

In T1 and T3 the route from the Gram copy at the notch corner to xfer3's
read registers is cut by a split buffer in each of its pieces, which sit
at 0.156 to 0.176 ns, and those leaves come 0.9 ns later. A route piece is
a straight line that the route stage follows, so C1 to C3 keep 0.18 ns for
nets of one load. T2 stopped in the leaf balance after the tree builder
with ``invalid command name "NULL"`` (cts.tcl, line 90), which was not
looked into. C2 lowers the worst trunk piece and core_clk's balance and is
taken on as run F17. C1 and C3 were stopped in the detailed route.

On the global route's estimate, F17's tree reads 0.215 ns at most where
F16's read 0.297 ns. The table counts the clock load pins over two levels
on that estimate (func, ss).

==========  ==========  ==========  =====================================
Run         Over 0.18   Over 0.20   Worst pin
==========  ==========  ==========  =====================================
F16         37          19          clock_ddc_3_2/A, 0.297 ns
F17         15          13          clock_leaf_1 pad, 0.215 ns
==========  ==========  ==========  =====================================

3. Run F17
==========

F17 is ``make signoff`` of the flow of commit 497027f from F16's placed
database (synthesis and placement are the same at that commit), at 8
threads. Its tree stage balances core_clk to 3.662 ns and ddc_clk to
2.916 ns, 0.105 ns later than F16's, because the split nets below the
ddc_clk taps add a level. Its latest trunk pieces read 0.197 ns
(clock_core_west_3, six gate copies) and 0.189 ns (clock_core_south_3) on
the estimate, and F16's west_1 piece routed 0.057 ns above its estimate,
so F17's may still pass 0.220 ns. The clkbuf_16 and clkinv_16 that drive
the trunk pieces are the largest clock cells, so the ECO stage cannot
repair them.

4. Not run
==========

F16's ECO stage, sign-off and own checks, and every stage of F17 after the
detailed route, did not run in this session. The slew misses stand as
known issues (release notes, section 4) until a routed layout of the new
tree stage is measured.
