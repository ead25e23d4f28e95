.. ===========================================================================
.. specification.rst    calibration engine specification
.. ===========================================================================

======================================
Calibration Engine (cal_engine)
======================================

1. Design
=========

The calibration engine measures the transfer function of the 16 receive
elements of a phased-array receiver with a stepped-tone sweep and fits an
8-tap complex FIR equalizer to each element. It is one flat block on
sky130hd with seven SRAM macros, clocked at 83.3 MHz (core_clk), 41.7 MHz
(axil_clk, divided from core_clk) and 61.44 MHz (ddc_clk, the converter
clock).

A sweep steps through up to 128 tones. For each tone the sequencer sends the
tone word to the cal-tone synthesizer, waits the settle time and opens one or
more dwells. During a dwell the demodulation lanes multiply each element's
samples by a quadrature NCO at the tone frequency and accumulate them. The
sums are scaled to 16-bit I/Q, cross to core_clk through the result FIFO and
are written to the transfer tables. After the last tone the Gram unit forms
the normal equations of each channel, the solver factors and solves them, and
the taps are written to the idle bank of the coefficient store. When all 16
channels are solved the banks swap and the new set is sent on the tap link.

The interface (ports, registers, link formats and the outcome of colliding
requests) is given in the Calibration Engine Interface document. This
document gives the function, the arithmetic, the units, the memories, the
clocks and resets, and the physical plan.

2. Sweep
========

2.1 Sample instants
-------------------

The sample stream carries four elements per beat, and TUSER gives the
element group (0 to 3) of the beat. One rotation is four beats, groups 0 to
3, of one sample instant. The instant index n is a 24-bit count kept in
ddc_clk. It is set to 2^24 - 1 by ddc_rst_n and is incremented by every
accepted beat of group 0, so the first group-0 beat after that reset belongs
to instant 0. A core reset alone leaves it counting. A beat of groups 1 to
3 belongs to the instant of the last accepted group-0 beat. The index wraps
modulo 2^24.

2.2 Tone word and phase
-----------------------

A tone is given by its 24-bit tone word (step). The same word is sent to the
synthesizer, steps the NCO and sets the phase step of the fit. The tone
frequency is step / 2^24 times the instant rate (one quarter of ddc_clk at
full rate).

The NCO is phase-coherent with the instant index. Its phase at instant n is

   theta(n) = (step * n) mod 2^24

and it is never cleared at a tone change. The synthesizer must generate the
tone with the same convention, so that its output at instant n has the phase
2 pi theta(n) / 2^24 (phase-coherent hopping against the converter's sample
count, see the integration notes). A fixed time offset between the
synthesizer and the stream then appears as a common delay of every element,
and the settle time and the dwell position have no effect on the measured
phase.

2.3 Sequence
------------

A sweep runs as follows.

1. START_SWEEP copies the sweep settings (TONES, SETTLE, DWELL, SHIFT) into
   core registers, clears DONE, DDC_ERROR and TARGET_DROPPED, sets BUSY and
   sets the lanes enable.
2. For each tone k from 0 to TONES_M1 the sequencer reads the tone word from
   word 128 + k of the target table and sends it on the tone link.
3. After the tone handshake it waits SETTLE core_clk cycles.
4. It then runs ceil(4 / LANES) dwells, one after another. Dwell d covers the
   groups d * LANES to min(4, (d + 1) * LANES) - 1, one group per lane. Each
   dwell is started by a request to ddc_clk and ends when all of its result
   words have been written to the transfer tables.
5. After the last tone the lanes enable is cleared and the fit runs on
   channels 0 to 15 (section 4). From this step on a ddc reset no longer
   ends the command (section 7.3).
6. When the taps of channel 15 are written, the sequencer requests the bank
   swap, clears BUSY and sets DONE.

START_FIT runs steps 5 and 6 alone, on the present contents of the transfer
tables and of the target table, with the TONES and LOAD_SHIFT settings
copied at the start.

2.4 Dwell
---------

The dwell request carries the tone word, the dwell index d, the dwell length
DWELL_M1 and the result shift. When the ddc side sees the request it records
the present instant index n_snap and sets the opening instant

   n_open = (n_snap + 32) mod 2^24.

The lead of 32 instants gives the NCO time to compute theta(n_open) with a
sequential multiplier (at least 32 ddc_clk cycles pass before instant n_open,
because every instant takes at least one cycle). The window holds the
instants n_open to n_open + DWELL_M1. It closes when the group-0 beat of
instant n_open + DWELL_M1 + 1 is accepted, so the stream must keep running
until then. Each lane then scales its sums and pushes them into the result
FIFO.

During a dwell a beat is used by a lane when its instant lies in the window
and its group belongs to the dwell. Other beats are accepted and dropped.
While the ddc-side dwell flag is low, s_axis_tready is high and every beat is
accepted and dropped.

3. Demodulation arithmetic
==========================

3.1 NCO table
-------------

The NCO and the demodulation lanes use a 1024-point table indexed by the top
10 bits of the phase, i = theta[23:14]:

   C(i) = floor(2047 * cos(2 pi i / 1024) + 0.5)
   S(i) = floor(2047 * sin(2 pi i / 1024) + 0.5)

Both are 12-bit signed values in -2047 to 2047.

3.2 Lane products and sums
--------------------------

For an element sample (I, Q) of instant n, with C = C(i(n)) and S = S(i(n)),
the lane forms the product with the conjugate NCO:

   pI = I * C + Q * S
   pQ = Q * C - I * S

and adds it to the element's two 40-bit accumulators, which are cleared when
the window opens. With at most 16,384 instants a window, no sum overflows.

3.3 Scaling
-----------

The result of an element is

   rI = sat16(rnd(accI, SHIFT)),  rQ = sat16(rnd(accQ, SHIFT))

where SHIFT is RESULT_SHIFT (0 to 31), rnd(x, 0) = x, rnd(x, s) =
floor((x + 2^(s-1)) / 2^s) for s > 0, and sat16 clamps to -32768 to 32767.
The result word is {rQ[15:0], rI[15:0]}.

3.4 Result order
----------------

After a dwell closes, the active lanes push their results in lane order,
elements 0 to 3 of each lane, so a dwell gives 4 words per active lane (16
at LANES = 4). Word m of dwell d belongs to group g = d * LANES + m / 4 and
element j = m mod 4, which is element 4g + j of the array. The core side
writes it to transfer table g at address {j[1:0], k[6:0]} for tone k.

4. Fit arithmetic
=================

4.1 Model
---------

Channel c (element c, table g = c / 4, element j = c mod 4) has a measured
response H(k) for each tone k and a target T(k) (word k of the target
table), both 16-bit complex. The equalizer is a causal 8-tap FIR, whose
response at the tone's angular step w_k = 2 pi step_k / 2^24 is

   E(k) = sum over n = 0..7 of c[n] * exp(-j w_k n).

The fit minimizes the sum over k of ``|H(k) E(k) - T(k)|^2``. Row k of the
regression matrix is H(k) exp(-j w_k n), n = 0..7, so the normal equations
R c = b are

   R[m][n] = r[m - n],  r[d] = sum_k \|H(k)\|^2 exp(+j w_k d),  r[-d] = conj(r[d])
   b[m]    = sum_k conj(H(k)) T(k) exp(+j w_k m)

and R is Hermitian Toeplitz. A pure delay of one instant (T(k) = H(k)
exp(-j w_k)) gives c[1] = 1 and every other tap zero.

4.2 Gram accumulation
---------------------

For each tone k the Gram unit computes, with H = (hI, hQ), T = (tI, tQ) and
floor shifts throughout:

   p  = hI^2 + hQ^2;            p' = floor(p / 2^8)
   qI = hI*tI + hQ*tQ;          qI' = floor(qI / 2^8)
   qQ = hI*tQ - hQ*tI;          qQ' = floor(qQ / 2^8)

For d = 1 to 7 the phasor P_d = (Pc, Ps) comes from a 1024-point table at
index i_d = ((d * step_k) mod 2^24) >> 14:

   Pc(i) = floor(32767 * cos(2 pi i / 1024) + 0.5)
   Ps(i) = floor(32767 * sin(2 pi i / 1024) + 0.5)

and the accumulators take

   r[d] += (floor(p' \* Pc / 2^15), floor(p' \* Ps / 2^15))
   b[d] += (floor((qI'\*Pc - qQ'\*Ps) / 2^15), floor((qI'\*Ps + qQ'\*Pc) / 2^15))

while r[0] += (p', 0) and b[0] += (qI', qQ'). That is 16 multiplier
operations a tone (p, q and seven of each kind), 2,048 a channel at 128
tones. The 16 complex accumulators are 40 bits signed and are cleared at the
start of each channel. The accumulate step is one cycle (select, 40-bit
add, clear), with nothing else in the loop.

4.3 Hand-off
------------

The r set and the b set are each normalized by a block exponent before they
are written to the solver store. For a set of components x, mag(x) = x for
x >= 0 and mag(x) = -x - 1 otherwise, M is the bitwise OR of mag(x) over the
set, and

   e = bitlength(M) - 30,  clamped to -30 ... 9

(bitlength(0) = 0). Each component is stored as x >> e for e >= 0 (floor)
or x << -e for e < 0, a 32-bit signed word from -2^30 to 2^30 - 1. The r
set gives e_r = e. The b set gives e_b = max(e, e_r + 1), because the
solver's coefficient c (section 4.4) is the tap times 2^(e_r - e_b), and a
tap inside the Q2.13 range must not saturate it. The 32 words go to one
half of the solver store (section 6), and e_r and e_b pass to the solver
with the channel.

4.4 Solver
----------

The solver works on 32-bit signed fixed-point values with 30 fractional bits
(Q2.30) and 64-bit accumulators with 60 fractional bits. In the steps below
a reduction from an accumulator is acc >> 30 (floor) followed by sat32, a
clamp to -2^31 to 2^31 - 1. Complex products are formed from real products
into the accumulator. The normalized inputs are r[d] and b[d] (section 4.3)
and the load shift is LOAD_SHIFT (0 to 31).

Diagonal loading:

   R'[j][j] = r[0].re + (r[0].re >> LOAD_SHIFT),  R'[i][j] = r[i - j] for i > j

Cholesky factorization, for j = 0 to 7:

1. acc = R'[j][j] << 30, minus \|L[j][k]\|^2 for k < j (each term
   L.re^2 + L.im^2).
2. dj = max(reduce(acc), 1).
3. Normalize: if dj >= 2^30 then f = dj >> 2 and kj = -1; otherwise kj is the
   smallest k >= 0 with dj << 2k >= 2^28, and f = dj << 2kj. Then f lies in
   2^28 to 2^30 - 1.
4. Reciprocal square root of f by Newton's method: y0 = SEED[f >> 26]
   (index 4 to 15), then three times

      t = sat32((y * y) >> 31)
      u = sat32((f * t) >> 30)
      v = 3 * 2^29 - u
      y = sat32((y * v) >> 30)

   with SEED[m] = min(2^31 - 1, floor(2^30 / sqrt((m + 0.5) / 16) + 0.5)).
   The result mj = y approximates 2^30 / sqrt(f / 2^30), so that
   1 / sqrt(dj / 2^30) = (mj / 2^30) * 2^kj.
5. For i = j + 1 to 7: acc = R'[i][j] << 30, minus L[i][k] * conj(L[j][k])
   for k < j; x = reduce(acc) for each component; L[i][j] = sat32((x * mj)
   >> (30 - kj)) for each component.

Forward substitution (L y = b), for i = 0 to 7: acc = b[i] << 30 minus
L[i][k] * y[k] for k < i; x = reduce(acc); y[i] = sat32((x * mi) >> (30 -
ki)) for each component.

Back substitution (L^H c = y), for i = 7 down to 0: acc = y[i] << 30 minus
conj(L[k][i]) * c[k] for k > i; x = reduce(acc); c[i] = sat32((x * mi) >>
(30 - ki)) for each component.

Taps: with s = 17 + e_r - e_b, each component of each tap is

   tap = sat16(rnd(c, s))  for s > 0,   tap = sat16(c << -s)  for s <= 0

which is the tap in Q2.13 (8192 is 1.0). The tap word is {tapQ[15:0],
tapI[15:0]}.

The 64-bit accumulator wraps modulo 2^64. It stays in range unless the
loaded matrix is close to singular (fewer tones than taps with LOAD_SHIFT
of 12 or more, for example), and then L, y or c saturate as well. Because
the wrap is modular, the order of the multiply-accumulate steps inside one
accumulator is free.

4.5 Fit schedule
----------------

The Gram unit runs channels 0 to 15 in order. The hand-off of channel c
starts only when the solver has finished channel c - 1, and the Gram unit
holds its accumulators until then. The solver solves channel c while the
Gram unit accumulates channel c + 1, and writes the 8 taps to the idle bank
of the coefficient store. The figure fit_cycles is the largest number of
core_clk cycles from the start of a channel's Gram accumulation to the last
write of its taps, in a 128-tone sweep. It must not exceed 4,400, and the
register FIT_SPAN gives it for the last fit.

A channel's span is counted in core_clk edges from its first accumulation
cycle to the cycle in which its last tap is written. The schedule does not
depend on the data. When the solver has finished the previous channel
before the Gram unit reaches the hand-off, which holds for T = TONES_M1 + 1
of 58 or more, the span is the sum of the phases in the table below.

====================  ===============  =======
Phase                 Cycles           T = 128
====================  ===============  =======
Accumulation          16 T + 11        2,059
Drain and exponents   24               24
Hand-off              34               34
Solve                 955 + a          958
Span                  16 T + 1024 + a  3,075
====================  ===============  =======

The accumulation starts with 12 lead positions (4 to 15) that fetch the
first tone and ends at position 14 of the last of T slots. The drain
empties the multiplier pipeline in 6 cycles, the exponent scan reads the 16
accumulators in 16, and the exponent and the check of solver_ready take one
cycle each. The hand-off writes 32 words and takes 2 more cycles to pass
ho_done to the solver. The solve runs from the load step to the last tap
write, in the stages below. Column j forms the pivot of row j with its
reciprocal square root, the entries L[i][j] below it and the forward step
y[j].

====================================  ============================
Solve stage                           Cycles
====================================  ============================
Load step                             1
Column 0                              83 + a
Columns 1 to 7                        78, 90, 100, 102, 98, 86, 77
Back substitution and tap rounding    240
Solve                                 955 + a
====================================  ============================

The Newton steps of section 4.4 issue on every fifth cycle of the solver
clock, in a frame that core_rst_n clears. That clock runs only in a fit and
in core reset (section 5.3). Column 0 waits a = 0 to 4 cycles for the
frame, and the rest of the solve is then locked to it, so the last tap of
every channel is written on the same phase of the frame. With f the phase
of the channel's first accumulation cycle (solver clock edges since the
core reset, modulo 5),

   a = (3 - f - T) mod 5

Channel 0 starts at f0 = 2 in the first fit after a core reset and at f0 = 4
in every later fit, because two solver clock edges pass between the last
tap write of one fit and the first accumulation cycle of the next. Channel
c starts c (16 T + 67) cycles after channel 0, so its phase is
(f0 + c (T + 2)) mod 5.

At 128 tones T + 2 is a multiple of 5, so every channel has the phase of
channel 0. fit_cycles is therefore 3,075 in the first fit after a core reset
(a = 3) and 3,073 in every later fit (a = 1). When T + 2 is not a multiple
of 5 the 16 channels take every phase, and FIT_SPAN is 16 T + 1028 (2,052
at 64 tones). Below 58 tones the Gram unit waits for the solver before the
hand-off, so the span no longer follows T. FIT_SPAN is then 1,947 to 1,953
cycles, the value within that range depending on the phase of the solver
frame.

5. Units
========

5.1 Unit list
-------------

The table lists the units with their clock and regional gate. Every unit is
one module in its own file.

==================  ====================================================  =====================  ===============
Instance            Function                                              Clock                  Gate
==================  ====================================================  =====================  ===============
u_stream_in         AXI4-Stream slave, input register, lane dispatch      ddc_clk                lanes (tready
                                                                                                 logic ungated)
u_nco               instant count, dwell window, phase, NCO table         ddc_clk                none
gen_lane[i].u_lane  complex multiplier, 8 accumulators, scaling, push     ddc_clk                lanes
u_result_fifo       16 x 32 asynchronous FIFO, Gray pointers              ddc_clk / core_clk     lanes / table
u_sequencer         sweep state machine, tone link, dwell request,        core_clk               none
                    gate enables, FIT_SPAN
u_target_load       target table port 0 from the register file            core_clk               none
u_table_write       result FIFO to transfer tables                        core_clk               table
u_gram              complex multiplier, phasor table, 16 accumulators,    core_clk               gram
                    hand-off
u_solver            Cholesky, reciprocal square root, substitution,       core_clk               solver
                    tap rounding
u_coef_out          bank select, bank swap, tap link                      core_clk               coef
u_regs              AXI4-Lite slave, configuration and status             axil_clk               none
u_clock_div         axil_clk divider aligned to axil_phase, test clock    core_clk               none
                    mux
==================  ====================================================  =====================  ===============

The wrappers are cal_sram_512x32 (u_xfer0 to u_xfer3), cal_sram_256x32
(u_target, u_solver_store, u_coef_store), cal_clock_gate (u_gate_table,
u_gate_gram, u_gate_solver, u_gate_coef, u_gate_lanes), cal_sync (two-flop
synchronizer, stages sync_stage1 and sync_stage2), cal_reset_sync (reset
synchronizer with test bypass) and cal_clock_mux. LANES (2 to 4) is the
parameter of cal_engine. It is 2 in this implementation, because the trial
synthesis put the design at 4 lanes well above the planned 36,000 cells
(section 8). A tone then takes two dwells, and LANES = 3 would cost more
area for no fewer dwells.

5.2 SRAM wrapper timing
-----------------------

A wrapper port takes en, we, wmask, addr and wdata at a clock edge N. A read
word appears at the macro output after the falling edge of cycle N and is
registered in the wrapper at edge N + 1, with no logic before that flop
(apart from its hold enable). The wrapper's rdata holds the last word read
until the next read on that port.

5.3 Gate enables
----------------

The core gate enables are decoded in one cycle from the sequencer's state
register: table write during a sweep, Gram and solver during a fit, and
coefficient output while a set is being sent or a swap is pending. The lanes
enable is one flop of the sequencer's state register (lanes_on). It passes a
two-flop synchronizer in ddc_clk placed next to the lanes gate. In shift
mode scan_en opens every gate through its SCE pin.

Every gate is also held open while the reset of its region is asserted. The
core gates take this from a flop of the sequencer's state register
(reset_open), which is set while core_rst_n is asserted and cleared on the
first core_clk edge after the release. The lanes gate is open while the
lanes are held in reset, by ddc_rst_n or by core_rst_n through its ddc_clk
synchronizer. A gated flop must see clock edges during its reset, because a
reset net that starts low has no falling edge, and a simulation from a
random start state would otherwise leave the flop at that state.

5.4 Wrappers
------------

The wrappers have the ports below. Every unit instantiates them rather than
kit cells or macros.

===============  =================================================================================
Module           Ports
===============  =================================================================================
cal_sync         clk, rst_n, d, q (one bit, flops sync_stage1 and sync_stage2, reset to 0)
cal_reset_sync   clk, rst_n_in, test_mode, rst_n_out (asserts at once, releases after two
                 rising edges through sync_stage1 and sync_stage2, passes rst_n_in in test mode)
cal_clock_gate   clk, enable, test_enable, gated_clk (cell u_cell, sky130_fd_sc_hd__sdlclkp_4)
cal_clock_mux    clk0, clk1, select, clk_out (cell u_cell, sky130_fd_sc_hd__mux2_4, clk1 when
                 select is 1)
cal_sram_512x32  clk0, en0, we0, wmask0[3:0], addr0[8:0], wdata0[31:0], rdata0[31:0],
                 clk1, en1, addr1[8:0], rdata1[31:0] (macro u_macro)
cal_sram_256x32  as cal_sram_512x32 with addr0[7:0] and addr1[7:0]
===============  =================================================================================

5.5 Unit interfaces
-------------------

The signals between units are listed below. Every signal is active high and
synchronous to the clock of its source unit, except where noted. A pulse is
high for one cycle of that clock.

The register file and the core side use these signals. Paths between them
are synchronous, because axil_clk is divided from core_clk. At an edge that
both clocks share, each side takes the other's value from before that edge.
The divider is written with blocking assignments, so that RTL simulation
behaves as the netlist does and raises axil_clk before any core_clk flop
takes its new value.

======================  ===========  ==========================================================
Signal                  From, to     Function
======================  ===========  ==========================================================
cfg_tones_m1[6:0]       regs, core   TONES_M1
cfg_settle[15:0]        regs, core   SETTLE
cfg_dwell_m1[13:0]      regs, core   DWELL_M1
cfg_result_shift[4:0]   regs, core   RESULT_SHIFT
cfg_load_shift[4:0]     regs, core   LOAD_SHIFT
cmd_valid, cmd_fit      regs, seq    command held (cmd_fit = 1 for START_FIT) until cmd_ack
cmd_ack                 seq, regs    four-phase acknowledge, high until cmd_valid falls
tgt_valid               regs, load   target word held with tgt_addr[7:0], tgt_data[31:0] and
                                     tgt_wmask[3:0] until tgt_ack
tgt_ack                 load, regs   four-phase acknowledge
st_busy, st_done,       seq, regs    STATUS fields
st_ddc_error,
st_sending, st_bank,
st_target_dropped
st_fit_span[15:0]       seq, regs    FIT_SPAN
axil_rst_core_n         top, core    axil_rst_n synchronized to core_clk
======================  ===========  ==========================================================

The sequencer and the core units use these signals.

========================  ============  ======================================================
Signal                    From, to      Function
========================  ============  ======================================================
busy                      seq, load     target writes are discarded while high
target_dropped            load, seq     pulse, a target write was discarded
tgt1_en, tgt1_addr[7:0]   seq, target   target port 1, driven from gram_tgt_en and
                                        gram_tgt_addr[7:0] during a fit
tw_start, tw_tone[6:0],   seq, table    pulse, a dwell of tone tw_tone and index tw_index
tw_index[1:0]                           starts
tw_done                   table, seq    pulse, all result words of the dwell are written
fit_start,                seq, gram     pulse, fit of TONES_M1 + 1 tones
fit_tones_m1[6:0]
fit_load_shift[4:0]       seq, solver   LOAD_SHIFT copied at the command
gram_chan_start           gram, seq     pulse, Gram accumulation of a channel starts
chan_done                 solver, seq   pulse, the last tap of a channel is written
fit_done                  solver, seq   pulse, the last tap of channel 15 is written
ho_we, ho_addr[4:0],      gram, solver  hand-off write of one word into the half of
ho_data[31:0]                           channel ho_channel
ho_done, ho_channel[3:0]  gram, solver  pulse, hand-off complete, with the exponents
ho_er[5:0], ho_eb[5:0]
solver_ready              solver, gram  the solver can take a hand-off
swap_req                  seq, coef     pulse, swap banks after the present set
active_bank               coef, solver  bank being sent, the solver writes the other
                          and seq       (seq passes it on as st_bank)
swap_pending              coef, seq     a swap is waiting
set_done                  coef, seq     pulse, the last beat of a set is accepted
en_table, en_gram,        seq, gates    gate enables
en_solver, en_coef
lanes_on                  seq, sync     lanes enable, one flop
ddc_in_reset              top, seq      ddc_rst_n asserted, synchronized to core_clk
========================  ============  ======================================================

The ddc side and the core side use these signals.

=======================  ============  ======================================================
Signal                   From, to      Function
=======================  ============  ======================================================
dwell_req                seq, nco      four-phase request, one flop, synchronized in ddc_clk
dwell_step[23:0],        seq, nco      dwell data, stable from before dwell_req rises until
dwell_index[1:0],                      dwell_ack falls, loaded in ddc_clk after the
dwell_len_m1[13:0],                    synchronized request
dwell_shift[4:0]
dwell_ack                nco, seq      four-phase acknowledge, one flop, synchronized in
                                       core_clk
fifo_rd                  table, fifo   pop one word (core_clk, table gate)
fifo_rdata[31:0],        fifo, table   head word and empty flag
fifo_empty
=======================  ============  ======================================================

6. Memories
===========

The memories are kit macros. The table gives their contents and owners.

===============  ======================================  ========================================  =====================================  ==============================
Instance         Macro                                   Contents                                  Port 0 (read-write) owner, clock       Port 1 (read) owner, clock
===============  ======================================  ========================================  =====================================  ==============================
u_xfer0..3       sky130_sram_2kbyte_1rw1r_32x512_8       elements 4g to 4g+3, address {j, k}       u_table_write, table gate              u_gram, gram gate
u_target         sky130_sram_1kbyte_1rw1r_32x256_8       words 0-127 target, 128-255 tone plan     u_target_load, core_clk                u_sequencer and u_gram, core_clk
u_solver_store   sky130_sram_1kbyte_1rw1r_32x256_8       two halves of 128 words                   u_solver (hand-off writes from         u_solver, solver gate
                                                                                                   u_gram pass through it), solver gate
u_coef_store     sky130_sram_1kbyte_1rw1r_32x256_8       two banks, 16 channels x 8 taps           u_solver, solver gate                  u_coef_out, coef gate
===============  ======================================  ========================================  =====================================  ==============================

The solver store half h = c mod 2 holds, from word 128h: r[0..7] at words 0
to 15 (real part at 2d, imaginary at 2d + 1), b[0..7] at words 16 to 31 in
the same way, and the solver's own L and y values in words 32 to 127. The
coefficient store bank B holds tap t of channel c at word 128B + 8c + t.

Port 1 of the target table serves the sequencer during a sweep and the Gram
unit during a fit, which never overlap. No macro port is written and read
at one address in one cycle by the two ports.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed below with their SDC names.

==========  ==============================================  =========  ======
Clock       Source                                          Period     Mode
==========  ==============================================  =========  ======
core_clk    port core_clk                                   12.0 ns    func
axil_clk    divide-by-2 of core_clk, test clock mux output  24.0 ns    func
ddc_clk     port ddc_clk                                    16.276 ns  func
scan_clk    ports core_clk and ddc_clk                      40.0 ns    shift
==========  ==============================================  =========  ======

axil_clk is the output of one divider flop, which changes only at rising
edges of core_clk and drives the test clock mux with no logic between them.
In shift mode test_mode selects core_clk in place of the divider output.

The divider is cleared only during a joint reset, while core_rst_n and
axil_rst_n are both asserted, so that a reset of one domain never stops
axil_clk. Each reset reaches the clear through a two-flop synchronizer on
core_clk, so the clear takes effect at the third rising edge of core_clk
after the later assertion and ends at the third after the earlier release,
or one edge later for a change close to an edge. A joint reset therefore
holds axil_clk low and never shortens a phase of it.

The divider follows the bus clock phase input axil_phase (Calibration Engine
Interface, section 1.6). The pin is registered on ungated core_clk and passes
three more flops, so the divider sees the last four samples. When they
alternate (0101 or 1010), the divider's next state is the inverse of the
latest sample, which is the next state of the master's clock. Otherwise the
divider toggles. An aligned divider equals the latest sample, so with a
correct input it toggles at every edge. A divider in antiphase keeps its
state for one edge, which lengthens that phase of axil_clk to 24 ns and
brings it into phase. A hold at the next edge as well would need the two
latest samples to be equal, and such samples end the alignment, so no two
phases in a row are lengthened, whatever axil_phase does.

A lock flag holds the register bus in reset until the alignment is proven.
It is set at the edge at which the divider takes the master's next state for
the 16th time in a row, which needs 19 alternating samples. It is cleared at
the first edge at which the divider does not take it, which is the edge
after the first two equal samples, and during a joint reset. The flag joins
axil_rst_n ahead of the register bus reset synchronizer (section 7.3). Its
fall resets the register file at once, and its rise releases the register
file through the two flops of the synchronizer. A realignment comes at least
four edges after two equal samples, so it always falls while the flag is
clear and the register bus is in reset. The flag is taken from the samples
and not from the divider, because the divider takes its clock from the
trunk beside the root (section 7.5) and would race into a leaf flop.

The sample flops and the two joint reset synchronizers have no reset, and
the lock flag with its counter is cleared only by the joint reset. A reset of
either domain leaves them running, and every reset lasts at least 48 core_clk
periods with the clocks running, so the samples are real when a joint reset
ends.

The table gives the rising edges of core_clk after which axil_clk is in
phase with the master's clock, the lock flag is set and a request that waits
for the register bus is accepted. After a joint reset, edge 1 is the first
rising edge after the earlier release, and the first row holds when
axil_phase has followed its rule for at least four cycles before it.
Otherwise edge 1 is the edge that takes the first sample of a run of
alternating samples, as after a phase change of the master's clock, a start
of that clock or a phase error, and after a joint reset released during one
of them. The range of the last column comes from the phase of axil_clk at
the lock and from the reset synchronizer, which can take the release one
axil_clk edge late. A release of a joint reset close to an edge can add one
edge to every column.

===============================  ==========  ==========  ========================
Event                            In phase    Lock set    Request accepted
===============================  ==========  ==========  ========================
Joint reset released             3           18          24 to 26
Run of alternating samples       5           20          26 to 28
core_rst_n or axil_rst_n alone   unchanged   unchanged   as after that reset alone
===============================  ==========  ==========  ========================

When axil_rst_n is released after the lock, the register bus leaves reset as
after an axil reset alone. Note that the engine judges axil_phase only by its
samples, so an input that alternates in antiphase to the master's clock
aligns axil_clk to itself.

7.2 Crossings
-------------

Signals between ddc_clk and core_clk cross in these places only: the result
FIFO pointers (Gray coded, two-flop synchronizers), the dwell request and
acknowledge (four-phase, each through a two-flop synchronizer, with the
dwell data held stable by the sequencer from before the request until the
acknowledge falls), the lanes enable (one source flop, two-flop
synchronizer), and the reset synchronizers. Paths between core_clk and
axil_clk are synchronous.

7.3 Resets
----------

The three resets are active low and asynchronous. Each is released through
a two-flop synchronizer in its own domain.

=============  ===================================================================
Reset          Clears
=============  ===================================================================
core_rst_n     every core_clk register but those of the divider (section 7.1),
               the core side of both crossings at once, and the ddc side of both
               crossings through a ddc_clk synchronizer
ddc_rst_n      every ddc_clk register, the ddc side of both crossings at once,
               and the core side of both crossings through a core_clk
               synchronizer
axil_rst_n     every axil_clk register (the register file, but not STATUS and
               FIT_SPAN, which are core registers), and together with
               core_rst_n the divider flop and its lock flag (section 7.1)
=============  ===================================================================

The register bus reset synchronizer also takes the lock flag of the divider
(section 7.1). A fall of the flag acts on the register file as an assertion
of axil_rst_n does. The core's synchronized copy of axil_rst_n does not follow
the flag, and the rule below keeps a command whole or dropped all the same.

A foreign reset reaches a domain only through a synchronizer, so that it
asserts on a clock edge of the receiving domain and no live logic sees a
register clear at an arbitrary time. A ddc reset during the tones of a
sweep (steps 1 to 4 of section 2.3) ends the sweep with DDC_ERROR set and
BUSY cleared, and no fit follows. The tones end at the core_clk edge at
which the last result word of the last dwell has been written and the lanes
enable is cleared. From that edge on the command needs nothing from
ddc_clk, so a ddc reset leaves the fit and the tap set running, sets no
DDC_ERROR, and DONE is set when the fit ends, as after a sweep without a
reset. The same holds for a ddc reset during a START_FIT. The ddc reset
reaches the sequencer through a two-flop core_clk synchronizer, and that
edge is not visible at the ports, so a ddc reset near the end of the last
dwell can give either outcome. A core reset ends any sweep or
fit and clears the lanes enable, and every core gate closes on the first
cycle after it ends (section 5.3). STATUS and FIT_SPAN are core registers:
core_rst_n clears them, and axil_rst_n and ddc_rst_n leave them (a ddc
reset during the tones sets DDC_ERROR). The register file keeps its other
contents through a core or ddc reset. An axil reset restores the reset
values of TONES, SETTLE, DWELL and SHIFT and leaves a running sweep alone,
because the sweep settings were copied at its start. No reset changes the
contents of the memories.

Commands and target-table writes from the register file are held until the
core acknowledges them. The register bus reset and the lock flag clear
cmd_valid, cmd_fit, tgt_valid and the settings at any instant, so the core
reads cmd_valid, cmd_fit and tgt_valid through one sample flop each and acts
on those flops alone. The settings are copied one edge after a command is
first sampled, and the command is taken when it has been sampled at three
consecutive core_clk edges. The target word, which no reset clears, is
captured one edge after the write is first sampled, and the write is taken
when it has been sampled at two consecutive edges. A command or target write
cut short by axil_rst_n or by the lock flag is therefore taken whole or
dropped. A core reset clears cmd_ack and tgt_ack at any instant in the same
way, so the register file reads each of them through one sample flop. The
core takes nothing while its synchronized copy of axil_rst_n is asserted.

Each reset must be held asserted for at least 48 core_clk periods (576 ns),
with the clocks running. That covers the two synchronizer stages of every
clock the reset reaches (ddc_clk and axil_clk included) and the clearing of
the dwell handshake. No port accepts a transfer while the logic behind it is
in reset: s_axis_tready is low during ddc reset, tone_valid and tap_valid
are low during core reset, and the register bus accepts nothing during axil
reset or while the lock flag is clear.

7.4 Modes
---------

The functional mode has test_mode = 0 and scan_en = 0. The shift mode has
test_mode = 1 and scan_en = 1. In shift mode test_mode bypasses the divider,
the lock flag and the reset synchronizers, and scan_en opens every clock
gate. test_mode changes only during a joint reset, as the Calibration Engine
Interface states (section 1.5). Full scan uses 8 chains, none crossing a
clock domain and none ending on a synchronizer's first stage. Capture is not
a timed mode.

Every flop is on a chain but the divider flop, whose output is the register
bus clock. The bus clock phase samples, the lock flag with its counter and
the joint reset synchronizers are scanned, and the lock flag observes the
sample logic. The scan test misses the divider flop, its two next-state
gates, the divided input of the test clock mux and the gate that joins the
lock flag to axil_rst_n, which test_mode holds open in shift mode. That is
one flop and about three cells. A fault there shows in functional test as a
register bus that never leaves reset, or as an axil_clk that does not follow
axil_phase.

7.5 Clock trees
---------------

The core_clk and ddc_clk trees start at their ports, and the five regional
gates sit on their trunks. The axil_clk sinks belong to the core_clk tree,
because axil_clk is divided from core_clk at the root. A sink is every flop
clock pin and every SRAM clock pin (clk0, clk1). The latency of a sink is
measured from the rising edge at the root port, with propagated clocks and
the 5% OCV derates. The insertion delay of a tree is its largest late
latency, and its skew is the spread of the sinks' latencies, each taken
midway between its early and late value. A gate's clock arrival is the
latency at its CLK pin and must lie in the window both early and late. A
gate that is split into copies on one enable net counts as one regional
gate, and every copy is held to the window.

The targets below hold in the functional mode at ss_100C_1v60.

=============================================  ===============================
Target                                         Limit
=============================================  ===============================
core_clk and axil_clk insertion delay          3.5 ns or less
core_clk and axil_clk skew                     0.6 ns or less
ddc_clk insertion delay                        3.0 ns or less
ddc_clk skew                                   0.5 ns or less
Clock arrival at each regional gate            1.2 ns to 1.6 ns
Flops behind a regional gate                   85% or more of all flops
=============================================  ===============================

7.6 Clock-path slew limit
-------------------------

Sign-off holds every register clock pin to 150 ps of slew at tt_025C_1v80,
while the trees are built and checked at ss_100C_1v60. The slow-corner
limit follows from the ratio of output transition at ss to that at tt of
the cells that drive the clock nets (the tree buffers clkbuf_4, clkbuf_8
and clkbuf_16, and the gate sdlclkp_4), at the same input transition and
load. The trunk's clkinv_8 and clkinv_16 repeaters drive no register clock
pin, so they do not enter the ratio, and their pins are held to the same
slow-corner limit. The kit's NLDM tables are interpolated bilinearly, each corner on its
own indices. The table gives the ratio over input transitions of 0.05 to
0.3 ns and loads of 20 to 200 fF, and at the load where the worse edge
reaches 150 ps at tt.

==========  ============  ============  ============  ==============  ============
Cell        Rise          Fall          Worse edge    Load at 150 ps  Ratio there
==========  ============  ============  ============  ==============  ============
clkbuf_4    1.55 to 1.63  1.69 to 1.79  1.55 to 1.63  46 to 47 fF     1.59
clkbuf_8    1.53 to 1.63  1.61 to 1.75  1.53 to 1.63  81 fF           1.56
clkbuf_16   1.48 to 1.61  1.56 to 1.64  1.48 to 1.61  132 to 133 fF   1.50 to 1.52
sdlclkp_4   1.58 to 1.72  1.69 to 1.81  1.58 to 1.72  46 to 47 fF     1.64 to 1.65
==========  ============  ============  ============  ==============  ============

A pin held to a slow-corner limit L meets 150 ps at tt only where L is at
most 150 ps times the ratio of its driver, so the smallest ratio sets the
limit. With 1.505 (clkbuf_16) that gives 225.7 ps, and the clock-path
transition limit at ss is 0.220 ns in every mode. The largest ratio at
150 ps (1.652, sdlclkp_4) would allow 0.240 ns, at which a clkbuf_16 leaf
reaches about 160 ps at tt. The table and the limit are printed by
scripts/liberty_slew_ratio.py.

The ratio is that of the driver alone. The flow's placement and global
route estimates use one set of wire parasitics at every corner, while the
extractions of the ECO stage and the hand-off views take the kit's rules of
each RC corner, so on a long leaf net, whose slew the wire sets in part,
the ratio is lower and the limit less safe.

8. Size and floorplan
=====================

8.1 Size
--------

The requirements plan the block at about 36,000 standard cells with four
demodulation lanes, about 3,700 cells a lane, and accept two to four lanes
once trial synthesis gives the area. All of these figures are estimates.
The trial synthesis gave about 57,000 cells at LANES = 2, the lane count
nearest the planned size, so the block has two lanes and each tone takes two
dwells where four lanes would take one. The planned size is missed by a
factor of about 1.6 at half the lanes, and the miss stands among the open
items of sign-off. The estimates were low by about a factor of two in every
datapath unit. The table compares the units of the trial synthesis (run S01,
repeated as P03 after the timing fixes) with those estimates. Cells are
counted with the first register they feed, at LANES = 2, and the estimates'
total is for four lanes.

=====================  ======  =====  ==========  ===========
Unit                   Cells   Flops  Area um2    Estimate
=====================  ======  =====  ==========  ===========
demod_lane, each       8,233   696    50,515      3,700
gram                   19,974  2,527  137,001     7,000
solver                 12,094  1,029  77,198      6,800
nco                    1,941   170    11,955      600
result_fifo            1,894   551    17,070      900
sequencer              1,074   191    8,138       900
table_write            822     63     5,401       500
stream_in              755     199    7,089       400
regs                   706     165    5,997       2,000
coef_out               557     136    4,676       600
wrappers and the rest  1,103   306    8,000       1,500
total                  57,293  6,729  385,970     36,000
=====================  ======  =====  ==========  ===========

The multipliers and the held registers set the area. Enable flops are kept
out of the mapping, because their scan twin is slow, so every held bit costs
a flop and a mux. Four lanes would add about 16,400 cells. No cell is added
or removed to bring the design nearer the first estimates, and the cell
ceiling of the specification stays at 72,000.

The measured counts are listed below.

==================================================  ======  ===
Netlist                                             Cells   Run
==================================================  ======  ===
First synthesis                                     57,973  S01
Synthesis after the timing fixes                    57,293  P03
Synthesis of the committed RTL                      57,118  P04
Synthesis of run F05, as sign-off counts it         57,111  F05
Final layout (taps, antenna diodes and fill apart)  60,469  F05
==================================================  ======  ===

8.2 Outline
-----------

The outline follows from the synthesized cell area A. Scan, the clock trees
and repair grow it by 1.20, taps take 1.6% of the free area, and the macros
take M = 1,710,292 um2. The L core area at 45% utilization is

   L = 1.20 A / (0.45 (1 - 0.016)) + M

which gives 2.780 mm2 for A = 385,208 um2. The L is 0.8 of its bounding box,
so the box is W x H = 2,125.2 x 1,634.7 um with W = 1.3 H, and the notch
corner lies at (1,285.2, 829.6). The die adds a 10 um margin on every side.

The memories fill 61% of that core. Routing there needs the soft blockages
of section 8.3 and every memory top edge at most 0.4 um above a boundary of
the global router's 6.9 um tiles (run A03 of the runs table). At 1.0 um the
tiles above a top face lose their vertical capacity, which is what kept
the earlier arrangements from routing at 45%.

8.3 Macro arrangement
---------------------

The memories stand in three rows. The south row spans the whole width with
xfer0, xfer1 and the solver store, which leaves a street between xfer1 and
the solver store for the register bus, the core_clk trunk and the south
pins. Two rows at the north end of the west leg hold xfer3 and the target
table above xfer2 and the coefficient store. Between the south row and the
west leg's rows lies the logic band, which joins the east leg, so the lanes,
the Gram unit and the solver share one region. Each table has its own read
bus, while the table writer drives one write bus to all four, so read faces
(port 1 data) face the band where they can: the south row and the upper row
are R0, the lower row MX, and the two west-leg rows share one channel of
write faces. Data faces get channels of 50 um or more, side faces 30 um, and
no face lies on the core edge. Soft placement blockages cover the narrow
channels, the west leg's two memory rows with their channels up to the north
edge, and the south edge channel under xfer0 and xfer1, so that global
placement keeps the band's logic out of them. The global placer takes one
target density for the whole core, which its timing-driven passes raise
to about 0.68, and the lanes fill the band under the lower row at that
density, with peaks near 79% in bins of 50 um, above the 65% that the
plan allows (run F12). Two settings that lower it are in the flow and off
by default, because no layout built with either meets the other targets
of the delivered one. A density cap after legalization
(CAL_LANES_DENSITY, lanes_spread.tcl) has each bin in which lanes flops
are the majority and whose cells take more than 63% of its row area give
logic cells with at least 2 ns of setup slack to the nearest bins within
150 um that stay under 61% of the area that the soft blockages leave, and
the legalizer settles them again, in up to four passes; on F12's
placement no lanes bin is then over 65% (study P09), but its routed layout
(run F18) has more clock-path slew misses than F12, and run F19, which
also takes the trunk spacing of 500 um, has not reached sign-off. A soft blockage over
the band (CAL_LANES_SITES) sent the cells that it kept out to the notch
corner and the east leg, and the core_clk tree came out later (run F14).

8.4 Clock trunks and gates
--------------------------

The core_clk pin sits on the south edge in the street, and the ddc_clk pin
on the south edge below the channel between the first two south-row
memories. Four buffers (clkbuf_16) on the core_clk port start the trunks.
The stem runs north through the street to the notch's south edge, where
the east branch runs into the east leg and the north branch wraps the notch
corner and runs north along the notch's west edge. The band branch runs up
the street and west along the middle of the logic band, and a leg branch
leaves it up the channel between the west leg's two columns to the north
edge channel. The south-west branch runs along the south edge channel and
up the west edge channel to the top of the band, past the transfer tables'
west faces, and the south-east branch runs along the south edge channel
below the solver store and up the east edge channel. The ddc_clk trunk
runs north up its channel to the band, where two buffers start lines west
and east along the band, 20 um north of the core_clk band line. A second
buffer on the ddc_clk port starts the south line, which runs east along
the south edge channel, 12 um north of the core_clk south line, to the
easternmost ungated ddc_clk sink. Placement puts the NCO's registers near
the street's south end. Reached by a route from the band line's east end,
their leaves came at 2.55 ns with placement parasitics and set the time to
which every other ddc_clk leaf was padded (run F07), and the south line
reaches them at about 1.0 ns.

Trunk and route repeaters are pairs of a clkinv_8 and a clkinv_16. A pair
drives 550 um of met3 and the next pair (about 140 fF) at about 0.30 ns and
0.16 ns of slew at ss, where a clkbuf_16 takes 0.33 ns over 400 um, so the
first repeater of a line stands 350 um from the clkbuf_16 that starts it
and the others 550 um apart. Settings that are off by default start the
lines at 250 um (CAL_TRUNK_FIRST, CAL_DDC_TRUNK_FIRST), which leaves more
room for the gate copies on a first piece, and set the spacing
(CAL_TRUNK_SPACING; 500 um in run F19). The inverters drive only trunk and route pieces, never a register
clock pin.

Each regional gate is split into copies of about 300 flops, whose spots are
the centroids of their sinks within a reach of 300 um. A copy stands on the
trunk at the point nearest its spot whose piece the clock reaches by 1.54
ns, the window's end less a margin of 0.06 ns for the routed wires, with at
most five copies on one piece unless a full piece saves more than 300 um of
route, and a buffer beside it drives a route to the spot. A route whose path off the trunk would cross a memory or the notch
follows the trunk round it, and a copy group whose spot falls inside a
memory or the notch is cut in two at its widest gap, so that each copy
serves the sinks on one side of it. A memory clock pin farther than 400 um
from its copy's spot gets a copy of its own on the trunk. Below each spot, planned
levels cut the sinks into leaves of at most 20 flops within 150 um (half
perimeter), with middle buffers for up to four leaves, and each leaf drives
its flops itself, so the tree builder gets no net. Every net below the
trunk is split until each load pin's slew is at most 0.18 ns at ss with
placement parasitics, 40 ps below the clock-path limit (a setting that is
off by default, CAL_CLOCK_SLEW_SPREAD, holds nets of several loads to a
lower figure). The copies are padded with clkbuf_4 cells into 1.33 to
1.54 ns, and the test clock mux's core_clk input is padded to the divided
clock, and after the tree stage every leaf is padded toward 0.2 ns
before the latest leaf of its tree, a third of the core_clk skew limit.
Balance pads are clkbuf_1, except the last pad of a leaf, which drives the
leaf buffer's input and is a clkbuf_2 where a clkbuf_1 would leave that
input over 0.15 ns at ss with placement parasitics. The trunks, copies,
levels and pads are placed by clock_trunks.tcl. A pad adds about 0.21 ns,
as much as the window is wide, so a copy can settle a large part of a pad
from its target, and the window's early end keeps no margin for the
routed wires. Settings that are off by default change that: lanes copies
of 150 flops (CAL_GATE_COPY_FLOPS), and a pad trim that gives a copy
earlier than its target by more than 0.05 ns a clkdlybuf4s15_1 in one
pad's place (about 0.135 ns later) and a lanes copy later than its target
by as much a clkbuf_2 or clkbuf_1 (about 0.05 ns earlier)
(CAL_PAD_TRIM_CELLS, CAL_PAD_LATE_TRIM_TREES). Runs F14, F18 and F19
built layouts with them (records F14, F18 and F19).

The latency budget below splits the insertion limits into the parts of a
path at ss_100C_1v60 (placement parasitics).

================================  ============  ============
Part of the path                  core_clk      ddc_clk
================================  ============  ============
Port to root buffer output        0.50          0.38
Repeater pair over 550 um         0.30 to 0.35  0.30 to 0.35
Root to gate clock pin (late)     1.33 to 1.60  1.33 to 1.60
Gate clock pin to its output      0.30 to 0.40  0.30 to 0.40
Driver beside the gate            0.30 to 0.35  0.30 to 0.35
Middle level                      0.30          0.30
Leaf input to flop clock pin      0.30 to 0.35  0.30 to 0.35
Insertion at the latest sink      3.5           3.0
================================  ============  ============

A path from a gate at 1.46 ns through its driver, a middle level and a leaf
takes about 2.8 ns on core_clk, and one from a lanes gate at 1.40 ns about
2.7 ns on ddc_clk, which leaves little room for a route from the copy to its
spot and for the routed wires. In the tree stage of run F07 the lanes
copies stand near the start of the ddc_clk lines (1.03 ns), one pad left
them just under the window, and two brought them to 1.56 ns; the latest
lanes sink of that stage is then at 3.08 ns through the gate (1.89 ns), its
driver (2.17 ns), a split buffer (2.46 ns), a middle level (2.77 ns) and a
leaf (3.08 ns), with placement parasitics. The far memory clock pins
set the latest core_clk leaf, because their copies stand at the last trunk
point that the gate window allows and the rest of the way is a route behind
the gate.
