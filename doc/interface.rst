.. ===========================================================================
.. interface.rst    ports, registers and link formats
.. ===========================================================================

================================
Calibration Engine Interface
================================

1. Ports
========

The engine has the ports below. Every port is a scalar or a packed vector,
and every control input is active high unless its name ends in _n.

1.1 Sample stream (AXI4-Stream slave, ddc_clk, west edge)
---------------------------------------------------------

=================  =====  =========  ==============================================
Port               Width  Direction  Function
=================  =====  =========  ==============================================
s_axis_tdata       96     in         four elements, element j at bits 24j+23:24j,
                                     I at 24j+11:24j, Q at 24j+23:24j+12
s_axis_tuser       2      in         element group g of the beat (elements 4g+j)
s_axis_tvalid      1      in         beat valid
s_axis_tready      1      out        beat accepted when tvalid and tready are high
=================  =====  =========  ==============================================

Samples are 12-bit two's complement. s_axis_tready is high whenever no dwell
is open, and every beat is then accepted and dropped. During a dwell, with
beats in group rotation order (0, 1, 2, 3, 0, ...), it stays high at any
rate. A beat for a lane that is still busy with the previous beat of its
group makes it fall for at most 3 cycles. It is low while ddc_rst_n is
asserted and rises at the third rising edge of ddc_clk after ddc_rst_n is
released (the fourth for a release close to an edge).
During a core reset alone beats are accepted and dropped, so that the
instant count, which is the phase reference of the synthesizer, keeps
running with a source that cannot stall.

1.2 Tone link (core_clk, north edge of the west leg)
----------------------------------------------------

==========  =====  =========  ================================================
Port        Width  Direction  Function
==========  =====  =========  ================================================
tone_data   24     out        tone word (section 3.1)
tone_valid  1      out        request valid, held with tone_data until accepted
tone_ready  1      in         synthesizer accepts the request
==========  =====  =========  ================================================

1.3 Tap link (core_clk, the notch's inner edges)
------------------------------------------------

==========  =====  =========  ================================================
Port        Width  Direction  Function
==========  =====  =========  ================================================
tap_data    64     out        two taps of one channel (section 3.3)
tap_addr    8      out        {1'b0, channel[3:0], first tap index[2:0]}
tap_valid   1      out        beat valid, held with data and address until
                              accepted
tap_ready   1      in         equalizer bank accepts the beat
==========  =====  =========  ================================================

1.4 Register bus (AXI4-Lite slave, axil_clk, south edge)
--------------------------------------------------------

The register bus has the standard AXI4-Lite signals with a 12-bit address
and 32-bit data, without the protection signals: s_axil_awaddr[11:0],
s_axil_awvalid, s_axil_awready, s_axil_wdata[31:0], s_axil_wstrb[3:0],
s_axil_wvalid, s_axil_wready, s_axil_bresp[1:0], s_axil_bvalid,
s_axil_bready, s_axil_araddr[11:0], s_axil_arvalid, s_axil_arready,
s_axil_rdata[31:0], s_axil_rresp[1:0], s_axil_rvalid and s_axil_rready. The
ports are timed on axil_clk at the boundary, which the engine keeps in phase
with the bus master's clock through axil_phase (section 1.6).

Every response is OKAY. Reads of unmapped addresses and of write-only
registers return 0, and writes to them are ignored. The slave takes one
write and one read at a time. AW and W may arrive in either order, and the
write takes effect when both have been accepted. A CONTROL write that issues
a command is answered only after the core has taken the command, so that a
STATUS read issued after the response already shows its effect. While the
core is in reset, that response waits until the reset has ended. Counted
from the rising edge of axil_clk that accepts the later of AW and W, with
BREADY held high, the response is taken at the second edge for every other
write and at the ninth for a CONTROL write that issues a command with the
core out of reset. A zero-delay simulation of the netlist shows that ninth
edge as the seventh, because there the divided clock rises only after the
core_clk flops have taken their new values, so the register file sees each
of the two changes of the core's acknowledge one bus cycle early. A
target-window write is answered once the register file holds the word,
before the core has taken it, and the word stays held until the core takes
it, through a core reset if one comes between. The register bus is also
held in reset while axil_clk is not locked to the master's clock (section
1.6).

1.5 Clocks, resets and test (south edge)
----------------------------------------

===========  =====  =========  ===============================================
Port         Width  Direction  Function
===========  =====  =========  ===============================================
core_clk     1      in         83.3 MHz core clock, also scan clock in shift
ddc_clk      1      in         61.44 MHz converter clock, also scan clock
core_rst_n   1      in         core reset, asynchronous assertion
axil_rst_n   1      in         register-bus reset
ddc_rst_n    1      in         converter-domain reset
test_mode    1      in         0 in functional operation
scan_en      1      in         0 in functional operation
scan_in      8      in         scan chain inputs
scan_out     8      out        scan chain outputs
===========  =====  =========  ===============================================

test_mode must change only during a joint reset of core_rst_n and axil_rst_n,
from the fourth rising edge of core_clk after both are asserted, and only
while core_clk is low. Both inputs of the test clock mux are then low, so
axil_clk switches without a sliver. The resets are held for their minimum
length after the change (section 4).

1.6 Bus clock phase (core_clk, south edge)
------------------------------------------

The engine divides core_clk by two to make axil_clk, and the bus master's
clock is divided from core_clk elsewhere on the chip. The port below gives
the engine the phase of the master's clock, so that both clocks rise at the
same core_clk edge.

==========  =====  =========  ================================================
Port        Width  Direction  Function
==========  =====  =========  ================================================
axil_phase  1      in         high in the core_clk cycle before each rising
                              edge of the bus master's clock
==========  =====  =========  ================================================

axil_phase must be high in the core_clk cycle that precedes each rising edge
of the master's clock and low in the cycle that precedes each falling edge.
It is therefore the next state of the master's divide-by-two flop, and it
alternates at every rising edge of core_clk while the master's clock runs
and stays constant while that clock is stopped. It must follow this rule at
all times, during resets too. The engine samples it at every rising edge of
core_clk.

1.6.1 Alignment and lock
~~~~~~~~~~~~~~~~~~~~~~~~

The engine aligns axil_clk to the samples of axil_phase and holds the
register bus in reset until the alignment is proven. The register bus leaves
reset only after axil_phase has alternated for 19 samples in a row, and it
is reset again one core_clk edge after the first two equal samples. While it
is out of reset, axil_clk and the master's clock rise at the same core_clk
edges. A realignment lengthens one phase of axil_clk to two core_clk periods
(24 ns). It happens only while the register bus is in reset, so no handshake
is seen twice. Outside a joint reset no phase of axil_clk is shorter than
12 ns, and no two phases in a row are lengthened, whatever axil_phase does.

While the lock holds the register bus in reset, the bus behaves as in an
axil reset. It accepts no request, gives no response, and the register file
returns to its reset values. The Calibration Engine specification (section
7.1) gives the rule of the divider and its lock, and the core_clk edges after
which a waiting request is accepted.

1.6.2 Phase changes and phase errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A phase change of the master's clock is a core_clk edge at which that clock
does not toggle, as when it stops or slips. axil_phase shows it as two equal
samples. The engine takes the second of them at the edge of the change and
resets the register bus just after the next edge, so for up to two core_clk
edges the register bus runs out of step with the master. A transfer in
progress across a phase change can therefore be lost. It can take effect or
not, and its response can be missing or repeated. The engine gives no other
report of it, and the register file is at its reset values afterwards.

The master must have no transfer in progress from the last rising edge of
its clock before a phase change to the second rising edge after it. A
transfer counts as in progress from the edge at which the master raises its
request until the handshake of its response. A transfer that the master
starts from that second rising edge on waits while the register bus is in
reset, and it completes exactly once.

A phase error is any core_clk cycle in which axil_phase breaks its rule, for
example when it is held low or high while the master's clock runs, pulses at
another rate or alternates in antiphase. The engine cannot tell a phase
error from a phase change. A transfer in progress at the first cycle of the
error is lost as above, and the register bus stays in reset until axil_phase
has alternated for 19 samples again. During the error the divider keeps
toggling, but it takes the phase of any four alternating samples, so a
pattern at another rate (0, 1, 0, 1, 0 repeated) can leave axil_clk in
antiphase for a few cycles while the register bus is in reset. Only a phase
error that alternates in antiphase to the master's clock for 19 samples or
more can release the register bus out of step with it, because the engine
takes such a run for the master's phase.

1.6.3 Timing budget
~~~~~~~~~~~~~~~~~~~

The chip's divider launches axil_phase at a rising edge of core_clk, and the
engine samples it at the next one, so the pin has one core_clk period
(12.0 ns) and not the bus clock's 24 ns. Inside the engine the pin feeds one
scan flop on ungated core_clk through its input buffer. Like every port
budget, the input delay counts from the mean core_clk arrival at the
engine's registers, and the clock of the port register lies within 0.50 ns
of that mean.

The input delay minimum is 0 ns, so axil_phase must not change before the
engine's mean core_clk arrival. The engine meets hold against it with a delay
on the pin, which repair sizes at ff. The flow times this hold 0.40 ns
earlier, as it does for the register bus, because in shift mode the pin
counts from the earlier mean arrival of scan_clk. The table gives the delay
that hold needs at ff.

====================================================  =======
Term of the hold check at ff                          ns
====================================================  =======
Port register clock after the mean arrival, at most   0.50
Hold uncertainty                                      0.05
Scan flop hold time                                   -0.04
Earlier hold timed by the flow for shift mode         0.40
Input buffer                                          -0.08
Delay on the pin, at least                            0.83
====================================================  =======

The buffers and delay cells that repair inserts are 3.1 to 3.4 times slower
at ss than at ff with the derates, so the same delay takes about 2.8 ns at
ss. The table divides the period at ss, and the rest is the external budget.
It holds the chip divider's clock-to-output delay, the inverter that forms
the next state, the route to the south edge and any delay that the chip adds.

====================================================  =======
Share of the core_clk period at ss                    ns
====================================================  =======
Setup uncertainty (3% of 12.0 ns)                     0.36
Port register clock before the mean arrival, at most  0.50
Input buffer and wire from the pin                    0.54
Scan flop setup time                                  0.46
Delay on the pin for hold                             2.82
Margin                                                0.32
External budget (input delay maximum)                 7.00
====================================================  =======

The chip's divider must run ahead of the master's registers by the master's
clock insertion, so that the master's clock reaches them together with
axil_clk. axil_phase then reaches the pin about that insertion before the
engine's mean core_clk arrival, which is below the minimum. The chip must
therefore delay the pin by about the master's clock insertion at ff, less
the divider's clock-to-output delay and the route. At ss that delay grows
about 3.4 times and the insertion about 2.8 times, so axil_phase arrives at
most about 0.6 times the master's insertion at ff after the mean arrival,
well within the maximum.

2. Registers
============

The register map is given below in byte addresses. Registers are 32 bits
wide, and fields not listed read 0. Writes honour s_axil_wstrb.

=======  ==============  ======  ======  ===========================================
Address  Register        Access  Reset   Fields
=======  ==============  ======  ======  ===========================================
0x000    ID              RO      see     [31:8] 0x43414C ('CAL'), [3:0] LANES
0x004    CONTROL         WO      0       [0] START_SWEEP, [1] START_FIT
0x008    STATUS          RO      0       [0] BUSY, [1] DONE, [2] DDC_ERROR,
                                         [3] SENDING, [4] BANK, [5] TARGET_DROPPED.
                                         Reset by core_rst_n only.
0x00C    TONES           RW      0x7F    [6:0] TONES_M1 (tones in the sweep, less 1)
0x010    SETTLE          RW      0x0100  [15:0] settle time in core_clk cycles
0x014    DWELL           RW      0x007F  [13:0] DWELL_M1 (instants a dwell, less 1)
0x018    SHIFT           RW      0x0A0E  [4:0] RESULT_SHIFT, [12:8] LOAD_SHIFT
0x01C    FIT_SPAN        RO      0       [15:0] largest channel fit span of the
                                         last fit, in core_clk cycles. During a
                                         fit, the largest span of its channels
                                         finished so far (0 before the first).
                                         Reset by core_rst_n only.
0x400    TARGET window   WO      --      word w (0 to 255) at 0x400 + 4w
=======  ==============  ======  ======  ===========================================

Writing 1 to START_SWEEP or START_FIT issues the command, and writing 0 does
nothing. A command written while BUSY is set is ignored. If both bits are
set in one write, START_SWEEP is taken.

STATUS fields: BUSY is set from a command's acceptance to the end of its fit.
DONE is set when a fit completes and cleared at the next command. DDC_ERROR
is set when a ddc reset ends a sweep during its tones. A ddc reset during
the fit or the tap set sets none. SENDING is set while a tap set is
being sent or a swap is pending. BANK is the bank whose set was last sent
or is being sent. TARGET_DROPPED is set when a target-window write arrives
while BUSY is set. DONE, DDC_ERROR and TARGET_DROPPED are cleared when a
command is accepted. A core reset clears every STATUS field and FIT_SPAN.

Words 0 to 127 of the target window hold the target response T(k) as
{Q[15:0], I[15:0]}. Words 128 to 255 hold the tone plan, with the tone word
of tone k in bits [23:0] of word 128 + k. The target window is write-only.

3. Formats
==========

3.1 Tone word
-------------

The tone word is a 24-bit unsigned phase step. The tone frequency is
step / 2^24 times the sample-instant rate, and the NCO phase at instant n is
(step * n) mod 2^24. The synthesizer receives the same word on the tone link.

3.2 Response and target words
-----------------------------

A response, a target value and a tap are complex values with 16-bit two's
complement parts, packed as {Q[15:0], I[15:0]}. Responses are scaled by
RESULT_SHIFT (Calibration Engine specification, section 3.3). Taps are in
Q2.13, where 8192 is 1.0.

3.3 Tap set
-----------

A tap set is 64 beats, channel 0 to 15 and within each channel beat 0 to 3.
Beat b of channel c carries tap 2b in tap_data[31:0] and tap 2b + 1 in
tap_data[63:32], with tap_addr = {1'b0, c[3:0], 2b[2:0]}. The set is sent in
order, one beat per accepted handshake, after each bank swap.

4. Integration
==============

The synthesizer must be phase-coherent with the sample stream: at sample
instant n, counted from the first group-0 beat after ddc_rst_n is released,
its tone must have the phase 2 pi (step * n mod 2^24) / 2^24 plus a fixed
offset that is the same for every tone. It must settle within the SETTLE
time after accepting a tone word.

The sample stream must keep running during a dwell and for at least 36
instants after the dwell request, because a window closes only on the next
group-0 beat.

The bus master's clock must be divided by two from core_clk, with its edges
on rising edges of core_clk, and axil_phase must follow the rule of section
1.6. The resets may then be released at any time, while the master's clock
runs or before it starts.

Each reset must be held asserted for at least 48 core_clk periods with the
clocks running.

5. Colliding requests
=====================

The table gives the outcome wherever two requests can meet on one address
or resource.

=========================================  ===========================================================
Case                                       Outcome
=========================================  ===========================================================
Target-window write during a sweep or fit  The write is accepted on the bus, discarded, and sets
                                           TARGET_DROPPED. The sweep reads only the values written
                                           before its command.
Target-window write while a previous one   AWREADY and WREADY stay low until the previous word has
is still held                              been taken by the core.
Gram hand-off into the solver store        The hand-off of channel c waits until the solver has
                                           finished channel c - 1. Taps do not depend on the wait.
Bank swap while the tap link is busy       The swap waits until the last beat of the set being sent
                                           is accepted. The new set is then sent in full. A fit does
                                           not start while a swap is pending.
Command while BUSY                         Ignored.
Command or target-window write that meets  The command is taken or ignored (a STATUS read after its
the end of a fit                           response shows which), and the write is written, or
                                           discarded with TARGET_DROPPED.
Target-window write held when a core       Discarded, or written after the reset.
reset ends a sweep or fit
Target-window write answered while idle,   Written after the reset.
then a core reset before the core takes
the word
Configuration write while BUSY             Stored at once, used from the next command.
Register read while the engine runs        Returns the present value. A read that overlaps the
                                           assertion of core_rst_n returns each STATUS bit either as
                                           before or as after the reset.
=========================================  ===========================================================
