.. ===========================================================================
.. A02_arrangements.rst    memory arrangements and outlines judged at global route
.. ===========================================================================

==============================================
A02 Memory arrangements at global route
==============================================

Study G01 showed that the first arrangement (three memory columns with the
lanes band at the north edge) cannot route at the 45% outline, because the
nets that cross the west leg need about 400 tracks where the corridors hold
about 275. This study tried three more arrangements at the same outline and
two larger outlines, each placed by the flow from the same synthesized
netlist and judged by global route with 0.2 on met1 and met2, no adjustment
on met3 and met4, and the met4 straps at 54.28 um (setting A and B of G01).

1. Arrangements
===============

The second arrangement stands the memories in rows. Two transfer tables and
the solver store form the south row across the whole width. The other four
memories form two rows at the north end of the west leg, and the logic band
between the rows joins the east leg, so the lanes, the Gram unit and the
solver share one region. Read faces face the band where they can, because
each table has its own read bus while table_write drives one write bus to all
four.

The third arrangement is the second with a soft blockage over the west leg's
two memory rows, including their channels and the north edge channel, and a
placement density of 0.60 in place of 0.55. The fourth adds a soft blockage
over the south edge channel under the two south-row tables.

The table gives the total overflow of each attempt, and the nets that cross
the lower and the upper memory row of the west leg (nets with pins on both
sides of the line, counted in the placed DEF).

===========  ========  ==========  ==========  ===========  ===========
Attempt      Outline   Placed      Overflow,   Overflow,    Nets across
                       util.       5 iter.     30 iter.     rows
===========  ========  ==========  ==========  ===========  ===========
First (G01)  45%       43.8%       23,702      32,533 (50)  about 400
Second       45%       43.5%       25,171      not run      504 and 271
Third        45%       43.5%       3,385       743          184 and 133
Fourth       45%       43.3%       not run     151          190 and 138
Second       38%       36.3%       9,373       not run      not counted
Second       34%       32.4%       87          56 (flow)    not counted
===========  ========  ==========  ==========  ===========  ===========

The overflow of the second arrangement lies over the memories of the west
leg (13,107 of the 19,382 that the report lists, all on edges of capacity
0) and in the notch (2,777). Global placement had put 6,842 unnamed cells and
479 Gram registers into the west leg's channels and corridors, since at 45%
the cells need 82% of all free area at the target density, and the nets
among them crossed the rows. Keeping placement out of the west leg's rows
cut the crossing nets by two thirds and the overflow by a factor of seven.
What remains of the third arrangement's overflow lies over the two south-row
tables (404) and in the street beside them, where the logic that placement
put into the south edge channel reaches the band. The fourth arrangement
keeps placement out of that channel too, and its last 151 overflowing edges
lie along the band's south edge, most of them in the east leg above the
solver store (x = 1,700 to 2,100 um), where the solver's logic is densest.

2. Outline
==========

None of the arrangements routes at 45% without overflow, though the fourth
comes within 151 edges. Taken on through the clock trees in the flow, the
fourth arrangement ended its global route with 265 overflowing edges after
30 iterations (176 on met2), and the stage then stopped at the incremental
route after power recovery (GRT-0116), before the flow's wrapper that lets
those routes keep the overflow existed. The first full pass was started on the second
arrangement at an outline drawn for 34% (32.4% placed) before the third and
fourth attempts had been judged. Its global route in the flow, after the
clock trees and their repair, ended with 56 overflowing edges after 30
iterations, which the detailed router is left to clear. The utilization target stays in the floorplan targets and
the miss stands in signoff/pending.

Record A03 later traced the remaining overflow to the memories' top edges,
which stood 1.0 to 1.3 um above the global router's tile boundaries. With
the edges moved, the fourth arrangement routes at 45% with no overflow.

3. Not checked
==============

Timing, the trees and detailed routing were not run on the 45% attempts. The
tone link registers of the second arrangement sit in the logic band, south
of the west leg's rows, about 900 um from the tone pins on the north edge.
