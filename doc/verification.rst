.. ===========================================================================
.. verification.rst    top-level testbench and its runs
.. ===========================================================================

=================================
Calibration Engine Verification
=================================

1. Testbench
============

The top-level testbench, module cal_engine_tb, holds one instance of
cal_engine (dut) at its default parameters (LANES = 2). It drives every
input port, watches every output port and judges the engine only at its
ports, against the Calibration Engine specification and the Calibration
Engine Interface document. The expected tap sets come from the bit-accurate reference model
through the generated test vectors, which the testbench reads at start-up.
It uses no DPI, writes no file and overrides no parameter.

The testbench is built from the parts below.

=====================  ========================================================
Part                   Function
=====================  ========================================================
Clocks                 core_clk at the +period_ns plusarg, ddc_clk at 16.276 ns
                       from a random phase
Bus master's clock     the master's divide-by-two flop and axil_phase as its
                       next state, with holds and forced values for phase
                       events
Lock model             expected lock and first accepted request, from the
                       driven axil_phase and the joint resets
Stream generator       synthesizer model and AXI4-Stream master, instant count
Tone responder         tone_ready, tone words against the tone plan, tone
                       switch of the synthesizer
Tap receiver           tap_ready, tap_addr order, collection of 64-beat sets
Register bus master    AXI4-Lite writes and reads, with order, delay and
                       hold-through-reset options, and back-to-back traffic
Register bus monitor   handshake counts, response rules, clock phase, lock
Run processes          one process a run, selected by +test
=====================  ========================================================

A run passes when its last line is BENCH PASS. Every failed check prints one
line that starts with BENCH FAIL and gives the time, what was seen and what
was expected. A run with failures ends with a BENCH FAIL summary line
instead of BENCH PASS. A watchdog ends a run that is still going after 6 ms
(workload), 8 ms (reset_steps) or 5 ms (every other run) of simulated time,
with a BENCH FAIL line. No checker starts before the power-on reset is asserted, so that the
start state of the design and of the testbench's own variables is never
judged.

2. Stimulus
===========

2.1 Clocks and drive points
---------------------------

Every input is driven at a falling edge of its own clock and every output is
sampled 0.1 ns later, so that a handshake seen at the sample takes place at
the next rising edge. The register bus is driven at the falling edge of
core_clk inside the high phase of the bus clock. A register bus handshake
is taken from the values at the last falling edge of core_clk before a
rising edge of the bus clock, as the master's flops take it, because a
reset of the register bus can drop a ready between the drive point and the
edge.

The bus master's clock is a flop of the master's own that toggles at every
rising edge of core_clk and runs through every reset. It starts at the
lowest bit of the seed, so the power-on reset is released with the bus
clock high in seven of the twelve sign-off runs and low in five. axil_phase
is its next state, driven at each falling edge of core_clk as the
Calibration Engine Interface document requires (section 1.6). A phase
change holds the flop for one or more edges, and a phase error forces
axil_phase to other values while the flop runs on.

The master keeps the rules of the interface for its transfers. After a
joint reset it presents its requests at the first drive point, and they
wait for the lock. Across a phase change of its clock it has no transfer in
progress from its last rising edge before the change to its second rising
edge after it, and it presents the next transfer at that second edge. It
cannot foresee a phase error, so its traffic runs on across one. Resets are
released at a falling edge of core_clk, except in the offset cases of
section 4.2. The phase of ddc_clk against core_clk is drawn from the seed.

2.2 Sample stream
-----------------

The stream generator sends one beat a ddc_clk cycle with the groups in
rotation (0, 1, 2, 3, 0, ...). It counts instants exactly as the
specification does (section 2.1): instant n of a group-0 beat is the number
of group-0 beats accepted since ddc_rst_n was released, and a beat of groups
1 to 3 takes the instant of the last group-0 beat. The synthesizer model
switches to tone k at the k-th tone handshake after a command. The sample of
element e at instant n is

   m = (F * n + 8 p[e][k]) mod 1024,  I = floor(a[e][k] * CS[m] / 256),
   Q = floor(a[e][k] * SN[m] / 256)

with F the fine grid index of the tone word (step / 2^14), CS[m] =
floor(2047 cos(2 pi m / 1024) + 0.5) and SN[m] = floor(2047 sin(2 pi m /
1024) + 0.5), computed by the testbench. A tone word on the coarse grid (a
multiple of 2^17) uses every eighth entry only. Three stream modes are used:
full rate, a random share of idle cycles, and a burst of one group.

2.3 Test vectors
----------------

The reference model writes seven cases, each with its register settings,
target window, amplitude and phase tables and the expected tap set. Every
tone word is a multiple of 2^14 and every dwell spans whole periods of the
synthesizer's phase, so the expected set depends neither on where a window
opens nor on LANES or SETTLE. The cases are listed below.

==========  =====  ======  ======  =====  ==========================================
Case        Tones  Dwell   Result  Load   Content
                   (inst)  shift   shift
==========  =====  ======  ======  =====  ==========================================
workload    128    32      12      10     realistic channels, one-instant delay
                                          target, 32 frequencies four times each
short       16     16      11      10     realistic channels, delay target
delay       32     32      12      20     flat identical channels, target of
                                          exactly one instant of delay
random      64     64      13      10     random plan, amplitudes, phases, target
narrow      32     32      12      16     realistic channels, delay target, tones
                                          in the lowest tenth of the band
fine        8      1024    18      31     realistic channels with element 15
                                          silent, delay target, odd tone words
                                          on the fine grid (F = 128k + 37), taps
                                          up to 2.7
peak        1      173     12      2      realistic channels at zero frequency,
                                          element 0 summing to 32767 x 2^12 +
                                          2017, a response of exactly 32767
==========  =====  ======  ======  =====  ==========================================

The fine case steps the NCO through all 1,024 table entries in every
window, because an odd F has a period of 1,024 instants. Its tones are
evenly spaced, so R is close to diagonal and the fit needs no loading
(LOAD_SHIFT 31 makes the load term zero). Taps above 2 put the b exponent
two above the r exponent in some channels (specification, section 4.3).

A target of zero gives b = 0 and therefore a set of zero taps, whatever the
channels (specification, section 4.4), which gives a second exact
expected set for any case.

3. Checks in every run
======================

The checks below run all the time, in every run.

========================  ========================================================
Rule                      Check
========================  ========================================================
spec 7.3, interface 1.1   s_axis_tready low during ddc reset and at the first two
                          ddc_clk edges after ddc_rst_n rises, high from the third
interface 1.1             s_axis_tready high during a core reset alone, from 8
                          ddc_clk cycles after its assertion
interface 1.1             s_axis_tready high for beats in rotation, low for at
                          most 3 cycles otherwise
spec 7.3                  tone_valid and tap_valid low during core reset
interface 1.2, 1.3        tone and tap requests held until accepted
interface 2, spec 2.3     tone word k equal to bits 23:0 of tone plan word 128 +
                          k, no tone beyond TONES_M1 and none in a fit
interface 3.3             tap_addr of beat b of a set equal to 2b
spec 7.3                  no register bus handshake and no valid response during
                          axil reset, and no handshake at the first two bus clock
                          edges after axil_rst_n rises
interface 1.4             BVALID and RVALID only for an outstanding request, held
                          until accepted, OKAY only
interface 1.4, 2          a write answered at the second bus clock edge after the
                          edge that accepts the later of AW and W, a CONTROL write
                          that issues a command at the ninth, or at the seventh
                          in a zero-delay simulation of the netlist
interface 1.4, 1.6.2      every transfer that completes outside a phase event
                          window has exactly one handshake on each of its
                          channels at the port (AW, W and B or AR and R)
interface 1.6.1           no handshake and no valid response while the lock holds
                          the register bus in reset
spec 7.1                  the first waiting request accepted 24 to 26 edges after
                          a joint release, or 26 to 28 after the first sample of
                          a run of alternating samples
interface 1.6.1           register bus outputs change only at rising edges of the
                          master's clock once the lock is set, or only at its
                          falling edges after a run in antiphase
========================  ========================================================

The interface document has s_axis_tready rise on the first ddc_clk edge
after the ddc reset ends. The testbench takes the end of the reset at the
output of its two-flop synchronizer (specification, section 7.3), two edges
after ddc_rst_n rises, so tready must rise on the third. The end of the
register file's reset is taken in the same way.

The lock model follows the rule of the specification (section 7.1) from the
values of axil_phase that the testbench drives. Edge 1 of a joint reset is
the first rising edge of core_clk after the earlier release of core_rst_n
and axil_rst_n, and a run of alternating samples starts at the edge that
takes the second of two equal samples. The lock is expected 17 edges after
edge 1 of the joint reset or 19 edges after the first sample of the run,
whichever is later, and a waiting request is accepted 6 to 8 edges after
the lock. That gives the 24 to 26 and 26 to 28 edges of the specification.
Two equal samples clear the lock at the next edge, and from the edge after
that until the first edge at which a request may be accepted the register
bus must take no request and give no response. The latency is checked
wherever a request waits for the lock: after the power-on reset, after
every joint reset of every run and after every phase event. The in-phase
edges of the specification's table (3 and 5) are not visible at the ports,
because the register bus is in reset then.

A phase event has a window in which a transfer may be lost or repeated
(Calibration Engine Interface, section 1.6.2). For a phase change it runs
from the master's last rising edge before the change to its second rising
edge after it, and for a phase error it is the first cycle of the error, or
the whole error and two edges after it for a run in antiphase long enough
to lock. A transfer raised before the end of the window and not complete
at its start is at risk. Its outcome is not judged, and the master gives it
up at the cut, two edges after the change or after the end of such a run,
when the register bus is in reset. The monitor counts nothing from the
start of the window to the cut, and its counts start again there.

A write response is timed only where the rule of the interface document
(section 1.4) applies. BREADY must be high from the edge that accepts the
write, every reset must be released at that edge, and no reset may be
asserted and no phase event may begin before the response. A CONTROL write
issues a command when bit 0 or 1 is written as 1 with strobe bit 0 set,
whether BUSY is set or not. Each run prints the number of plain writes and
commands that it timed just before its last line.

4. Runs
=======

The runs are listed below with what they drive, what they check and the rule
or review finding that they cover. Each resets the engine at power-on with
all three resets asserted together for the minimum length of 48 core_clk
periods and checks ID, read at the first bus drive point and accepted 24 to
26 edges after the release. Every sweep and fit ends with a check of the
whole received set against the expected one, then of STATUS (DONE set, BUSY,
SENDING and DDC_ERROR clear, BANK changed). The delay case is used after
core resets because its tone plan shows any instant offset up to 31 in the
taps, where the short case hides multiples of 16.

=============  ==============================================  ==============================================  ======================
Run            Drives                                          Checks                                          Covers
=============  ==============================================  ==============================================  ======================
workload       workload case, 128 tones at full stream rate,   both tap sets exactly; FIT_SPAN 3,075 after     spec 2, 3, 4, 4.5
               then a START_FIT                                the sweep, printed as FIGURE fit_cycles, and
                                                               3,073 after the START_FIT
stalls         short case with 30% idle stream cycles,         tap set of the sweep and of a START_FIT; the    interface 1.1 to 1.4,
               tone_ready and tap_ready at random, random      held set completed in full, then the zero set   5
               AW/W order and B/R back-pressure; then the      and the third set in order; SENDING and BANK
               short case with tap_ready held low after 12     while the swap is pending
               beats, a START_FIT with a zero target that
               completes while the set is held, and a third
               command with a swap pending
reset_core     delay case; core_rst_n alone in mid-dwell       s_axis_tready high from 8 ddc_clk cycles after  R5; spec 2.1, 7.3
               during a burst of one group, with a tone        the assertion; tone_valid and tap_valid low
               request held by tone_ready low, in mid-fit and  for 200 cycles after the release; BUSY, DONE
               in mid tap set; a STATUS read and a SETTLE      and SENDING clear; TONES, DWELL and SHIFT
               write in the first bus cycle after each         kept, SETTLE written; beats sent before the
               release; the last sweep commanded in the first  reset; the last sweep exactly, with BUSY read
               bus cycle after a core reset                    after its CONTROL response
reset_ddc      ddc_rst_n alone in mid-dwell; with the second   DDC_ERROR set and BUSY cleared; no tone after   R4; spec 7.3;
               tone request held by tone_ready low into the    the end; the held request stays valid through   interface 1.2, 2
               next command; the next sweep commanded in the   the reset and is accepted before tone 0 of the
               first bus cycle after a ddc reset outside a     next command, whose set is exact; the sweep
               sweep; ddc_rst_n alone during the tap set of    commanded at the release exactly; after the
               the peak case's one-tone sweep, with a          reset outside a sweep DONE kept and DDC_ERROR
               START_FIT and a sweep after it                  clear, and the set, the START_FIT and the
                                                               sweep exactly
reset_axil     axil_rst_n alone twice in a sweep, once in      sweep runs on; an ID read held through the      R9; spec 7.3
               each core phase of the bus clock; a DWELL read  reset completes once; reset values; DWELL
               and a SETTLE write in the first bus cycle       reads its reset value and SETTLE the written
               after a release; in each of 12 core cycles of   one; a read cut by the reset returns nothing,
               a read and 20 of a target write; in a fit       one that completes returns the old value; only
                                                               the addressed word changes (fit exactly)
reset_length   short case at two tones: core_rst_n alone at a  BUSY clear and no tone after the core reset;    R3, R4, C3; spec 7.3
               random point of the whole command, ddc_rst_n    DDC_ERROR after the ddc reset; after each
               alone at a random point of its tones, all       joint reset a SETTLE read and a TONES write in
               three together at random points of the command  the first bus cycle, the first accepted 24 to
               in both core phases of the bus clock; then the  26 edges after the release, the reset values,
               delay case with axil_rst_n alone at a random    FIT_SPAN 0 and STATUS 0; the delay sweep
               point of its sweep                              exactly
reset_steps    from random register and memory contents:       per reset as in section 4.1; the peak case's    R4, R5, R9, C4; spec
               core_rst_n, ddc_rst_n and all three together    set exactly after a core and after a ddc reset  7.2, 7.3
               in each cycle of the dwell handshake and of     in mid-push; a fit left running by a ddc reset
               the last result push with the lanes enable      with the set of a one-tone sweep without one;
               falling; ddc_rst_n across the lanes enable      the short case's set after all the steps
               falling; core_rst_n, axil_rst_n, ddc_rst_n and
               all three in each cycle of a CONTROL write
               with the lanes enable rising; all three in
               each of 24 core cycles of a target write
bus            every register, byte strobes, field widths,     values and reset values; unmapped and           R3; interface 1.4, 2,
               unmapped and write-only addresses, AW/W order,  write-only addresses read 0; commands while     5
               reads beside writes; commands, target and       BUSY ignored; dropped target writes set
               configuration writes while BUSY; core_rst_n in  TARGET_DROPPED and change nothing; TONES used
               each of 12 cycles of a read, a STATUS read and  at the next command; one response for every
               a write and 16 of a target write; writes with   request; a fit after the masked writes gives
               strobes 0000, 0011 and 1011                     the model's set
delay          delay case at SETTLE = 0 and at a random        exact set twice; tap 1 = 8192 and every other   R10; spec 2.2, 3.1,
               SETTLE, back-to-back tones; then RESULT_SHIFT   tap 0 within 2 LSB; at the raised shift tap 1   3.3, 4.1, 4.3, 4.4
               raised by 3, so that the fit asks for a tap of  saturated at 32767, the others 0 within 2 LSB;
               8.0; then the fine case and the peak case       the fine and peak sets exactly
fit_only       random case swept with a zero target, then      zero set, then the model's set; FIT_SPAN 2,052  spec 2.3, 4.4, 4.5,
               START_FIT after the real target is written,     after both; no tone requests in the fit; the    7.3; interface 5
               words 1 and 0 last, each with core_rst_n        model's set shows that both words written
               asserted 6 ns after the edge that takes its     before the resets were used; the narrow case's
               write response; then the narrow case (tones in  set (pivots below 0.25 take the normalization
               the lowest tenth of the band, LOAD_SHIFT 16)    shifts kj of 1 to 4)
phase_reset    core_rst_n and axil_rst_n together in back-to-  the first request accepted 24 to 26 edges       C3, P1, P3, P4;
               back traffic, twice in each half of the bus     after the joint release, or 26 to 28 after the  interface 1.5, 1.6;
               clock; joint resets asserted and released at    first alternating sample; nothing accepted      spec 7.1
               12 offsets 1 ns apart in a core_clk period, in  before; every completed transfer once at the
               each half, and with one pin released 1 to 3     port; traffic reads give the last written or
               cycles after the other; the bus clock stopped   the reset value; reset values, STATUS 0 and no
               low or high through a reset of all three and    tone after each joint reset; the peak set
               started 0 to 6 edges after the release, with a  exactly
               read raised at its first rising edge;
               test_mode and scan_en set and cleared in a
               joint reset, in each half; then the peak case
phase_error    back-to-back traffic with random AW/W order     as phase_reset after each event; a transfer in  C3, P1, P2; interface
               and back-pressure, across slips and stops of 5  progress at the first cycle of an error or      1.6.2; spec 7.1
               and 40 edges of the bus clock, low and high,    inside the idle span may be lost, and every
               with the idle span kept; across axil_phase      other completes exactly once; outputs change
               held low and high for 3, 9 and 40 cycles, at a  at falling edges of the bus clock while a run
               half, a third and a quarter of the rate,        of 30 or 40 cycles in antiphase holds the
               pulsing 0, 1, 0, 1, 0, random for 40 and 200    lock; the peak set exactly
               cycles and in antiphase for 4 to 40 cycles,
               each from a cycle with a transfer in progress,
               twice over; then one read raised at each of
               eight rising edges around a slip, low and
               high; then the peak case
=============  ==============================================  ==============================================  ======================

4.1 Reset cases
---------------

The table below maps each reset case of the requirements to the run that
drives it and the outcome that is checked. Every reset in the testbench is
held for the minimum length of the specification (section 7.3), so every
case is also one at the minimum length. A reset is released at a falling
edge of its own clock (core_clk for the joint reset), and the first bus
drive point after the release is the next falling edge of core_clk in the
high phase of the bus clock, so that a request presented there is sampled
at the end of the first bus clock cycle. After a joint reset that request
waits for the lock.

========================  =============  ============================================  ==================================================
Case                      Run            Driven                                        Outcome checked
========================  =============  ============================================  ==================================================
core_rst_n, mid-traffic   reset_core,    in mid-dwell with one lane held busy, with a  tready high from 8 ddc_clk cycles after the
                          bus            tone request held, in mid-fit and in mid tap  assertion; links low and quiet; BUSY, DONE and
                                         set; in each of 12 core cycles of a read, a   SENDING clear; settings kept; the beats sent
                                         STATUS read and a write, 16 of a target       before it; every bus access answered once; the
                                         write                                         next sweep exactly
ddc_rst_n, mid-traffic    reset_ddc      in mid-dwell; with a tone request held;       DDC_ERROR and BUSY clear, no tone after; the held
                                         outside a sweep during a tap set              request accepted first at the next command; DONE
                                                                                       kept outside a sweep; every set exactly
axil_rst_n, mid-traffic   reset_axil     twice in a sweep with an ID read presented    the sweep and the fit run on exactly; the held
                                         in reset; in each of 12 core cycles of a      read completes once; reset values; a cut read
                                         read and 20 of a target write; in a fit       returns nothing or the old value; only the
                                                                                       addressed target word changes
first cycle, core_rst_n   reset_core     a STATUS read and a SETTLE write, and for     STATUS and SETTLE as above; the CONTROL response
                                         the last release a CONTROL write, presented   comes after the core has taken the command, STATUS
                                         at the first bus drive point after the        then shows BUSY, and the sweep is exact
                                         release
first cycle, ddc_rst_n    every run,     stream beats presented in every ddc_clk       tready low at the first two ddc_clk edges after
                          reset_ddc      cycle; a CONTROL write at the first bus       ddc_rst_n rises and high from the third; the sweep
                                         drive point after a release                   exactly
first cycle, axil_rst_n   every run,     a DWELL read and a SETTLE write at the first  no handshake at the first two bus clock edges
                          reset_axil     bus drive point after the release             after axil_rst_n rises; DWELL reads 0x7F and
                                                                                       SETTLE the written value
first cycle, joint reset  reset_length,  a SETTLE read and a TONES write at the first  the first of them accepted 24 to 26 edges after
                          reset_steps,   bus drive point after every joint release     the release; SETTLE reads 0x100 and TONES the
                          phase_reset                                                  written value; DWELL, SHIFT and FIT_SPAN reset
                                                                                       values; STATUS 0; no tone
minimum length            every run      core_rst_n, axil_rst_n and the joint reset    the outcome of each case in this table
                                         for 48 core_clk periods (576 ns); ddc_rst_n
                                         alone for 36 ddc_clk periods (586 ns)
random start state        reset_steps    the power-on reset, all three together for    every check of the run, ending with the short
                                         48 core_clk periods, from random contents of  case's set exactly
                                         every register and memory
                                         (+verilator+rand+reset+2)
random point, alone       reset_length   core_rst_n 0 to 13,000 ddc_clk cycles into a  BUSY clear and no tone; DDC_ERROR; the delay sweep
                                         two-tone command (sweep, fit, tap set or      exactly
                                         idle after it); ddc_rst_n 0 to 800 cycles
                                         into it (its tones); axil_rst_n 0 to 33,000
                                         cycles into a delay-case sweep
random point, joint       reset_length   all three 0 to 13,000 ddc_clk cycles into a   as for the first cycle after a joint reset
                                         two-tone command, in each core phase of the
                                         bus clock
dwell handshake           reset_steps    core_rst_n and the joint reset in each        core: BUSY clear, no tone; ddc: DDC_ERROR, BUSY
                                         core_clk cycle, ddc_rst_n in each ddc_clk     clear, no tone; joint: as after a joint reset
                                         cycle, from before dwell_req rises until the
                                         core has seen dwell_ack fall
result push, lanes off    reset_steps    core_rst_n and the joint reset in each        as for the dwell handshake; across the lanes
                                         core_clk cycle from before the last dwell's   enable falling the ddc reset either ends the sweep
                                         first result word until after the lanes       (DDC_ERROR) or, once the last word is written,
                                         enable has fallen at the ddc side; ddc_rst_n  leaves the fit running (BUSY, no DDC_ERROR), and
                                         in each ddc_clk cycle of the push before      the first such fit ends with DONE and the set of
                                         tone 1, and across the lanes enable falling   a one-tone sweep without a reset; the peak case
                                                                                       exactly after a core and a ddc reset in mid-push
command, lanes on         reset_steps    core_rst_n, axil_rst_n and the joint reset    a command taken after a core or axil reset runs as
                                         in each of 16 core_clk cycles, ddc_rst_n in   a sweep with the plan's tone 0, otherwise BUSY is
                                         each of 13 ddc_clk cycles, from the start of  clear and no tone follows; ddc: DDC_ERROR; joint:
                                         a CONTROL write past its response and the     as after a joint reset
                                         lanes enable rising
target write              bus,           core_rst_n, axil_rst_n and the joint reset    every access answered once or cut by the axil
                          reset_axil,    in each of 16 (bus), 20 (reset_axil) and 24   reset; a later fit or sweep exactly, so no other
                          reset_steps    (joint) core_clk cycles of a target write     word changed
========================  =============  ============================================  ==================================================


The ddc side of the dwell handshake and of the result push runs on ddc_clk,
which is asynchronous to the core_clk edge that starts a command, so a reset
stepped one cycle at a time from that edge would land on varying cycles of
the transfer. reset_steps therefore starts every stepped command at a
core_clk falling edge 4.0 to 4.5 ns after a ddc_clk rising edge, with the
same stream group next and, for a CONTROL write, the same bus clock phase.
Each step then moves the reset by one cycle of its own clock. A joint reset
waits for the lock before the next command, which does not move the anchor.

The testbench may not reach inside the design, so the cycles that the steps
hit are counted in a separate build (make reset-count). It inserts a probe
of the internal handshakes into a copy of the testbench and runs
reset_steps, reset_axil and bus with the sign-off seed. A transfer needs
every cycle of the reset's own clock whose falling edge, where the reset is
asserted, lies less than one period before the transfer starts or after it
ends, so that one step falls on each side of it. The transfers are bounded
as follows:

* dwell handshake, from dwell_req rising to the fall of the core's
  synchronized dwell_ack;
* result push, from the first result FIFO write of the dwell to the read of
  its last word;
* lanes enable, from lanes_on at the core to the output of its ddc_clk
  synchronizer;
* CONTROL or target write, from AWVALID rising to the fall of the core's
  acknowledge, after which the response is given.

The table gives the count on the present design, in which every cycle is
hit. The count is not part of the sign-off runs, so a change of the clock
periods, the stream or the seed needs it again.

=========================  =======================  ========  ======  ===
Transfer                   Reset                    Clock     Cycles  Hit
=========================  =======================  ========  ======  ===
dwell handshake            core_rst_n, joint reset  core_clk  12      12
dwell handshake            ddc_rst_n                ddc_clk   9       9
last result push           core_rst_n, joint reset  core_clk  64      64
result push before tone 1  ddc_rst_n                ddc_clk   48      48
lanes enable falling       core_rst_n, joint reset  core_clk  4       4
lanes enable falling       ddc_rst_n                ddc_clk   3       3
CONTROL write              core_rst_n, axil_rst_n,  core_clk  8       8
                           joint reset
CONTROL write              ddc_rst_n                ddc_clk   7       7
lanes enable rising        core_rst_n, axil_rst_n,  core_clk  4       4
                           joint reset
lanes enable rising        ddc_rst_n                ddc_clk   3       3
target write               core_rst_n, axil_rst_n,  core_clk  8       8
                           joint reset
=========================  =======================  ========  ======  ===

The stepped sweeps have one or two tones, for which the model has no
vectors, so nearly every step checks only the status, the links and the
register file. A stale result word left by a reset shows only in the exact
sweeps that follow a reset in mid-push and at the end of the run.

A ddc reset ends a sweep only during its tones (specification, section
7.3). After the last result word is written it leaves the fit running and
sets no DDC_ERROR (14 of the 25 steps across the lanes enable falling), and
the edge at which the tones end is not visible at the ports, so the
testbench accepts either outcome there, with two checks. As the reset moves later, the outcome must change once, from
DDC_ERROR to a running fit. The first fit left running must end with DONE
set, DDC_ERROR clear and the same tap set as a one-tone sweep without a
reset, which the run sends first. The peak case's tone lies at zero
frequency, so every such sweep gives one set.

4.2 Bus clock phase cases
-------------------------

The table below maps each case of the design review on the bus clock phase
(Calibration Engine Design Review, cases C3 and P1 to P5) to the run that
drives it and the outcome that is checked. The rules of the events are
those of the Calibration Engine Interface document (section 1.6), and the
edges those of the specification (section 7.1). In every case the lock
model and the checks of section 3 hold as well.

========================  =============  ============================================  ==================================================
Case                      Run            Driven                                        Outcome checked
========================  =============  ============================================  ==================================================
C3, joint reset while     phase_reset,   core_rst_n and axil_rst_n asserted and        the first request accepted 24 to 26 edges after
the master runs           reset_length,  released in mid-traffic, twice in each half   the release; register bus outputs change only at
                          reset_steps    of the bus clock; all three at random points  rising edges of the bus clock; transfers cut by
                                         of a command in each half, and in each cycle  the reset are given up and every later one
                                         of the stepped transfers                      completes exactly once; reset values
C3, power-on release at   every run,     the power-on reset released with the bus      the ID read, or a SETTLE read raised at the first
each phase                phase_reset    clock high (seven runs) or low (five runs);   rising edge of the bus clock, accepted 24 to 26
                                         the bus clock stopped high or low through a   edges after the release or 26 to 28 after the
                                         reset of all three and started 0 to 6 edges   first alternating sample, once, with the right
                                         after the release                             value
C3, phase error in mid-   phase_error    the bus clock slipping by one edge and        as P1 and P2 below
traffic                                  axil_phase held, at other rates, random and
                                         in antiphase, each across transfers in
                                         progress
P1, joint release before  phase_reset    a reset of all three released 0 to 6 edges    the read accepted 26 to 28 edges after the first
the master's clock                       before the bus clock starts, stopped low and  alternating sample and completed once with the
starts                                   stopped high, with a read raised at its       reset value
                                         first rising edge
P1, slip and stop in      phase_error    slips and stops of 5 and 40 edges, low and    every transfer before and after the change
mid-traffic                              high, twice, in back-to-back reads and        completes exactly once; the first after it is
                                         writes with the idle span kept and the next   accepted 26 to 28 edges after the first
                                         transfer raised at its second rising edge     alternating sample; traffic reads give the reset
                                                                                       values
P1, one read at each      phase_error    one read raised at each of the six rising     the reads raised at the sixth to the third edge
offset from a slip                       edges of the bus clock before a slip and the  before the slip and at the second edge after it
                                         two after it, for a slip low and a slip       complete once with the ID value; those of the
                                         high, with a write raised at the second edge  second and first edges before and of the first
                                         after it                                      edge after lie in the idle span and are given up;
                                                                                       the write completes once
P2, axil_phase wrong      phase_error    held low and held high for 3, 9 and 40        nothing accepted while the lock holds the bus in
while the master runs                    cycles, at a half, a third and a quarter of   reset; only the transfers in progress at the first
                                         the rate, 0, 1, 0, 1, 0 repeated, random for  cycle are at risk (over the whole error for a run
                                         40 and 200 cycles, in antiphase for 4, 10,    in antiphase that locks), and every other
                                         18, 19, 24, 30 and 40 cycles, twice, each     completes exactly once; the first request after
                                         from a cycle with a transfer in progress      the error accepted 26 to 28 edges after the first
                                                                                       alternating sample; in antiphase for 30 and 40
                                                                                       cycles the outputs change at falling edges of the
                                                                                       bus clock, as the specification states
P3, joint reset at every  phase_reset    core_rst_n and axil_rst_n asserted and        the first request accepted 24 to 26 edges after
offset                                   released at 12 offsets 1 ns apart in a        the earlier release (27 allowed for a release
                                         core_clk period, in each half of the bus      within 1 ns of an edge); reset values. In the
                                         clock, and with one pin released 1 to 3       phase probe build no axil_clk phase is under
                                         cycles after the other                        12 ns and the divider is cleared at the edges
                                                                                       of the specification (section 4.3)
P4, test_mode in a joint  phase_reset    test_mode and scan_en set at the falling      as for the first cycle after a joint reset
reset                                    edge after the fourth rising edge of a reset  (section 4.1). In the phase probe build both
                                         of all three and cleared 2 to 20 cycles       mux inputs are low at each change, axil_clk
                                         later, the resets held 48 cycles more, in     follows core_clk in test mode and no phase is
                                         each half of the bus clock                    under 6 ns (section 4.3)
P5, timing of axil_phase  none           not a testbench case; axil_phase is driven    left to sign-off timing of the next routed layout
                                         at the falling edge of core_clk
========================  =============  ============================================  ==================================================

The sign-off runs printed the first accepted request at edge 24 or 25
after a joint release (196 joint resets) and at edge 26 or 27 after the
first alternating sample (80 phase events). In phase_error 70 transfers
were in progress at the first cycle of a phase error, and 65 of them were
given up at the cut. No transfer outside a window was lost or repeated.

4.3 Bus clock phases
--------------------

The phases of axil_clk are not visible at the ports, so they are measured
in a separate build (make axil-phase, script
tests/axil_phase/run_axil_phase.py). It inserts a probe into a copy of the
testbench, builds it with Verilator as the reset step count does (section
4.1) and runs phase_reset, phase_error, reset_length, reset_steps,
reset_axil and reset_core with the sign-off seeds at +period_ns=12. The probe prints every edge of the
design's axil_clk net (the output of the test clock mux, which clocks the
register file) and of core_clk with the sampled axil_phase, and every
change of the divider flop, the lock flag, test_mode, core_rst_n and
axil_rst_n. Every run must end in BENCH PASS, and a probe line that cannot
be read fails the check.

The rules below are those of the specification (sections 7.1 and 7.4) and
of the Calibration Engine Interface document (sections 1.5 and 1.6.1).

=====================  ==========================================================
Rule                   Checked
=====================  ==========================================================
Phase, func mode       every high and low phase 12 ns or longer, and outside a
                       joint reset one or two core_clk periods, never two
                       lengthened phases in a row
Edge, func mode        every axil_clk edge at a rising edge of core_clk
Divider                from the fifth edge on, axil_clk after each rising edge
                       is 0 from the third edge after the later assertion of a
                       joint reset to the second after the earlier release, the
                       inverse of the latest sample while the last four samples
                       alternate, and the inverse of its last level otherwise
Realignment            an edge at which the divider flop keeps its state outside
                       the clear, only while the lock flag is clear and never at
                       two edges in a row
test_mode change       inside a joint reset, from the fourth rising edge after
                       the later assertion, with core_clk, the divider and
                       axil_clk low, and the resets held 48 cycles more
Test mode              axil_clk equal to core_clk after every core_clk edge, and
                       no phase under 6 ns that includes test mode or a change
=====================  ==========================================================

The testbench changes test_mode just after a falling edge of core_clk, at
the same simulation time, so the levels after that edge are the ones judged.
The first four edges of a run are not judged by the divider rule, because
the samples and the joint reset synchronizers start at unknown values. The
table gives the figures of the present design, in which every run passes.
The joint resets include the power-on reset, and the four test_mode changes
of phase_reset are two settings and two clearings.

=============  ========  ======================  ======================  =====  ============
Run            Phases    Shortest high phase     Shortest low phase      Joint  Realignments
=============  ========  ======================  ======================  =====  ============
phase_reset    24,174    12.0 ns, test mode 6.0  12.0 ns, test mode 6.0  51     25
phase_error    31,754    12.0 ns                 12.0 ns                 1      82
reset_length   77,422    12.0 ns                 12.0 ns                 3      1
reset_steps    367,192   12.0 ns                 12.0 ns                 147    71
reset_axil     47,996    12.0 ns                 12.0 ns                 1      0
reset_core     128,674   12.0 ns                 12.0 ns                 1      1
=============  ========  ======================  ======================  =====  ============

The check takes about two minutes, nearly all of it the build. Its bad
input (make axil-phase-bad) is a patch to a copy of the RTL in which the
divider is inverted at the falling edge of core_clk where it should hold
for one edge. Every run still ends in BENCH PASS, and the check fails five
of the six runs with 6 ns phases and axil_clk edges off the rising edges of
core_clk. reset_axil has no realignment and passes.

5. Builds with other lane counts
================================

Review finding R6 is covered outside the sign-off runs, because the
sign-off testbench never overrides a parameter. A script copies the
testbench into the build folder with the dut instance given LANES = 2, 3
or 4, builds it with random initial values enabled and runs workload,
stalls, delay and fit_only from three seeds. Each seed gives another ddc_clk
phase and another random start state of every register and memory, and
+random_settle gives every sweep a random SETTLE from 0 to 300. The
expected sets are the same at every lane count, and the ID register must
report it (+lanes).

6. Commands
===========

The testbench is built with Verilator and run from the project root.

.. code-block:: sh

   M=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
   C=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
   verilator --binary --timing -Wno-fatal -j 8 --timescale 1ns/1ps \
     -DFUNCTIONAL -DUNIT_DELAY=#0 --top-module cal_engine_tb \
     -Mdir build/tb/obj -o sim tb/cal_engine_tb.sv -f rtl/files.f \
     $M/sky130_sram_2kbyte_1rw1r_32x512_8.v \
     $M/sky130_sram_1kbyte_1rw1r_32x256_8.v $C/primitives.v $C/sky130_fd_sc_hd.v
   build/tb/obj/sim +test=workload +period_ns=12
   scripts/run_lanes.sh
   make reset-count
   make axil-phase

The reset_steps run is listed with +verilator+rand+reset+2, the Verilator
option that gives every register and memory a random start value. The
plusargs below are read besides +test and +period_ns.

================  ==========================================================
Plusarg           Effect
================  ==========================================================
+seed=N           seed of the ddc_clk phase and of every random choice
                  (default drawn from the run's name)
+lanes=N          LANES expected in the ID register (default 2)
+random_settle    random SETTLE from 0 to 300 for every sweep of a case
+verbose          prints every accepted tap beat
+max_reports=N    number of BENCH FAIL lines printed (default 40)
================  ==========================================================

Runs that fail because of the design stay in the run list and are named in
the testbench's pending list with what fails.

7. Limits
=========

The testbench checks the engine at its ports only. Per-tone responses, the
Gram sums and the solver's intermediate values are covered through the
exact tap sets, and a fault that leaves every tap unchanged is not seen.
The physical findings of the design review (R1, R2, R7, R8, R11, R12) lie
outside the testbench and belong to the floorplan, crossing and clock-tree
checks. Scan shift is not exercised by these runs, and test_mode is set
only inside a joint reset (section 4.2).

axil_clk is not a port, so the testbench sees the divider only through the
register bus. While the lock holds the register bus in reset its outputs
are constant, so the alignment edges of the specification's table (3 and
5), a realignment and the length of any axil_clk phase are not seen. The
claims that a joint reset or a test_mode change gives no axil_clk phase
under 12 ns or 6 ns (review cases P3 and P4) are therefore not checked by
these runs. What they check is that the register bus leaves reset at the
specified edges with its outputs changing only at the edges of the
master's clock that axil_phase gives. The claims are checked instead by
the phase probe build of section 4.3, which reaches inside the design and
is not one of the sign-off runs.

That build is a zero-delay RTL simulation at a core_clk period of 12 ns. A
sliver that the real mux cell or skew between its inputs could give at a
test_mode change is not seen, and neither is a change close to a clock edge
in the synchronizers of the joint reset. No reset of these runs changes at
a core_clk edge, so the clear that starts or ends one edge late is not
exercised. Shift mode with the 40 ns scan clock is not run, and the gate
netlist is not simulated. Zero-delay simulation also cannot show the hold
and setup budget of axil_phase (case P5), which is left to sign-off timing.

8. Coverage
===========

The coverage check of sign-off measures the RTL at LANES = 2 over all
twelve runs (signoff run with --only coverage, which the quick sign-off of
CI includes). Both figures are above the bar of 90%.

==========  ======================  ===========
Measure     Covered                 Percentage
==========  ======================  ===========
Lines       2,317 of 2,328          99.5%
Branches    1,327 of 1,336          99.3%
==========  ======================  ===========

The random start state of reset_steps adds three places that no sequence
after reset reaches, because the count includes the cycles before the
power-on reset has acted. They are the port 0 read register of the SRAM
wrappers (its unreset enable flop starts at 1), a tap shift above 16 (from
the start value of the solver's tap shift) and a last dwell with fewer
groups than lanes (from the start value of the dwell index). The table
of unreached places below keeps them.

The NCO table entries that are not multiples of 8 are reached only by the
fine-grid sweep of the delay run, a response of exactly 32767 only by the
peak case, and tap saturation only by the third sweep of the delay run. The
test_mode arms of the reset muxes and of the reset synchronizers are
reached only by the test_mode change inside a joint reset in phase_reset.
The places that no run reaches after reset are listed below. None of them
is excluded from the count.

=============================  ==========================================================
Place                          Reason no run reaches it
=============================  ==========================================================
cal_sram_256x32.sv and         the port 0 read register; every instance ties we0 high, so
cal_sram_512x32.sv 47 and 48   port 0 never reads
demod_lane.sv 290, gram.sv     the default item of a state register; no transition
229, sequencer.sv 258,         produces an unused code
solver.sv 780
phasor_table.sv 161            the default item; the folded offset lies in 0 to 128 and
                               every value has its own item
sequencer.sv 221               DWELL_START with the acknowledge still high; the state is
                               entered only after dwell_clear or from SETTLE, and every
                               reset clears both sides of the handshake
sequencer.sv 240               DWELL_END waiting for the handshake; the handshake ends a
                               few cycles after the request, and a window closes at
                               least 33 instants after it
solver.sv 333 and 338          tap shifts below -14 or above 16; e_b is at least e_r + 1
                               and at most 1, because a b component is at most 128 x 2^23
solver.sv 978                  a tap shift of 0 or less, which needs e_b - e_r of 17 or
                               more; that takes about 128 tones with a response below
                               16 LSB against a near full-scale target, whose taps are
                               saturated and are not in the model's vector cases
table_write.sv 46              a last dwell with fewer groups than lanes, which needs
                               LANES = 3; the lane-count builds (section 5) run it
=============================  ==========================================================

9. Surviving mutants
====================

The mutant run of sign-off passes both bars, with 28 of 30 mutants caught
over all modules and 14 of 20 in control logic (run F12's sign-off). The
divider module is kept out of the draw and simulated as written, because
Yosys's reading of its blocking assignments would raise axil_clk after the
core_clk flops have updated. Two mutants, both SRAM read enables, were set
aside without proof by the sign-off rule for changes that reach only idle
memory pins, unused reads or scan mode, and redrawn. One mutant of control
logic, the lanes' result_half condition stuck at 0, was proved equivalent.
The eight mutants below survive. The missing reset of bit 3 of the result
FIFO's write pointer synchronizer survived in this run, and the run on the
first ECO stage's layout of F12, from the same RTL and bench, set it
aside: sign-off's analysis of a survivor need not finish on a design of
this size.

With each of the six survivors that the previous draw also had switched on
in turn, each of the twelve runs of that time, phase_reset and phase_error
among them, gave the same value at every output port at every rising edge
of core_clk and ddc_clk after the power-on reset as the unmutated design.
The runs were made from a start state of all ones, as in the mutant check,
and again from zeros. The values were compared by a hash of the port
values in a separate build of the testbench on the mutant netlist of the
mutant check. That comparison was not repeated for the present bench, and
the survivors in target_load and the result FIFO were not run through it. The reason given
for each survivor is reasoning from the RTL, not a proof.

The sequencer's cmd_held, inverted, takes a command after two samples of
cmd_valid in place of three. It survived the first draw after the
handover change, and the exact response edge of a command write (Interface
section 1.4, the ninth bus clock edge, where that mutant answers at the
eighth) now catches it in every run.

The table gives each survivor with that reason.

===================================================  ==========================================================
Mutant                                               Reason no run shows it
===================================================  ==========================================================
u_solver.u_mac.acc_b bit 7 inverted                  The bit lies far below the 2^30 of a reduction, so it
                                                     moves a result only through the carries of the next
                                                     additions, by a few hundred units of 2^-60 at most. A tap
                                                     changes only when a reduction boundary and then a tap
                                                     rounding boundary both fall inside that error.
u_sequencer.lanes_on stuck at 1 after an abort       The lanes gate stays open from a ddc reset that ends a
                                                     sweep until the next sweep ends, which changes power only.
u_solver.pending_row condition stuck at 1            The register is also loaded at the end of other items and
                                                     while the last step of an item waits. Only the cross term
                                                     after the last term of a row reads it, and the row changes
                                                     only at the end of an item, so every extra load before
                                                     that read gives the same row.
u_solver.stage_issue without reset                   The solver gate is open during a core reset
                                                     (specification, section 5.3), and the issue stage loads a
                                                     bubble while the solver is idle, so the flop clears at the
                                                     first edge in reset. Before that edge it can only start a
                                                     read of the solver store that nothing uses.
u_sequencer.tw_start without the acknowledge term    DWELL_START is entered from SETTLE after a finished
                                                     handshake or from DWELL_END after dwell_clear, and every
                                                     reset clears both sides of the handshake, so the
                                                     acknowledge is always low there.
u_solver.chan_done without reset                     The flop clears at the first edge in reset, as above,
                                                     while the sequencer that reads it is held in reset.
u_target_load word capture enable stuck at 1         The capture registers then load tgt_addr, tgt_data and
                                                     tgt_wmask at every edge. The register file changes those
                                                     only when it accepts a new target-window write, which
                                                     waits until the core has taken the previous word and its
                                                     acknowledge has fallen, so every macro write carries the
                                                     same word. Only the target table's port 0 pins change
                                                     while it is idle.
u_result_fifo write pointer synchronizer, bit 3,     A core reset opens the table write gate, so the second
second stage without reset                           stage takes the cleared first stage in reset. A ddc reset
                                                     alone leaves the gate closed and the stale bit held (the
                                                     reset_ddc run makes this case after a one-tone sweep),
                                                     but the bit is replaced at the first edge of the next
                                                     sweep, and the table writer pops the FIFO only after its
                                                     dwell start, many cycles later.
===================================================  ==========================================================
