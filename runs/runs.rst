.. ===========================================================================
.. runs.rst    table of runs
.. ===========================================================================

==================
Calibration Runs
==================

1. Runs table
=============

The table lists every run that decided something, in order. Timing is at
ss_100C_1v60 with 5% OCV, the locked uncertainty and the 10% SRAM derate,
with ideal clocks and placement parasitics, except for F01, F03 and F04, whose
figures are sign-off's on the routed layout with extracted parasitics and
the built trees, and F02, whose figures are the flow's own after repair at global
route with the flow SDC (its hold figure is scan_en at SCE pins, which the
timed modes hold by case analysis). Every timing figure rests on the SRAMs' typical-only Liberty and is
an estimate. Area is the standard-cell area with taps. A dash means that the run did not reach that figure.
A DRC count with an iteration in parentheses is the detailed router's own
count after that iteration of a route that was stopped. F03's hold figure
is the output hold of scan_out in shift at ss; hold between registers is
met at ss and ff and misses by 0.066 ns at tt on one endpoint. F04's figures are
sign-off's on its routed layout, its hold figure is s_axil_awaddr into the
register file in shift at ss, and its cell count leaves out 6,171 antenna
diodes, whose area is in the area column. F05's figures are sign-off's on
its routed layout, its hold figure is the worst of both modes at ff, its
overflow is the first global route's (one gcell by one track was left
after repair), and its cell count leaves out 7,626 antenna diodes. F06's
figures are sign-off's on its routed layout in the same way, and its cell
count leaves out 4,989 antenna diodes. F07's figures are sign-off's on its
routed layout, its overflow is the first global route's, which the
detailed router cleared, and its cell count leaves out 4,748 antenna
diodes. E03a's figures are sign-off's on the layout of the ECO stage (diode
prune off) on F07's route database; the stage's global route of its 63
changed nets reports no overflow figure, and its cell count leaves out
4,747 antenna diodes. F08's figures are sign-off's on the layout of its
ECO stage, its hold figure is the worst of both modes at ff, its overflow
is the first global route's, which the detailed router cleared, and its
cell count leaves out 3,036 antenna diodes. E08's figures are sign-off's on
the layout of the ECO stage's three passes on F08's route database, its
hold figure is the worst of both modes at ff, and its cell count leaves
out 3,037 antenna diodes. S02 stopped at global route: its figures are the
global route stage's own after its repair, with both corners loaded, and
its cell count leaves out 2,451 antenna diodes. F09's figures are the ECO
stage's own on its last extraction (setup at ss with both corners, hold
at ff with the fast corner alone), since its sign-off had not ended when
its record was written (sign-off then read the same setup figure); its
cell count leaves out 2,549 antenna diodes. E09's figures are sign-off's on
the layout of the ECO stage of commit 882e414 on F09's route database, its
hold figure is the worst of both modes at ff, and its cell count leaves
out 2,551 antenna diodes. F10 is ``make signoff`` of commit 882e414 in a
clean clone; its layout is E09's (record F10), whose figures it shows. F11's figures are those
that its sign-off run with ``--record`` wrote, whose verdict was not read,
and its overflow is the first global route's; its cell count and area were
not read (record F11). F12's figures are sign-off's on the layout of its
second ECO stage, its hold figure is the worst of both modes at ff, its
overflow is the global route's after 13 extra iterations (the log gives no
count before them), and its cell count leaves out 2,485 antenna diodes.
F13 is ``make signoff`` of commit d8f8c70 in a clean clone; its final
database is F12's bit for bit (record F13), whose figures it shows. F14's
figures are sign-off's on the layout of its ECO stage (its verdict failed
only on the record of F12's figures), its hold figure is the worst of
both modes at ff, its overflow is the first global route's after 30 extra
iterations, which the detailed router cleared, and its cell count was
not read. F15 (commit 364361e) and F16 (commit d1db642) are ``make
signoff`` in clean clones; (1) is the setup figure of the repair after
global route, and neither reached sign-off (record F16). F18 is ``make
signoff`` of commit c4fa804 in a clean clone; its setup figure is that of
the repair after global route, its DRC count the detailed route's, and it
stopped in the ECO stage's hold route session (record F18). F19 is ``make
signoff`` of commit a95a82a in a clean clone, moved to e2bd5b8 for its
ECO stage; its setup figure is that of the repair after global route, and
its first detailed route was stopped by a kill after its 10th iteration,
and the second, from the global route, in its 2nd (record F19). F20 is
``make finish`` of commit fd8dcf9 in a clean clone; (2) marks the ECO
stage's own figures (setup at ss after the main pass, hold at ff in the
hold pass), and it was stopped in the final stage (record F19, section 4).

=====  ==========================  ===========  ==========  ==========  ========  ==========  =====  ===========  ========================
Run    Stage reached               WNS ns       TNS ns      Hold ns     Overflow  DRC count   Cells  Area um2     Record
=====  ==========================  ===========  ==========  ==========  ========  ==========  =====  ===========  ========================
S01    synthesis, LANES = 2        --           --          --          --        --          57973  379,760      S01_first_synthesis.rst
P01    global route of placement   not read     not read    not read    51,765    --          --     --           P01_routability.rst
P02    detailed placement          -3.680       -92.73      +0.373      stopped   --          73546  467,382      P02_fixed_density.rst
P03    detailed placement          -0.211       -0.30       +0.423      43,867    --          72777  468,462      P03_timing_fixes.rst
P04    detailed placement          -0.072       -0.07       +0.475      not run   --          72510  466,670      P04_committed_rtl.rst
F01    final, detailed route cut   -2.099       -154.4      -1.236      77        7,715       59388  499,423      F01_first_full_pass.rst
F02    route stopped, 45% outline  -0.086       -0.1        -0.414      98        45,147 (2)  61055  512,620      F02_second_full_pass.rst
F03    final, detailed route cut   -2.240       -27.07      -0.681      76        15,914      61044  512,492      F03_third_full_pass.rst
F04    final, detailed route cut   -0.668       -7.89       -0.018      0         1,224       60287  517,651      F04_fourth_full_pass.rst
F05    final, full route           -0.637       -11.68      +0.042      78        0           60469  524,384      F05_fifth_full_pass.rst
F06    final, full route           -0.411       -0.91       +0.017      0         0           60990  516,057      F06_sixth_full_pass.rst
F07    final, full route           -0.367       -0.59       +0.072      32        0           61067  528,227      F07_seventh_full_pass.rst
E03a   final, ECO on F07's route   -0.432       -1.10       +0.072      --        0           61069  528,374      E03_eco_on_f07.rst
F08    final, full route and ECO   -0.214       -0.32       -0.031      21        0           61520  528,180      F08_eighth_full_pass.rst
S02    global route, F08 placed    +0.004       0.00        --          29        --          61743  --           S02_balance_pads.rst
E08    final, ECO passes on F08    +0.035       0.00        +0.044      --        0           61518  528,154      E08_eco_passes_on_f08.rst
F09    final, full route and ECO   -0.161       -0.38       +0.062      29        0           61751  522,491      F09_ninth_full_pass.rst
E09    final, ECO passes on F09    +0.094       0.00        +0.035      --        0           61754  522,859      E09_eco_relief_on_f09.rst
F10    final, make signoff         +0.094       0.00        +0.035      29        0           61754  522,859      F10_make_signoff.rst
F11    final, full route and ECO   +0.125       0.00        +0.033      12        0           --     --           F11_eleventh_full_pass.rst
F12    final, full route and ECO   +0.172       0.00        +0.036      0         0           61299  518,983      F12_handover_rtl.rst
F13    final, make signoff         +0.172       0.00        +0.036      0         0           61299  518,983      F13_make_signoff.rst
F14    final, make signoff         +0.100       0.00        +0.032      28        0           --     521,388      F14_lanes_band_and_copies.rst
F15    ECO stage, stopped          0.000 (1)    0.00        --          0         0           --     --           F16_clock_path_slew.rst
F16    detailed route, stopped     0.000 (1)    0.00        --          0         0           --     --           F16_clock_path_slew.rst
F18    ECO stage, stopped in the   +0.005 (1)   0.00        --          0         0           --     --           F18_head_tree_routed.rst
       hold route (ORD-2018)
F19    detailed route, stopped     +0.006 (1)   0.00        --          0         203 (10)    --     --           F19_later_settings_spacing_500.rst
F20    ECO stage, then stopped     +0.177 (2)   0.00        +0.045 (2)  0         0           --     --           F19_later_settings_spacing_500.rst
       for time in the final stage
=====  ==========================  ===========  ==========  ==========  ========  ==========  =====  ===========  ========================

The function runs and the studies are recorded beside them.

=====  =====================================  ======================================  ==========================
Run    Check                                  Outcome                                 Record
=====  =====================================  ======================================  ==========================
B01    bench from random start states         180 of 300 runs passed, then 300        B01_random_start.rst
M01    mutants                                all 83.3% (bar 85%), then control 65%   M01_mutants.rst
                                              (bar 70%), then both pass
G01    global route of P03 under five         no setting converges; the corridors     G01_global_route_study.rst
       settings                               of the west leg hold about 275 of the
                                              400 tracks needed
A02    global route of three more memory      none routes at 45%; the fourth comes    A02_arrangements.rst
       arrangements and two larger outlines   within 151 edges, the 34% outline
                                              within 87
C01    planned trees on the F01 placement     core_clk 3.65 to 4.85 ns, skew 0.78;    C01_planned_trees.rst
                                              ddc_clk 3.21 to 3.81 ns; gates up to
                                              63 ps outside their window
A03    memory top edges against the global    with every top edge 0.4 um above a      A03_macro_top_edges.rst
       router's 6.9 um tiles                  tile boundary the fourth arrangement
                                              routes at 45% with no overflow (151
                                              before)
C02    trunk buffer spacing on the F02        at 600 um every gate copy lies in 1.2   C02_trunk_spacing.rst
       placement                              to 1.6 ns; insertion 3.67 to 4.53 ns
P05    one site of cell padding in global     the lanes region denser: 51 of 111      F03_third_full_pass.rst
       and detailed placement                 bins over 65%, maximum 81.8%
P06    outline growth 1.28, channel mouths    growth alone: no global route           P06_channel_mouths.rst
       and west rows opened, three            overflow, 41 bins over 65%; west rows
       placements of F03's netlist            opened: 25,019 overflowing edges
G05    global route layer adjustments on      met1 0.55, met2 0.25: no overflow,      G05_layer_adjustment.rst
       F04's tree database, six settings      met1 demand -30%, wire +2.3%; any
                                              met3 or met4 derating overflows
C03    leaf span limit, smaller gate copies   none lowers insertion or skew; the      C03_leaf_span_and_copies.rst
       and copies by span, five tree stages   latest leaves stay the table gate's
                                              SRAM pins on the west edge
P07    memory read registers moved beside     setup after the trees -0.460 to         P07_read_registers.rst
       their dout pins, all seven memories    +0.079 ns (all) and 0.000 ns (upper
       and the upper west-leg row             row), but global route overflow 773
                                              and 627 edges against 78
C04    trunk branches, memory gate copies     SRAM leaves 3.62 to 2.95 ns; leaves     C04_memory_copies_and_direct_leaves.rst
       and leaves that drive their flops,     driving their flops take 0.36 to 0.44
       six tree stages of F05's placement     ns below the leaf (builder 0.8 to 1.2)
G06    memory input buffers, repair margins   diodes 6,706 to 2,629 with a 600 um     G06_memory_input_buffers.rst
       and a wire limit at global route       wire limit, whose 503 buffers cost as
                                              much area; limit off
E01    ECO stage with parasitics from a       no DRT-1010; 443 nets rerouted to 0     E01_eco_parasitics.rst
       session of its own, on F05's route     violations; antenna round needs the
                                              guides handed on unmarked
E02    ECO stage on F06's route database,     setup -0.411 to -0.246 ns, hold kept;   E02_eco_on_f06.rst
       changed nets from placement, 0.10 ns   slew and capacitance misses 211 and 15
       setup margin in hold repair            to 201 and 18 (detoured reroutes)
C05    inverter-pair trunks, gate copies on   tree stage of F07: core_clk 2.82 to     C05_inverter_trunks.rst
       the trunk, nets split to 0.18 ns;      3.40 ns, ddc_clk 2.71 to 3.30 ns,
       seven trials and two tree stages       gates 1.216 to 1.600 ns, slew 0.208 ns
E03    ECO stage on F07's route database,     E03a: slew and capacitance misses 30    E03_eco_on_f07.rst
       detoured nets split, diode prune off   and 4 to none, setup -0.367 to -0.432
       (E03a) and on (E03b), two sessions     ns (reroutes); incremental global
       with DRT-1231 restart                  route left four nets short (notch);
                                              E03b's diode prune (3,727 off) brought
                                              back 22 slew and 6 capacitance misses
A04    xfer3 turned MX, read registers in     read registers' leaves 3.42 to 3.11     A04_xfer3_mirrored.rst
       the middle channel, to global route    ns, but the tree's latest leaf stays
                                              3.89 ns (another copy); overflow 21
                                              to 66 edges
S03    leaf driver pads by slew and gate      every leaf pad at 0.15 ns or less on    S03_leaf_pads_and_copy_cuts.rst
       copies cut at macros, F08's            the estimate (390 at 0.17 to 0.27 ns
       placement, to global route             before), +632 um2; detoured clock nets
                                              at global route 6 to 1, hold buffers
                                              7 to 2, setup +0.005 ns
S04    gate copy on a full trunk piece where  band's west-end Gram copy off the       S04_copy_piece_saving.rst
       that saves 300 um of route, S03's      south-west corner: core_clk balance
       settings, to global route              3.840 to 3.708 ns, pads 8,019 to 6,898
                                              um2; overflow 29 to 12, setup +0.013
                                              ns
E10    direct guides for clock nets that an   E09's eight detoured pad nets routed    E10_direct_clock_guides.rst
       ECO pass's global route detours, on    at most 6 um over their pins' half
       E09's main pass                        perimeter (leaf_119's 228 to 33 um);
                                              hold after the session -0.815 to
                                              +0.074 ns at ss
S05    middle levels below gate copies, tree  Gram copy 0's leaves 3.29 to 3.03 ns    S05_middle_levels.rst
       stage alone on F12's placement:        at fanout 3, but xfer3's copy 3.43 to
       fanout 3, equal middles                3.70 ns and balance 3.721 to 3.964 ns;
                                              equal middles 3.28 ns; no change made
P08    lanes band at 90% and 85% of its       lanes bins over 65% at placement 20     P08_lanes_band.rst
       sites, and an overflow target of       of 129 (78.8%) to 4 of 128 (72.9%) at
       0.05, on F12's synthesis               90%; other bins over 65% 53 to 88;
                                              overflow 0.05 diverged
S06    lanes copies of 150 flops and the      ddc_clk balance 3.034 to 2.715 ns,      S06_lanes_copies_and_pad_trim.rst
       gate pad trim, tree stage alone on     core_clk 3.721 ns kept; table write
       F12's placement                        copy 1.370 to 1.505 ns
P09    lanes band at 95%, a lanes density     cap of 0.63: 0 of 129 lanes bins over   P09_lanes_density_cap.rst
       cap after legalization, ddc_clk        65% (64.3%), core_clk estimate 3.756
       first pieces of 250 um and a late      ns (F12's placement 3.796), ddc_clk
       trim, to the tree stage                2.812 ns, clock pins 0.207 ns; band
                                              at 95%: core_clk 4.615 ns
S07    clock nets of several loads split to   split net of F16 0.375 ns routed;       F16_clock_path_slew.rst
       0.15 ns, trunk lines' first repeater   core_clk balance 3.733 to 3.662 ns,
       at 250 um, on F16's placement          ddc_clk 2.811 to 2.916 ns, worst trunk
                                              piece 0.207 to 0.197 ns on the
                                              estimate; all nets to 0.15 ns: 4.6 ns
S08    trunk repeaters 500 um apart on F18's  worst pin on the estimate 0.197 to      F18_head_tree_routed.rst
       placement; the defaults set back to    0.184 ns, core_clk 3.662 to 3.652 ns;
       F12's against commit d8f8c70 (V1, V2)  V1 and V2 equal through the tree stage
S09    ORD-2018 of the ECO stage: the flow    written SDC then flow SDC: two          F19_later_settings_spacing_500.rst
       SDC read over a written SDC on F19's   reference-pin input delays deleted
       tree database, and a netlist of four   (scan_en, test_mode, ddc_clk); flow
       flops                                  SDC alone: none; small netlist stops
                                              with ORD-2018
=====  =====================================  ======================================  ==========================
