==========================
Sandbank-SRS specification
==========================

Sandbank-SRS (top module ``sandbank_srs``) measures the uplink sounding
reference signal of LTE and NR for 8 antennas and up to 64 users per symbol.
The symbol buffer sends it the comb subcarriers of one antenna and one
256-subcarrier segment at a time. Each segment is multiplied by the conjugate
of the user group's base sequence and transformed by a 256-point IFFT into the
delay domain. Because the users of a group differ only by cyclic shift, each
one shows up as a peak in its own window of delay taps. Window engines measure
each window, and the result writer turns the measurements into a timing
advance, a power and an SNR for each user and a wideband channel coefficient
for each user, antenna and segment. The per-user results go north to the
scheduler. The coefficients are kept in the channel store, which the
beamforming-weight block reads from the east edge.

The SoC carries 16 instances, which together cover two 64-antenna, 100 MHz
carriers. The block is one flat level on ASAP7 with a 943 ps core clock
(1.06 GHz), 16 SRAM macros and about 50,000 cells. Everything that can be seen
at the ports and registers is specified in the interface document, and the
faults found in the plan and their fixes are listed in the design review
document.

Groups, segments and transforms
===============================

Users that share one base sequence and one comb offset form a *group*. Their
cyclic shifts n_cs run from 0 to n_cs_max - 1, which allows up to 8 users in a
comb-2 group and up to 12 in a comb-4 group. The group's sequence has MSC
subcarriers (12 to 2047), which are cut into S = ceil(MSC/256) segments.
Segment s holds M = min(256, MSC - 256*s) occupied subcarriers. The input still
carries all 256 beats of it, and the block forces the product of the beats past
M to zero.

One antenna of one segment is a *transform*: 256 beats in, 256 taps out. A
group takes 8*S transforms, which arrive segment-major and antenna-minor
(antennas 0 to 7 of segment 0, then antennas 0 to 7 of segment 1, and so on).
Consecutive antennas of one segment therefore finish in consecutive
transforms, which the channel store relies on.

The workload that sizes the block is full-band NR comb-4 at 30 kHz subcarrier
spacing. The 100 MHz carrier has 272 PRBs, and each comb offset has
272 * 12 / 4 = 816 subcarriers, or S = 4 segments with M = 256, 256, 256
and 48. With 12 users on each of the 4 comb offsets the symbol holds 4 groups,
128 transforms and 32,768 beats. Full-band comb-2 has 1,632 subcarriers per
offset (S = 7, the last segment holding 96), 2 groups of 8 users and 112
transforms.

For each user the block returns one 64-bit result word with a timing advance,
a power, an SNR, the number of transforms that contributed and two flags (see
Result word). For each user, antenna and segment it stores one complex
coefficient of 16-bit I and Q in the channel store.

Pipeline
========

Everything except the register front end runs on ``clk_core`` at one beat per
cycle, with no bubble between the transforms of a group. The RTL splits the
pipeline into four units: ``srs_input`` (sequencer, generator and
multiplier), ``srs_ifft``, ``srs_back`` (engines, writer, channel store and
sender) and ``srs_regs`` with its front end ``srs_reg_frontend``.

==================  ====================================================
Unit                Work
==================  ====================================================
Input sequencer     one AXI4-Stream beat: framing, group start, busy
                    check and the transform's descriptor
Sequence generator  one sequence value from the sine table, and in the
                    multiplier one complex product rounded to 30-bit I
                    and Q
IFFT and reorder    one sample in and one tap out, radix-2^2 single-path
                    delay feedback in 8 butterfly stages, bit-reversal
                    reorder over two macros
Window engines      one tap power, then one accumulate and one peak
                    compare in each engine
Result writer       accumulators of one window result, coefficient
                    rotation, final result word
Channel store       one read for the east port or one write
Sender              one result word north, as ``res_ready`` allows
Registers           register accesses, configuration and sine macro
                    ports, crossing to ``clk_reg``
==================  ====================================================

Each transform travels with a descriptor, written by the sequencer at beat 0
and handed from the IFFT to the back end with the first tap. The back end
takes everything else it needs from the configuration slot that the descriptor
names, which cannot change while the transform is in flight (see
Configuration).

===================  ====  ====================================================
Field                Bits  Meaning
===================  ====  ====================================================
``slot``             1     configuration slot of the group
``u0``               6     first user of the group
``count``            4     users in the group, 1 to 12
``seg``, ``ant``     3, 3  segment s and antenna a
``msc_seg``          9     occupied length M of the segment, 1 to 256
``wlen``, ``lsig``   5, 6  window length minus 32, and signal part length Ls
``n0``               8     readout start tap
``first``, ``last``  1, 1  the transform is (s = 0, a = 0), or
                           (s = S - 1, a = 7)
===================  ====  ====================================================

Clocks and modes
================

============  =================  ==============  ============================
Clock         Mode ``func``      Mode ``shift``  Domain
============  =================  ==============  ============================
``clk_core``  943 ps (1.06 GHz)  10 ns           every unit except the
                                                 register front end
``clk_reg``   5 ns (200 MHz)     10 ns           register front end only
============  =================  ==============  ============================

The two clocks are asynchronous to each other. The constraint clocks carry the
port names. Mode ``func`` is the main mode. Mode ``shift`` holds ``scan_en`` at
1 by case analysis, and the tester drives both clock ports at 100 MHz. The
block therefore needs no clock multiplexer. The only signals that cross between
the domains are the register request and acknowledge (see Registers and the
interface document, section Register port).

Input sequencer
===============

The sequencer counts accepted beats, and its count is the authority on where a
transform starts and ends. TUSER is taken from beat 0 of each transform
(antenna, segment, group and the symbol-start flag), and TLAST is only checked.
The framing rules, including what happens to a transform out of order, are in
the interface document, section Sample input.

Beats reach the sequencer through a two-entry buffer. A transform with s = 0
and a = 0 is a *group start*. Before it takes beat 0 of a group start from the
buffer, the sequencer does three things:

1. It picks the configuration slot. If the symbol-start flag of the pending
   beat is set, the slot is ``CTRL.NEXT_SLOT``, which then becomes the active
   slot. Otherwise the slot is the current active slot.
2. It reads the configuration words u0, u0+1, ... of that slot until one has
   LAST set, at most 12 words. The number of words read is the group's
   ``count``. If no word within 12 has LAST set, ``count`` is 12 and
   ``STATUS.CONFIG`` is set. User indices wrap modulo 64, and a group that
   reaches past user 63 also sets ``STATUS.CONFIG``.
3. It waits while any of the users u0 to u0+count-1 has its busy bit set (see
   Busy and unsent masks).

This costs 5 cycles plus one per word read at each group start and none
between the transforms of a group. When the sequencer takes beat 0 of a
transform that is not discarded from its input buffer, which for a group start
follows its configuration reads and its wait for busy users and can follow a
flush, the slot's in-flight count goes up by one.

From the slot pick until the sequencer takes beat 0 of the group's last
transform, the group holds its slot against CONFIG writes (section
Configuration). The hold ends early at the next group start and at a
discarded transform, and once the input buffer has stayed empty for 8,192
cycles. A register write then cannot wait for good on an input that has
stopped inside a group, and waits at most 7.7 us for one (6.8 us at 833 ps).
The limit is three times the 2,580 cycles of gaps that a full comb-4 symbol
leaves at 943 ps and four times the 2,000-cycle pause inside a group that
the bench's slots run makes. A source that pauses longer inside a group,
which the time of a lighter symbol would allow, loses the hold (interface,
section CONFIG).

The sequencer counts idle cycles at a transform boundary, in which it takes no
beat, and starts a flush after 32 (section IFFT). The cycles of a group start
from its slot pick to the end of its busy check are the block's own, so they
pause the count and no flush starts in them. A wait for busy users is
counted, because those users can be waiting for the very transforms that the
flush pushes out.

Sequence generator and conjugate multiplier
===========================================

The generator produces, for each beat k = 0..255 of a transform, a phase index
``idx`` of 10 bits (1024 steps to a turn). The index selects the conjugate of
the group's sequence value, and the multiplier turns the input sample by it.

Sine table
----------

The sine table macro holds 256 words T[i] = {C_i (bits 31:16), S_i (bits
15:0)}, 16-bit signed each, and covers the first quadrant. Software loads it
through the register port, with the standard contents

.. code-block:: text

   S_i = floor(16384 * sin(2*pi*i/1024) + 0.5)
   C_i = floor(16384 * cos(2*pi*i/1024) + 0.5)        i = 0..255

so that lut(idx) is 16384 * exp(j*2*pi*idx/1024). With qd = idx[9:8] and
i = idx[7:0]:

===  ====  ====
qd   c     s
===  ====  ====
0    C_i   S_i
1    -S_i  C_i
2    -C_i  -S_i
3    S_i   -C_i
===  ====  ====

The generator reads the table on each accepted beat. Until software has loaded
it, the results and coefficients are undefined.

Zadoff-Chu sequences
--------------------

For a group with NZC != 0 the base sequence is the Zadoff-Chu sequence
x_q(m) = exp(-j*pi*q*m*(m+1)/NZC), extended cyclically over m = 0..MSC-1, and
the generator produces its conjugate. In 1024 steps to the turn the conjugate's
phase at subcarrier m is 1024*q*m*(m+1)/(2*NZC), which grows by
1024*q*(m+1)/NZC from m to m+1. The generator keeps this phase as an integer part and a
remainder modulo NZC, and update both by a second-order recurrence, which needs
no multiplier or divider. Software writes QQ = floor(1024*q/NZC) and
RQ = (1024*q) mod NZC into the header of the group.

The state is (Q, R, QD, RD) of 10, 11, 10 and 11 bits, and a copy of it,
(SQ, SR, SQD, SRD), holds the start of the current segment. At a group start
the copy is set to (0, 0, QQ, RQ). Each transform loads the state from the
copy at beat 0, and on each beat k = 0..255, occupied or not, computes

.. code-block:: text

   idx = (Q + (2*R >= NZC ? 1 : 0)) mod 1024        used for beat k

   r1 = R + RD     c1 = (r1 >= NZC)    R'  = r1 - (c1 ? NZC : 0)
                                       Q'  = (Q + QD + c1) mod 1024
   r2 = RD + RQ    c2 = (r2 >= NZC)    RD' = r2 - (c2 ? NZC : 0)
                                       QD' = (QD + QQ + c2) mod 1024

After beat 255 of antenna 7, the state after the 256th update is copied into
(SQ, SR, SQD, SRD) as the start of segment s+1. The rounding term makes
idx = round(512*phi/NZC) with phi = q*m*(m+1) mod 2*NZC and m = 256*s + k. The
recurrence needs no reset at m = NZC, because the phase of x_q(m + NZC)
differs from that of x_q(m) by a whole number of turns when NZC is odd.

For example, the comb-4 workload uses NZC = 811, the largest prime below 816.
Root q = 1 gives QQ = 1 and RQ = 213.

Short sequences
---------------

Sequences of length 12 and 24 are not Zadoff-Chu but tabulated phases
exp(j*p*pi/4) with p in {-3, -1, 1, 3}, 30 groups for each length. LTE
(TS 36.211, section 5.5.1.2) and NR (TS 38.211, section 5.2.2.2) tabulate their
own sequences for these lengths, and one fixed table cannot serve both. It has
eight programmable rows instead, each of 24 two-bit codes, which software loads
from the standard in use through the ROW registers. A group selects a short
sequence with NZC = 0 and names its row in the header (ROW = QQ[2:0]). MSC must
then be 12 or 24 (S = 1).

For beat k < MSC the code is entry k of the row, p = 2*code - 3, and
idx = (-128*p) mod 1024, the conjugate of the value in the standard. Code
0 stands for p = -3 and code 3 for p = 3. Software must not rewrite a row while
a group in flight uses it.

Conjugate multiplier
--------------------

With (c, s) = lut(idx) and the input sample x = xI + j*xQ (16-bit I and Q),

.. code-block:: text

   PI = xI*c - xQ*s            PQ = xI*s + xQ*c          exact, signed
   yI = (PI + 1) >>> 1         yQ = (PQ + 1) >>> 1       30-bit signed

where ``>>>`` is an arithmetic shift (floor division). For k >= M both yI and
yQ are 0. The sequence of y in beat order is the IFFT input.

IFFT
====

The IFFT is a radix-2^2 single-path delay feedback pipeline of 8 butterfly
stages, computing an inverse transform by decimation in frequency. It is
specified bit-exactly by the array form below, which the pipeline computes
exactly.

Array form
----------

x[0..255] holds y of beats 0 to 255. For each stage pair p = 0, 1, 2, 3 the
block size is B = 256 >> (2p), which is 256, 64, 16 and 4:

.. code-block:: text

   BF2I     for each block [b, b+B), n in [0, B/2):
              a = x[b+n]; c = x[b+n+B/2]
              x[b+n] = a + c;  x[b+n+B/2] = a - c
   trivial  for n in [3B/4, B):  x[b+n] = j * x[b+n]      (re, im) -> (-im, re)
   BF2II    for each half block [b2, b2+B/2), n in [0, B/4):
              a = x[b2+n]; c = x[b2+n+B/4]
              x[b2+n] = a + c;  x[b2+n+B/4] = a - c
   twiddle  (p = 0, 1, 2) for the element at offset n of its block:
              q = n div (B/4);  n3 = n mod (B/4);  m = n3 * br2(q)
              br2(0, 1, 2, 3) = (0, 2, 1, 3)
              WR = floor(16384*cos(2*pi*m/B) + 0.5)
              WI = floor(16384*sin(2*pi*m/B) + 0.5)
              re = x.re*WR - x.im*WI;  im = x.re*WI + x.im*WR
              x = ((re + 2^(sh-1)) >>> sh, (im + 2^(sh-1)) >>> sh)
              sh = 24 for p = 0, sh = 16 for p = 1 and 2

The twiddle step is applied to all elements, including those with m = 0,
where W = (16384, 0). After pair 3 the output is
((x.re + 8) >>> 4, (x.im + 8) >>> 4), 20-bit signed, and position p of the
array holds tap bitrev8(p). The twiddles come from logic ROMs.

Word widths and scaling
-----------------------

The width of each stage follows from a bound on the complex magnitude, which no
butterfly more than doubles and no twiddle or trivial rotation increases beyond
its scale. An input sample has magnitude at most 32768*sqrt(2) = 46,341, and
the largest table entry has magnitude 16,384.7, so
\|y\| <= 46,341 * 16,384.7 / 2 = 3.80e8. The table below carries this bound
through the stages, with the rounding of each twiddle (at most 0.71) included.
A component never exceeds the magnitude, and a width of w bits is enough when
the bound is below 2^(w-1).

====================  ======  ==============  ==============  ===============
Point                 Width   Bound           2^(w-1)         Bound / 2^(w-1)
====================  ======  ==============  ==============  ===============
conjugate product y   30      3.80e8          5.37e8          0.71
stage 1 (BF2I)        31      7.59e8          1.07e9          0.71
stage 2 (BF2II)       32      1.52e9          2.15e9          0.71
twiddle 1 (shift 24)  22      1.48e6          2.10e6          0.71
stages 3 and 4        23, 24  2.97e6, 5.93e6  4.19e6, 8.39e6  0.71
twiddle 2 (shift 16)  22      1.48e6          2.10e6          0.71
stages 5 and 6        23, 24  2.97e6, 5.93e6  4.19e6, 8.39e6  0.71
twiddle 3 (shift 16)  22      1.48e6          2.10e6          0.71
stages 7 and 8        23, 24  2.97e6, 5.93e6  4.19e6, 8.39e6  0.71
output tap            20      3.71e5          5.24e5          0.71
====================  ======  ==============  ==============  ===============

All points therefore keep half a bit of headroom. The stored feedback words
are the wide ones. Stage 1 keeps 31 + 31 bits in a 128-deep register file,
stage 2 keeps 32 + 32 bits in a 64-deep one, and stage 3 keeps 23 + 23 bits in
a 32-deep one. Stages 4 to 8 (16, 8, 4, 2 and 1 words) keep their feedback in
flops. Without the rounding of the product to 30 bits and of the first twiddle
to 22 bits, a full-scale sample would overflow the stored differences of
stages 1 to 3 (design review case DR-5).

The overall gain follows from the shifts. The product scales a unit-magnitude
sequence by 2^13, the twiddles and the output shift divide by 2^18 together,
and the IFFT adds M subcarriers, so a flat channel of amplitude h (in input
LSBs) and a delay of a whole number of taps gives a peak tap of M * h / 32. A
full-scale matched segment (M = 256, \|h\| = 46,341) reaches the bound of
3.71e5.

Reorder and readout
-------------------

The reorder writes tap n of a transform at address n of one of two 256x64
macros (40 bits used) while the other macro is read, and readout never stalls.
Readout runs in natural order from the transform's start tap n0, and readout
position i = 0..255 reads tap n = (n0 + i) mod 256. n0 is
``CTRL.READOUT_START``, sampled when beat 0 of the transform is accepted.

Each stage of the IFFT moves only when a sample enters it, so the last taps
of a transform are pushed out by the beats of the next one. When the input
pauses, the sequencer flushes the pipeline instead. After 32 idle cycles at a
transform boundary, if a real transform has entered since the last flush, it
feeds a flush transform of 256 zero beats into the IFFT and holds
``s_axis_tready`` low meanwhile. The reorder drops the flush transform, so it
gives no taps, no windows and no results, and it counts in no slot. A group
start that waits for busy users also lets the flush run, which brings out the
results those users wait for.

Tap power and window engines
============================

The power of tap n is P[n] = (I^2 + Q^2) >> 8 with I and Q the 20-bit tap. From
the output bound, P <= 3.71e5^2 / 256 = 5.37e8. A full-scale sample of constant
phase against a constant sequence (QQ = RQ = 0) gives exactly 2^29, and a table
entry rounded up in both components adds less than 0.01%, so the 30-bit field
keeps a factor of two in hand. The tap and its power are registered once and
then fanned out to all engines through one more register stage.

Windows
-------

A group of ``count`` users has one window per user j = 0..count-1 (user
u = u0 + j). Window j starts at s_j, the WSTART of word u0+j of the group's
slot. All windows of a group share the length L = 32 + WLEN (32 to 63) and the
signal part length Ls = LSIG (0 to 62, Ls < L). The offset of tap n in window
j is k_j(n) = (n - s_j) mod 256, and tap n lies in window j if k_j(n) < L.
The taps with k_j(n) < Ls form the window's signal part, which holds the user's
delay spread, and the rest form its noise part. The signal mask
sig(n) = OR over all j of (k_j(n) < Ls) marks the taps that lie in the signal
part of any window of the group.

Scheduling
----------

There are ``N_ENGINES`` engines (a parameter, 3 to 6, default 4, readable in
``INFO``). With o_j = (n0 - s_j) mod 256, window j is served in readout order
as follows.

* If o_j = 0, it opens at i = 0 and closes at i = L - 1.
* If 0 < o_j < L, the window *wraps*: it covers positions 0 to L - o_j - 1 and
  256 - o_j to 255. It opens at i = 0, closes at i = 255 and holds its engine
  for the whole readout.
* Otherwise it opens at i = 256 - o_j and closes at i = 256 - o_j + L - 1.

Windows that open at the same position take engines in increasing j, each the
lowest-numbered free engine. An engine is busy from the position at which its
window opens to the one at which it closes, inclusive, and free again from the
next position. A window that finds no free engine is *lost* for this
transform. It gets no measurement, ``STATUS.LOST`` is set, and the writer
records the loss (see Result writer).

A full group covers the whole delay circle with overlapping windows, and the
readout start always falls inside at least one window. Each window that
contains tap n0, except one that starts there, wraps and holds its engine for
the whole readout. The other windows need as many engines as overlap at one
position. With windows spaced 256/count taps apart a tap lies in at most C =
ceil(L * count / 256) windows, so a full group needs at most 2C engines, and at
most 2C - 1 when n0 is a window start. The rule above, applied to every n0 by
the scheduler of the reference model, gives the engines that evenly spaced full
groups need:

=====================  ======  ===========  ============================
Group                  L       Worst n0     n0 at a window start
=====================  ======  ===========  ============================
8 users (comb-2)       32      2            1
8 users (comb-2)       33      3            3
8 users (comb-2)       34-63   4            3
12 users (comb-4)      32-42   4            3
12 users (comb-4)      43      5            5 (4 at the best n0)
12 users (comb-4)      44-63   6            5
=====================  ======  ===========  ============================

The default of 4 engines therefore serves all comb-2 groups and the comb-4
group with windows of up to 42 taps, at any readout start. Longer comb-4
windows need 5 or 6 engines, a readout start chosen by software, or fewer
users in the group, and otherwise lose windows (design review case DR-3).

For example, take 8 users with s_j = 32*j - 4 (mod 256), L = 40 and n0 = 0.
Tap 0 lies in window 0 (start 252, o_0 = 4) and window 7 (start 220,
o_7 = 36), so both wrap and take engines 0 and 1 for the whole readout. Window
0 sees taps 0 to 35 first and 252 to 255 last. Window 1 opens at i = 28 on
engine 2 and closes at i = 67, and window 2 opens at i = 60 while window 1 is
still open, and takes engine 3. Windows 3 to 6 alternate between engines 2
and 3. With only 3 engines windows 2, 4 and 6 would be lost. With n0 = 28, the
start of window 1, only window 0 wraps and 3 engines suffice.

Engine operation
----------------

An engine serving window j handles each tap n of the window, with k = k_j(n):

* k < Ls (signal part): S += P[n], and the peak is updated if P[n] > Pbest, or
  if P[n] = Pbest and k < kbest. Pbest then takes P[n], kbest takes k and
  xbest takes the complex tap. Pbest starts at -1, which lets the first signal
  tap win. If Ls = 0, the engine reports Pbest = 0, kbest = 0 and xbest = 0.
* k >= Ls and sig(n) = 0 (noise part): N += P[n] and NC += 1.
* k >= Ls and sig(n) = 1: the tap is in another user's signal part and is
  ignored.

The tie rule matters for a wrapped window, whose offsets do not come in
increasing order. When the window closes, the engine hands the writer the
window index j, S and N (36 bits each), NC (6 bits), Pbest (30 bits), kbest
(6 bits) and xbest (20 + 20 bits). S and N add at most 62 and 63 taps, which
36 bits hold (63 * 5.37e8 < 2^35).

The noise part excludes the signal parts of all windows, not only its own.
In a full group the noise part of window j overlaps the signal part of window
j+1, and a noise sum that took in the peak of the next user would make all SNRs
collapse at equal user powers (design review case RC-2).

Result writer
=============

The writer takes the window results of each transform one window at a time and
keeps two 64-bit accumulator words per user in the results macro. When a user's
last transform is done, it writes the user's result word over the first of them
and marks the user unsent.

Accumulators
------------

====================  =========================================================
Word                  Fields
====================  =========================================================
word 0, address 2u    T[6:0] (63:57), KPK[5:0] (56:51), LPK[8:0] (50:42),
                      SACC[41:0] (41:0)
word 1, address 2u+1  zero (63:55), LOSTF (54), NCACC[11:0] (53:42), NACC[41:0]
                      (41:0)
====================  =========================================================

The peak log is LP = L2(Pbest), with L2 as below. For each window result of
user u in a transform of segment s and antenna a:

* On the group's first transform (s = 0, a = 0) the accumulators are set from
  the window, not added to: SACC = S, NACC = N, NCACC = NC, LPK = LP,
  KPK = kbest, T = 1 and LOSTF = 0. A lost window sets them all to 0 with
  T = 0 and LOSTF = 1.
* On each later transform, SACC += S, NACC += N, NCACC += NC and T += 1, and
  if LP > LPK (strictly), LPK = LP and KPK = kbest. A lost window changes
  nothing but LOSTF, which it sets.
* On the group's last transform (s = S - 1, a = 7), after the update above,
  the final result word replaces word 0. Word 1 is left as it is.

A user has at most 8 segments times 8 antennas, 64 transforms. T needs 7 bits,
SACC and NACC 42 bits (64 * 63 * 2^30 < 2^42) and NCACC 12 bits
(64 * 63 = 4,032). Once all window results of a transform, lost ones included,
have been handled, the transform retires and its slot's in-flight count goes
down by one.

Logarithm
---------

Power and SNR are kept in 1/16 log2 units, with no divider. For an unsigned x,

.. code-block:: text

   x' = max(x, 1);  e = floor(log2 x');  f = floor(x' * 16 / 2^e) - 16
   L2(x) = 16*e + f                                  f = 0..15

For example, L2(1000) = 16*9 + 15 = 159, against 16*log2(1000) = 159.5. The
maximum of x' at 1 puts a floor of one LSB under all powers, and in
particular under the noise.

Result word
-----------

======  =======  ==============================================================
Bits    Field    Value
======  =======  ==============================================================
5:0     user     user index u
13:8    TA       KPK, offset of the peak in the window, in taps
25:16   POWER    L2(SACC), unsigned, 1/16 log2 units
47:32   SNR      signed, 1/16 dB
54:48   T        transforms that contributed (not lost)
55      LOSTF    at least one window of the user was lost
56      NONOISE  NCACC = 0: no noise tap was found, and the noise is taken as
                 one LSB
others           0
======  =======  ==============================================================

The SNR is the mean power per signal tap over the mean power per noise tap:

.. code-block:: text

   D   = L2(SACC) + L2(NCACC) - L2(NACC) - L2(Ls*T)        signed
   SNR = (D*12330 + 2048) >>> 12

12330 / 4096 is 10*log10(2) with the 1/16 of both units cancelling, which puts
SNR in 1/16 dB. For example, SACC = 2^30 over Ls*T = 512 taps and NACC = 2^20
over NCACC = 1,024 taps give D = 480 + 160 - 320 - 144 = 176 and SNR = 530,
that is 33.1 dB. POWER is at most L2(2^42 - 1) = 671 and fits 10 bits. D lies
between -862 and 862, and SNR within 2,595 (162 dB), well inside 16 bits.

The SNR measures the power of the user's peak region over the noise that is
left between the windows, so it is only as good as that noise region is free
of signal. Two effects bias it low at high SNR, and the reference model shows
both. A partial last segment (for example 96 of 256 subcarriers in full-band
comb-2) spreads each peak into sidelobes that reach the noise parts, which
reads a true 30 dB as about 26.5 dB in the comb-2 case. In a full comb-4 group
8 of the 12 cyclic shifts fall a third of a tap off the tap grid, and their
sidelobes hold the reading near 15 to 17 dB whatever the true SNR. The
reading is within about 1 dB up to a true 10 dB in the comb-4 workload and
within 1 dB at 30 dB on full segments with shifts on the tap grid. The block
does not correct the bias, and the comb-2 case keeps its 3 dB check as a
listed miss of the case generator.

Timing advance
--------------

TA is the offset, in taps, of the strongest peak from the window start WSTART,
taken from the transform whose peak log was largest (the earliest one on a
tie). Taps are those of the delay grid of the segment: one tap is 1 / (256 *
comb * subcarrier spacing), which is 32.6 ns for comb-4 at 30 kHz and 65.1 ns
for comb-2 at 30 kHz. Software places each user's window so that its expected
position is known, and turns TA into the timing advance units of the standard.

Channel coefficient
-------------------

For the window result of a transform with occupied length M, the writer
rotates the captured peak tap by -pi*(M-1)*kbest/256 and rounds it to 16-bit I
and Q:

.. code-block:: text

   idx = (-2*(M-1)*kbest) mod 1024;   (c, s) = lut_std(idx)
   RI = xI*c - xQ*s;   RQ = xI*s + xQ*c
   coef = ((RI + 2^17) >>> 18, (RQ + 2^17) >>> 18)

lut_std is the lookup above with the standard table contents, held in a logic
ROM in the writer. The coefficient therefore does not depend on the sine macro.
A lost window gives coef = 0. The bound on the tap gives
\|coef\| <= 3.71e5 * 16,384.7 / 2^18 = 23,175, inside 16 bits. A flat channel
of amplitude h, delayed by a whole number d of taps from the window start,
gives coef = (M * h / 512) * exp(-j*pi*(M-1)*d/256), of magnitude h/2 for a
full segment.

The rotation fixes the phase reference. The IFFT of M occupied subcarriers of
a channel with a delay of d taps from the window start has the phase factor
exp(j*pi*(M-1)*(k-d)/256) at offset k, and the rotation removes the part that
depends on the peak tap. What remains depends on d only, so antennas that see
the same channel give the same coefficient, whichever of two neighbouring
taps each one's peak falls on. Without it, equal antennas at a half-tap delay
that peak at neighbouring taps would be stored about 180 degrees apart
(design review case RC-1).

Coefficients are not de-rotated from segment to segment. A user's cyclic shift
adds the phase ramp 2*pi*n_cs*m/n_cs_max over subcarrier m, and at the start
of segment s this ramp stands at

.. code-block:: text

   phi(s) = 2*pi * 256 * n_cs * s / n_cs_max

This phase is known for each user and segment, and the beamforming-weight
block removes it. In comb-2 (n_cs_max = 8) it is always a whole number of
turns. In comb-4 (n_cs_max = 12) it steps by 120 degrees from segment to
segment for shifts that are not multiples of 3.

Channel store
=============

The channel store holds 512 entries, one per user and segment, each of eight
32-bit complex coefficients (256 bits). It is built from eight 256x64 macros,
as two depth banks of four 64-bit columns.

=================  ============================================================
Item               Rule
=================  ============================================================
entry              e = u * 8 + s (9 bits)
bank, word         bank e[8] (users 32 to 63 in bank 1), word e[7:0]
column c (0 to 3)  one macro per bank, holding {antenna 2c+1 (63:32), antenna
                   2c (31:0)}
coefficient        {Q[15:0] (31:16), I[15:0] (15:0)}
=================  ============================================================

The macros have no write mask, and a column is written as a whole. For an even
antenna the writer holds the coefficient of each window j until the window of
the same user and segment in the next transform (antenna a+1) arrives. It then
writes the pair to column a/2 of entry u*8 + s. Segment-major order makes the
two antennas consecutive transforms, and at most ``count`` coefficients are
held at a time.

Reads from the east port have priority. A pending write uses the macros at edge
c+1 when no read is accepted at edge c. A write that has waited 16 cycles takes
its slot by force. ``chan_req_ready`` is low for one cycle c, no read is
accepted at edge c, and the write uses edge c+1 (design review case DR-4).
Under reads in all cycles a write therefore goes through at least once in 17
cycles. A group of 12 users writes 12 columns every two transforms (512
cycles), which takes at most 204 of them.

A read accepted at edge c is captured by the macros of its bank at edge c+1,
registered beside the macros at edge c+2 and passed through the bank
multiplexer into the east output flops at edge c+3. The neighbour samples
data and ``chan_rsp_valid`` at edge c+4. The latency is 4 cycles, fixed, with
no back-pressure (design review case DR-10).

After the column of the last pair of a user (s = S - 1, a = 7) has been written
into the macro, the writer sets the unsent bit of the user. A user's entries
therefore hold one whole sounding from the moment its result word is sent until
its next group starts. At other times a read can return columns of two
soundings (design review case RC-6). The outcomes of requests that meet on one
entry are listed in the interface document, section Ordering.

Busy and unsent masks
=====================

Each user has a busy bit and an unsent bit.

* The busy bits of users u0 to u0+count-1 are set when beat 255 of the group's
  last transform is accepted, long before their results are final.
* The unsent bit of a user is set when its final result word and its last
  channel column have been written.
* The north handshake of a user's result word clears both bits.

The sender picks the lowest user whose unsent bit is set at the moment it
starts a read of the results macro, and offers word 0 of that user, one beat
per user. The engines never wait on the north port. A long stall of
``res_ready`` holds the results in the macro, and the input stalls only at a
group start whose users are still busy (design review case DR-8).

Setting the busy bit at the input, not the unsent bit at the end, covers the
results that are still in the pipeline. The same group sent in two back-to-back
symbols therefore waits at its second group start until the results of the
first symbol are out, and cannot overwrite unsent accumulators or channel
entries (design review case RC-3). An abandoned group sets no busy bits and
produces no result word, but its transforms that were accepted are processed,
so its users' accumulators and channel entries can be partly overwritten.

Configuration
=============

The configuration macro (128x64) holds two slots of 64 users, at word address
slot*64 + user. The header fields are read from the group's first word u0
only. WSTART and LAST are read from every word.

=====  ========  ==========  ==================================================
Bits   Field     Read from   Meaning
=====  ========  ==========  ==================================================
7:0    WSTART    every word  window start tap s_j, 0 to 255
8      LAST      every word  last user of its group
19:9   MSC       header      sequence length in subcarriers, 12 to 2047
24:20  WLEN      header      window length minus 32
30:25  LSIG      header      signal part length Ls, less than the window length
41:31  NZC       header      Zadoff-Chu length (a prime), or 0 for a short
                             sequence
51:42  QQ        header      floor(1024*q/NZC), or ROW in bits 44:42 for a
                             short sequence, whose bits 51:45 and RQ are
                             ignored
62:52  RQ        header      (1024*q) mod NZC
63     reserved              stored and read back, no function
=====  ========  ==========  ==================================================

Software prepares the next symbol in the idle slot while the current symbol
runs, then writes ``CTRL.NEXT_SLOT``. The next group start with the
symbol-start flag switches the active slot. Each transform carries its slot in
its descriptor, and the scheduler reads its window starts from that slot, so
the previous symbol drains on its own configuration while the next one starts
on the other.

Each slot has a count of transforms in flight, from the sequencer's take of
beat 0 to the retirement of the transform in the writer. The header and the
count of a group are read once at its group start, while the window fetch
reads WSTART again for every transform, so a slot is needed from the slot pick
to the group's last transform whether or not a transform is in flight. A
CONFIG write to a slot therefore waits while the slot's count is not zero or
the group at the input holds the slot (section Input sequencer), and cannot
change a configuration that a group or transform still needs (design review
case RC-5). A write that reaches the macro no later than the cycle of the slot
pick is read by the group. For the slot of the current symbol the wait ends
when the slot's last transform retires after the input has moved to the other
slot, at most one symbol plus the drain after the move, and it does not end
while the input keeps using the slot, unless the input buffer stays empty for
8,192 cycles (section Input sequencer).

Registers
=========

Registers live in the core domain with a 12-bit word address and 32-bit data.
CTRL (0x000) holds the next slot and the readout start tap, STATUS (0x001) the
framing, lost-window and configuration flags, and INFO (0x002) the active slot,
the engine count and the in-flight flags of both slots. CONFIG (0x100 to
0x1FF) reaches the configuration words in 32-bit halves, SINE (0x200 to 0x2FF)
the sine table, and ROW (0x300 to 0x30F) the short-sequence rows, two
registers per row. The interface document, section Registers, gives each
field, reset value and wait.

The SoC reaches them through a four-phase request and acknowledge port on
``clk_reg``, whose crossing is described in the interface document, section
Register port. Accesses to the sine table and the configuration macro wait for
a cycle in which the pipeline does not use them. The longest wait for the sine
table is the longest group, 8 segments of 8 antennas or 16,384 beats
(15.5 us), plus its group start.

Resets
======

Each domain has its own active-low reset, asserted asynchronously by the SoC
and released synchronously through a two-flop reset synchroniser. Every control
flop (states, valid bits, counters, masks and pointers) has a synchronous reset,
because no ASAP7 scan flop has an asynchronous one. A synchronous reset needs
clock edges, so the synchronised reset is ORed into the enable of every clock
gate (design review case DR-7). Both clocks must run during either reset.

Datapath flops have no reset. Each is written before it is read, or its value
is used only under a valid bit, state or select that is reset. This includes
the port data flops (``res_data``, ``chan_rsp_data`` and ``reg_rdata``), the
ROW registers and the CONFIG holding register. In release 1.0, one control
value was among them as well: ``busy_set_u0``, the first user of the group
whose busy bits the sequencer sets, is the shift amount of the busy-mask update
in the result sender on every cycle. Hardware shifts a run of zero busy bits
to zero whatever the amount, but in four-state simulation of the RTL an
unknown shift amount leaves the whole busy mask unknown, and the first group
start then waits for good. ECO 1's patch, which releases 1.1, 2.1, 3.0 and
2.2 take, resets ``busy_set_u0`` to 0 with the core reset.

============  ========  =====================================================
Reset         Minimum   Clears
============  ========  =====================================================
rst_core_n    8 cycles  the sequencer, IFFT and reorder control, engines,
              of        writer, sender, busy and unsent masks and the
              clk_core  sequencer's busy-set user (from 1.1), in-flight
                        counts, pending channel writes, the east read
                        pipeline, CTRL, STATUS, the active slot and the core
                        side of the register crossing
rst_reg_n     8 cycles  the register front end: ``reg_ack``, its request and
              of        its held address, data and direction
              clk_reg
============  ========  =====================================================

Neither reset touches the contents of the macros, and neither reaches into the
other domain. Every enable, write enable, address and data input of a macro
comes from flops through logic that the reset does not enter, so the
asynchronous assertion of the core reset cannot cut an access in the middle of
its edge. An access presented at the first edge in reset completes whole, and
that edge clears its request. The synchroniser asserts its output at once and releases it two
edges after the reset pin rises. A gated flop is cleared at the second edge
after the assertion, one edge for the enable latch of the gate and one for the
flop, and no unit needs a sequence of cycles to clear. Two cycles would
therefore do for the logic, and the minimum of 8 cycles, counted in the
clock of the reset, leaves a margin of four. The ROW registers and the CONFIG
holding register are undefined after a core reset, and software loads them
again.

While a domain is in reset, no port behind it accepts a transfer, and each
domain can be reset alone.

* A core reset ends all transforms in flight. Results and channel entries of
  the groups it cuts are lost or partly written, and the next transform that
  is not a group start is discarded as out of order. A register access pending
  in the core is dropped. If the request of the front end is still high when
  the core leaves reset, the core serves it as a new access.
* A front-end reset drops ``reg_ack`` and the internal request. The core then
  sees the request fall and drops the access if it has not yet been performed.
  After its reset the front end starts a new request only once it sees the
  acknowledge of the core low, so a late acknowledge cannot answer the next
  request (design review case DR-9).

The interface document, section Resets, gives what each port does in and
after a reset.

Memories
========

The block has 16 macros, all clocked by ``clk_core``. They are reached only
through wrapper modules, and the project provides its own simulation model of
each, with the module and pin names of the macro.

======================  ==================  =====  ============  =============
Use                     Macro               Count  Size (um)     Access
======================  ==================  =====  ============  =============
Channel store           fakeram_256x64      8      16.72 x 42.0  1RW
IFFT reorder            fakeram_256x64      2      16.72 x 42.0  1RW,
                                                                 ping-pong
IFFT feedback, stage 1  fakeregfile_128x64  1      8.36 x 33.6   1R1W
IFFT feedback, stage 2  fakeregfile_64x64   1      8.36 x 28.0   1R1W
IFFT feedback, stage 3  fakeregfile_32x46   1      6.08 x 16.8   1R1W
Sine table              fakeram7_256x32     1      8.36 x 42.0   1RW
Configuration           fakeram7_128x64     1      16.72 x 21.6  1RW
Per-user results        fakeram7_128x64     1      16.72 x 21.6  1RW
======================  ==================  =====  ============  =============

The feedback register files are read and written in each cycle of a
transform, and one reorder macro is written while the other is read. The sine
table is read on each accepted beat and written through the register port.
The channel store serves east reads and writer writes, the configuration
macro serves group starts, the scheduler and the register port, and the
results macro serves the writer and the sender.

The macro area is 10 * 702.2 + 2 * 361.2 + 351.1 + 280.9 + 234.1 + 102.1 =
8,713 um^2. The clocks of the IFFT macros and the sine table are gated by an
enable that is high while the pipeline is active. The channel store,
configuration and results macros are gated by their access enables, because
their Liberty views charge 1.345 pJ per clock edge whether or not the
macro is enabled (2.85 mW per macro at 1.06 GHz).

The memory release withdraws fakeram7_256x256, the shape that the channel store
was first planned on (two of them). A build step copies the installed ASAP7
platform without the views of that macro, changes nothing else, and the flow
uses the copy. The decks of the kit therefore still apply. A project check
shows that no netlist and no GDS contains the withdrawn shape.

The macro timing views are typical-only (a read access of 218 ps and a hold
requirement of 50 ps on each input at all corners), so the figures below
that rest on them are estimates, and the constraints derate the macros by 10%
instead of 5%.

Floorplan
=========

Data flows from west to east, and each macro faces the logic that uses it.
The figures in this section are planning estimates from the cell count below,
and the first synthesis replaces them.

Core and die
------------

At about 0.14 um^2 per cell, 50,000 cells are 7,000 um^2 of logic. With the
8,713 um^2 of macros and the starting utilization of 53% (cells and macros over
the core), the core needs (7,000 + 8,713) / 0.53 = 29,650 um^2. At 1.4:1 that
is a core of 204 x 146 um. The die adds a margin of about 1 um on each side for
the pins, which gives an outline of about 206 x 148 um.

=============  ===================  ===========  =========================
Item           Width x height (um)  Area (um^2)  Note
=============  ===================  ===========  =========================
core           204 x 146            29,650       1.4:1, 53% utilization
die (outline)  206 x 148            30,490       wide east to west
=============  ===================  ===========  =========================

Pins
----

=====  ===============================  ====  ============================
Edge   Ports                            Pins  Room
=====  ===============================  ====  ============================
West   ``s_axis_*``, at mid-edge        51    148 um, 60 M4 tracks per pin
East   ``chan_*``                       268   148 um, 11 M4 tracks per pin
North  ``res_*``                        66    206 um
South  ``reg_*``, clocks, resets, scan  102   206 um
=====  ===============================  ====  ============================

The pin order on the east and west edges is written by the project and handed
over as the pin order file.

Placement
---------

* West: the sample input pins at mid-edge, then the sequencer, the sequence
  generator and the multiplier. The sine table sits in the north-west corner,
  flush with the north edge, its pins facing the generator.
* Centre-west: the IFFT. The three feedback register files stand in stage
  order along the south edge, each butterfly in the channel at its macro's
  pins, because each feedback loop runs from the macro through the butterfly
  back into the macro each cycle. The twiddle multipliers fill the centre.
* Centre: the two reorder macros flush with the north edge as a mirrored pair
  sharing one pin channel, with the tap power and the window engines just
  south of them.
* Centre-east: the result writer, with the results macro flush with the north
  edge beside the ``res_*`` pins.
* East: the channel store in the north-east corner, flush with the north and
  east edges, as four columns of two macros (84 um tall) mirrored in pairs
  (MY, R0, MY, R0 from west to east), so two channels carry all of their pins.
  The east edge below it is left to the ``chan_*`` pins, with the last flops
  of the read pipeline in a strip beside them.
* South-west: the configuration macro flush with the south edge, near the
  ``reg_*`` pins and the register front end.

Macros stay flush with the core edge, because rows shorter than about 14 um
beside a macro get no tap cells. Each keeps about 5 um of free channel at its
pin edge for the hold buffers that its inputs need.

Clock, power and scan
=====================

The ``clk_core`` pin is at the middle of the south edge. A designed trunk with
double width and spacing on the upper layers takes it to the centre, and a
balanced tree does the rest, with clock wires estimated on M5. Macro clock pins
join the register tree, not a tree of their own. Each memory's clock gate is an
ICGx5 placed at the memory's clock pin and stays on the clock net while the
tree is built, so the tree builder balances it like the registers' gates. Taking
the memory pins off the net and hanging their gates on the tree afterwards (runs
route-01 to route-04) left up to 54 ps of skew, against 19.5 ps this way (run
route-05). The target is 300 ps of
insertion at the slow corner, under the cap of 350 ps that keeps the block in
step with its front-end and beamforming-weight neighbours, with 40 ps of skew.
Clock gates (ICG cells, test enable on ``scan_en``) stop idle units, such as
the IFFT between symbols and idle window engines. ``clk_reg`` has its own small
tree in the south-west.

Power comes on M1 and M2 rails, M5 and M6 straps, M7 straps and an M8 and M9
mesh, with the supply pins of the block on M9. M8 and M9 carry nothing but
power. The plan kept M7 for signals alone, but the mesh cannot come down from
M8 to M6 in one via stack without breaking the M7 width and V6 spacing rules
(run route-02), so M7 has 0.544 um straps every 5.4 um, which take about 20% of
its tracks. M8 and M9 are 1.8 um straps every 10.8 um. Macro grids join the
macros' M4 supply pins on M5, with denser M5 straps (every 1.35 um) and M6 and
M7 straps of their own over the feedback and reorder macros, which are clocked
every cycle. The static drop must stay within 3% on each rail. Sign-off takes
the power of each macro from its Liberty view and adds the specification's
estimates on top (1.5 mW per 256x64 macro and 1.0 mW per other macro, 21 mW in
all), so the drop it reports is an upper estimate (design review case DR-11).

Every flop is a scan flop. There are eight chains on ``clk_core`` and one on
``clk_reg``, stitched by location after global placement. No chain crosses a
clock, and no lockup latch is needed. No chain ends on the first stage of a
synchroniser. The scan ports are declared in the RTL with ``scan_out`` tied low
until stitching.

Compact derivative floorplan (release 2.0)
===========================================

Release 2.0 carries release 1.1's function (the frozen RTL with the ECO 1
patch, and the same testbench) into a smaller slot of the SoC floorplan. The
SoC places sixteen copies of the block, so every um^2 counts sixteen times.
The slot fixes the outline, and the starting utilization follows from it. It
is the one planned departure from the block's limits, whose 53% stays the
figure for releases 1.0 and 1.1. Every other limit holds unchanged. This
section is the plan of the derivative, and the sections above stay the plan of
1.0 and 1.1.

Outline and utilization
-----------------------

The die is 197.964 x 141.21 um (27,954 um^2, 1.4:1 wide east to west), and
the core is set 1.08 um inside it, exactly 3,626 sites by 515 rows, 195.804 x
139.05 um or 27,227 um^2. The patched RTL synthesizes to 52,196 cells of 7,817
um^2, and with the 8,713 um^2 of macros that is a starting utilization of
(7,817 + 8,713) / 27,227 = 60.7%. Outside the macros 18,514 um^2 remain, 17.5%
less than in 1.1, so the logic starts at 42% of that area. Release 1.1 ended at
9,265 um^2 of cells, which would be 50% of it. Scaling 1.1's 6,009 tracks over
on its first global routes by the lost area gives about 6,800, but wire that
runs between memories shortens with the die, so the floorplan is judged by its
own first routes (below) rather than by that estimate.

=================  ====================  ===========  ========================
Item               Width x height (um)   Area (um^2)  Note
=================  ====================  ===========  ========================
die                197.964 x 141.21      27,954       at most 28,000
core               195.804 x 139.05      27,227       1.08 um inside the die
macros                                   8,713        16 memories
cells, synthesis                         7,817        52,196 cells
start                                    60.7%        cells and macros / core
=================  ====================  ===========  ========================

Data flow and placement
-----------------------

The samples enter at the middle of the west edge and the data leaves at the
east and north edges, as in 1.0. In 1.0 the IFFT's register stages spread
along the whole south half, under the channel store, and its output went back
north-west to the reorder pair and the engines. The derivative puts the
reorder pair where the IFFT ends:

* West: the input sequencer, the sequence generator and the multiplier behind
  the ``s_axis_*`` pins. The sine table is in the north-west corner (MY, pins
  east) and the configuration memory in the south-west corner (MY, pins east)
  beside the ``reg_*`` pins and the register block.
* South: the three feedback register files in stage order between the
  configuration memory and the reorder pair, each with its pins west and its
  butterfly in front of them, 14.1 um apart. The twiddle multipliers and the
  stages held in flops lie north of them, and the IFFT's last stage ends at the
  reorder pair.
* South-centre: the reorder pair on the south edge, mirrored (MY, R0) round a
  shared pin channel that opens north towards the tap power and the engines.
  It starts 8 um east of the core's middle, so rows stand behind the
  ``clk_core``, reset and scan pins at mid-south.
* Centre and north: the window engines between the reorder pair and the
  writer, and the writer beside the results memory (north edge, R0, under the
  ``res_*`` pins) and the channel store.
* North-east: the channel store, four columns of two flush with the north and
  east edges (MY, R0, MY, R0), its two pin channels open to the south. The
  read pipeline's bank multiplexer and east output flops stand below it at the
  ``chan_*`` pins.

Run compact-02 shows where the placement departs from this plan: the IFFT's
last stages also fill the south-east corner, and the engines settle north-west
of the writer, drawn there by the configuration reads of the window fetch and
the scheduler.

===============================  ===============  =================  ======
Memory                           Lower left (um)  Size (um)          Orient
===============================  ===============  =================  ======
channel store, bank 0 (4)        118.988, 98.064  16.72 x 42.0 each  MY R0
channel store, bank 1 (4)        118.988, 55.968  16.72 x 42.0 each  MY R0
per-user results                 92.268, 118.464  16.72 x 21.6       R0
reorder pair                     106.940, 1.104   38.48 x 42.0       MY R0
feedback, 128x64 (stage 1)       41.868, 1.104    8.36 x 33.6        R0
feedback, 64x64 (stage 2)        64.332, 1.104    8.36 x 28.0        R0
feedback, 32x46 (stage 3)        86.796, 1.104    6.08 x 16.8        R0
sine table                       1.108, 98.064    8.36 x 42.0        MY
user configuration               1.100, 1.104     16.72 x 21.6       MY
===============================  ===============  =================  ======

The channel store's columns start at x 119.0, 140.7, 158.4 and 180.2 um (5 um
pin channels, 1 um between backs). The placement puts every memory's M4 pins
on tracks, which gives the origins above. Every memory is flush with a core edge and
has a halo of 0.5 um for rows, and the 5 um in front of its pins is a soft
placement blockage, which keeps logic out of it during global placement and
leaves room for hold cells on the memory inputs. The placer's target density
is 0.62, as in 1.1. An idea is judged at global routing, where the router's
own passes must end with no overflow and no area above what detailed routing
can fill. The overflow of the first routes is recorded against 1.1's 6,009
tracks, but it is no gate. The plan first capped it at 10% over 1.1's, and
run compact-02 missed that cap (6,857) while its routed figures came out better
than compact-01's (6,042), and a trial at a density of 0.60 gave 7,105. The memories block only M1 to M4, so the
nets of the channel store and the reorder pair leave their 5 um pin channels on
M5 to M7 over the memories as well as through the channel mouths. A channel
mouth alone has about 318 vertical tracks for the 404 or more nets of its four
channel store memories.

Pins
----

The pin sides and the committed east and west order are 1.1's, and so are the
pitches. The derivative's pin script places each group from its own floorplan,
on routing tracks.

=====  ===============================  ====  =======  ========================
Edge   Ports                            Pins  Pitch    Segment (um)
=====  ===============================  ====  =======  ========================
West   ``s_axis_*``                     51    0.192    65.7 to 75.4, mid-edge
East   ``chan_*``                       268   0.144    8.7 to 47.3, below store
North  ``res_*``                        66    0.192    94.3 to 106.9, over
                                                       the results memory
South  ``reg_*``, ``clk_reg``,          81    0.144    19.8 to 31.4
       ``rst_reg_n``
South  ``clk_core``                     1              99.0, mid-edge
South  ``rst_core_n``, ``scan_*``       20    0.144    101.0 to 103.8
=====  ===============================  ====  =======  ========================

Power grid and supply points
----------------------------

The grid is 1.1's, built by the same script from the core outline: M1 and M2
rails, M5, M6 and M7 straps every 5.4 um, the M8 and M9 mesh of 1.8 um straps
every 10.8 um with the supply pins on M9, and the memory grids with their
denser straps over the feedback and reorder memories. The feedback memories
stand 14.1 um apart, about as in 1.0 (14.6 um). Each register file has two
clock pins, so with the specification's estimate it draws about 6.7 mW, and the
south strip from the feedback memories to the reorder pair carries about 29 mW
of memory load, all of it on the dense memory grids.
The static drop is estimated with the SoC's bumps over the derivative's own
die: a 16 um pad for each rail every 50 um, VDD at 25 um from the die's lower
left corner in x and y and VSS at 0, each on the nearest M9 strap of its rail.
These points are written from the derivative's final DEF into its sign-off
configuration. The offset is the SoC's to give. On this die it leaves 12 VSS
bumps and the north-east corner over the channel store 87 um from the nearest,
so the drop was also estimated with the two phases swapped.

Clock tree and scan
-------------------

The clock plan is 1.1's: ``clk_core`` at the middle of the south edge, the
root trunk at double width and spacing, a tree of BUFx12f with at most 40 ps
of skew, each memory's clock gate at its clock pin and on the register tree.
The target is 300 ps of insertion at SS, under the cap of 350 ps.

The scan chains are stitched by location after global placement, as in 1.1,
and then stitched again once the tree is built, before hold repair. In 1.1
most QN to SI hops joined flops on different leaves of the tree. A hop between
two leaves has a launch and a capture clock path that share only the trunk,
and at hold the 5% derate takes 5% off the launch side and adds 5% to the
capture side of the unshared part, about 14 ps for the 140 ps of unshared path
at FF. A short hop has about 16 ps of hold margin at FF (clock to QN of 35 to
42 ps against about 7 ps of hold time and 8 ps of uncertainty), and the 5%
early derate on clock to QN takes another 2 ps, so the hop needed a delay
cell. The second stitch keeps each chain's flops, ports and
course, but takes the flops of one leaf one after the other, so that only the
hops between leaves cross the tree. Those hops, with an LVT flop and any skew
against them, still need delay cells, and so does each ``scan_in`` port, whose
minimum input delay of 0 meets a capture clock of about 150 ps. The bound of
1,645 hold cells counts them. The chains stay eight on ``clk_core``, one
on ``clk_reg``, balanced, and never end on a synchroniser's first stage.

Channel read path
-----------------

The 256-bit read runs from the channel store's two pin channels, which open to
the south at y 56 um, down to the east output flops at the ``chan_*`` pins.
Edge 1 is the macros' own access (218 ps, an estimate from their typical-only
Liberty views). At edge 2 the words are
registered in the flops beside the channel mouths, and at edge 3 the bank
multiplexer drives the east output flops at the pins. The longest leg is from
the north bank's outputs through its channel to the mouth (about 60 um) and the
longest after that from the western mouth to the southern end of the pin
segment (about 106 um), each in a cycle of its own, so the latency stays 4. The flops
beside the macros and the output flops share the leaves of the east part of
the tree, and the output flops' clock must not come late against the mean
arrival, since the east output budget leaves 443 ps inside.

Power-recovered derivative (release 2.1)
=========================================

Release 2.1 is a layout release of the compact derivative for the same slot.
Its abstract is 2.0's: the ports, pin shapes and order, the outline, the LEF
(byte for byte) and the supply points do not change, and neither does the
function at the ports, which is 1.1's. One RTL patch after ECO 1's gives the
result writer's pipeline stage enables (below), and the mends follow it, so its internal registers hold
where 1.1's load values that nothing reads. It draws less power, places the
back end by the data flow, and carries spare cells for metal-only ECOs. The sections on 2.0 above
hold for 2.1 except where this section says otherwise.

==============================  ==================  ========================
Goal                            Bound               2.0 (run clean-06)
==============================  ==================  ========================
Workload power (sign-off)       at most 76.5 mW     78.68 mW
Wire length, spares included    at most 327,874 um  327,874 um
Die area                        at most 28,000 um2  27,954 um2
Hold cells                      at most 1,278       1,278
Hold cells on memory inputs     at most 565         566
Spare cells                     at least 565        none
Tap route                       at most half 2.0's  127.56 um
==============================  ==================  ========================

Power
-----

Run power-01 splits 2.0's 78.68 mW by class from sign-off's power of each
instance. Of it, 21.0 mW is the specification's fixed macro estimate and 27.9
mW the macros' own Liberty power, which a layout change does not reach. The
registers draw 14.9 mW, nearly all of it at their clock pins, and the clock
tree 4.7 mW. Most registers that hold their value are still clocked in every
cycle, because they load through a multiplexer rather than behind a clock
gate. Gating a register that holds saves at most about 1.6 uW (its clock pin
and its share of the leaf net), so the power must come from many registers.

2.1 synthesizes the patched RTL again with clock gates inferred for register
banks that load through an enable. The gate is ICGx1_ASAP7_75t_R, the cell of
the RTL's own gates, with ``scan_en`` on its test enable, so every register
behind it is clocked in scan shift. A bank gets a gate from 8 bits on, and a
gate takes at most 64. The estimate for each bank is
(1 - duty) x (register power + leaf net power) - gate power, with the duty
bounded by the sum of the bits' toggle rates. A gate pays from two bits on,
but each gate is a leaf of the tree of its own, and hops between leaves cost
hold cells (run hold-01), so small banks keep their multiplexers. The gate's
enable path is timed at SS like any other path, and the tree step places each
gate at the centre of its registers.

Two kinds of wide bank keep their multiplexers too (run compact-lp-14). A bank
whose estimate is a loss would draw the gate's power and save nothing: it loads
in every cycle of the workload (the twiddle words, the Zadoff-Chu phase
registers, the reorder unit's tap registers, the sequencer's head entry) or
already sits behind a gate of the RTL (the engines' peak registers).
``scripts/gate_exceptions.py`` lists these 27 banks from the committed
estimate. A bank that captures an input port through no logic (the
sequencer's second entry, the register port's address and write data) loses
with its multiplexer the delay that met the port's hold budget, a minimum input
delay of 0 ps at the registers' mean clock arrival. Behind a gate each of its
bits needed about three delay cells, 239 in all in run compact-lp-13, against
the 83 uW that the three gates save.

Synthesis infers a gate only where the RTL loads through an enable. The
result writer's job pipeline loaded every stage on every edge, although a
stage is valid in 4.6% of the workload's cycles (run power-01), so 1,284 of
its flops drew about 1.7 mW at their clock pins while they held. The patch
``eco/0002-writer-stage-enables.patch`` loads each stage's fields only with a
job in the stage before it (``pick`` for stage 1, ``valid1`` to ``valid7``
for stages 2 to 8), which the function allows because a stage's fields are
read only while the stage is valid. The exceptions follow the pipeline's
sharing: the rotation operands serve a job in stages 3 and 4 and load with
``valid2 || valid3``, the products with ``valid3 || valid4``; the memory words
load in the stage after their read, which is the same rule; the valid bits,
the done-slot selects ``engine1`` to ``engine4``, the masks and the strobes
stay clocked. The channel pair and the slot of a retired job load only with
their strobes (``chan_write``, ``inflight_dec``), since the channel store and
the slot counters read them only then. Synthesis then infers the stages' gates
like any other bank's. The patch is applied to the copies of 2.1, 3.0 and 2.2;
1.1 takes ECO 1's patch and the mends alone.

Placement by data flow
----------------------

The tap route measures how far the IFFT's output taps travel from the reorder
pair to the registers that capture them. Each of the 40 bits of a tap
(``tap_re`` and ``tap_im``) leaves a reorder memory at its read-data pin and is
registered in the IFFT output register. The tap power captures it in its input
stage and carries it through two delay stages to its fan-out stage, from which
the peak and done registers of every engine capture it. The tap route is the
mean, over every bit, both memories and every capturing register, of the
Manhattan length of that path: the sum of the Manhattan distances between its
consecutive points, with the memory pin at the centre of its shape and each
register at the centre of its cell. With four engines that is 720 paths. The
longest is reported beside the mean. Buffers and detours of the routes are
left out, so a placed layout reads almost the same as its routed one.

=======  ===================  =========  ========
Release  Layout (run)         Mean (um)  Max (um)
=======  ===================  =========  ========
1.1      final (clean-06)     49.81      69.62
2.0      placed (clean-06)    127.26     184.07
2.0      final (clean-06)     127.56     184.34
=======  ===================  =========  ========

In 2.0 the tap power's stages spread from the reorder pair in the south to the
engines' tap registers near (71, 82) um, drawn north-west with the engines'
accumulators by the scheduler, window fetch and writer, which read the
configuration through the register block on the west edge. So 2.1 moves the
logic and not only the registers. Synthesis builds the reorder unit, the tap
power, the engines, the writer, the scheduler, the window fetch and the
result sender apart and writes every cell of theirs under its unit's name.
The reorder pair then stands 42 um apart, the west memory where 2.0 has it and
the east one moved 37 um east, with their read pins facing each other across
a channel that holds the taps. East of it 14.5 um remain for the channel read
pipeline's output flops at the ``chan_*`` pins.

One placement region steers the first global placement: the reorder unit, the
tap power and the engines, in the channel between the pair, in the strip
above the pair up to the channel store but 8 um short of the store's west pin
channel, where the read pipeline registers the words, and up the west side of
the store for 30 um. A region's fill is its members' cell area over its area
less the pin channels' blockages, and the script stops above 72%; the taps
take 64%. A second region holds the channel read port's east output flops in
the strip between the east reorder memory and the east edge, beside the
``chan_*`` pins, as the plan draws them. Without it they spread along the
store's south edge up to 55 um west of their pins, since the east reorder
memory now stands between (run compact-lp-14).
Runs compact-lp-01 to -11 also had a control region for the writer,
scheduler, window fetch and result sender west of the channel store; it drew
the writer away from the engines and from the results memory and was dropped
(run compact-lp-12).

The placer keeps other cells out of a region, and every unit that talks across
its edge stretches its nets to it: with the regions held, 2.1's wire was a
quarter over 2.0's (run compact-lp-11). So the region sets only the order.
Right after the first global placement it is removed, and a second,
incremental global placement starts from that placement without it, at a
target density of 0.85 against the first one's 0.62. Each cell moves only as
far as its nets pull it, so the units stay on their side of the die while the
nets across the old edges shorten, and the higher density makes up for the
wire that the order costs. The tap route stays at about 50 um (runs
compact-lp-12 and -13), and at 42.71 um once the output flops of the channel
read port no longer crowd the strip above the pair (run compact-lp-14).
Repair buffers, the clock tree and the spare cells, which belong to no unit,
are then placed freely, and detailed placement moves the units' cells only to
legal sites nearby. The IFFT's last stages end at the west memory of the
pair, and the writer spreads from its rotation multipliers in the south, west
of the pair and beside the engines, to the rest of the writer by the results
memory.

Clock tree and memory clocks
----------------------------

The tree's power sits at its leaves (run power-01): in 2.0 the 333 leaf
BUFx12f and the nets they drive drew 3.7 of the tree's 4.7 mW, while a median
leaf drives 32 flops and its worst clock pin slew at TT is 36 ps. The clock
gates' branches stop in most cycles, which takes most of the leaf nets'
power off the registers that hold. The tree of 2.1 is built of BUFx12f alone,
as the block's, with the 60 ps slew aim and 40 ps skew bound. With BUFx8 at
the leaves as well (runs compact-lp-11 to -13) the builder left 30 to 38 ps of
skew at the tree step against 20 to 30 ps, and the hops between gated leaves
took 290 to 903 hold cells on flop data inputs in five layouts, against 305 to
325 in four with BUFx12f alone (run compact-lp-14). The larger leaves cost
about 1 mW.

The memory inputs need 50 ps of hold at every corner, and in 2.0 the memory
clocks came 0.3 to 14 ps after their launching flops' at FF (run hold-02), so
about 140 hold cells paid for skew alone. After the tree is built and before
hold repair, ``flow/memory_clock_lead.tcl`` takes each memory clock earlier
by removing the buffer above its clock gate that drives nothing else, and
then the buffers between the gate and its pins, so that the ICGx5 drives the
pins. A step is kept only while the memory clock stays within 35 ps / 1.05 of
the latest register at SS (the 40 ps skew plan, with 5 ps kept for routing)
and every input of the memory keeps 20 ps of setup slack at SS on the
placement estimate. Margins, uncertainty and derates are unchanged. The short
paths against the 50 ps requirement remain and are fixed by hold repair.

Hold repair adds its smallest delay cell, HB1, one pass at a time, so a pin
that needs 25 ps gets two in series and one that needs 36 ps three. In run
compact-lp-13, 344 of 1,235 runs of delay cells held two to four. After the
last repair at global routing, ``flow/merge_delay_cells.tcl`` replaces each
run of hold cells in series by the fewest delay cells whose delays at FF add
up to at least the run's (HB1 12 ps, HB2 19, HB3 27, HB4 35 at a light load),
so two HB1 become one HB3 in 75% of their area. Hold repair then runs again
for the pins that the change leaves short. The hold requirement is unchanged,
and the count falls by the cells that the runs no longer need.

The re-stitch after the tree keeps each leaf's flops together, as in 2.0, but
2.1 chooses their order by distance. From the chain's first flop on, the next
leaf is the one whose nearest flop lies closest to the chain's last flop, and
inside a leaf the next flop is the nearest one left. The column course of the
placement stitch crossed each leaf's cluster several times, and its hops added
up to 34 mm of Manhattan length in run compact-lp-13. The chains keep their
ports, clocks and lengths, and no chain ends on a synchronizer.

Spare cells
-----------

The spares stand in clusters on a grid over the core, each with the same RVT
cells, every input tied to a tie cell of the cluster and every output open.
They are placed right after the scan stitch that follows global placement and
take the name prefix ``spare_``. The scan swap runs at the floorplan, so the
spare flops stay plain DFFHQN and stand in no chain.

=============  =====  ========  ==============================================
Cell           Count  Inputs    Use in an ECO
=============  =====  ========  ==============================================
``NAND2x1``    2      high      any two-input function, with the inverters
``NOR2x1``     2      low       any two-input function, with the inverters
``INVx1``      2      low       polarity, or a multiplexer's select
``BUFx2``      2      high      a split load or a short delay
``AOI21x1``    1      high      an and-or term, such as an enable on a set
``OAI21x1``    1      low       an or-and term, such as an enable on a clear
``AO22x1``     1      high      a two-input multiplexer, select through INVx1
``XOR2x1``     1      low       a compare or a parity bit
``DFFHQNx1``   1      low (D)   a register bit, clocked by ``clk_core``
``TIEHIx1``    1                drives the inputs marked high
``TIELOx1``    1                drives the inputs marked low
=============  =====  ========  ==============================================

These are the gates that small fixes are made of: an inverter, a two-input
gate or an and-or term in front of a register, a changed select, or one more
register bit. NAND2, NOR2, INV and BUF come twice, since most fixes need more
than one of them. The kit has no two-input multiplexer, so AO22 stands in for
it, with one of the cluster's inverters on the select. The x1 drives are the
smallest that the flow's repair may use. A cluster holds 13 spare cells and
two tie cells in about 1.5 um2.

The grid has 9 columns and 7 rows over the core, 21.76 by 19.86 um apart, so
an open core has no point farther than 14.7 um from a cluster. A cluster whose
grid point falls on a memory, its halo or a pin channel moves to the nearest
place in the rows where it fits. A moved cluster within half a pitch of another
is dropped, and so is one with no free place within two pitches, since its
neighbours serve the area around it. The block must carry at least 565 spare
cells, tie cells not counted, and every point of the standard-cell area must
lie within 20 um of a cluster. That area is the rows less the pin channels'
placement blockages, which are kept for the memory inputs' hold cells. Inside
the channel store's east pin channel a point can lie up to 64 um from a
cluster, so an ECO on a memory input there takes its gates from the cluster
at the channel's mouth.

Each cluster has one TIEHI and one TIELO, and the inputs split between them
(13 and 12 pins), so both constants are at hand for an ECO. The logic cells,
the tie cells and the tie nets are dont_touch, so that repair neither sizes
nor removes them. The spare cells are placed, not fixed, and detailed
placement legalizes them with the rest.

The spare flop is clocked by ``clk_core`` and its D is tied low. A clocked
spare draws about 1.3 uW, but a metal-only ECO that needs a register bit then
needs no new clock branch, which could not be added without a new cell. The
flop stays free while the tree is built, since a dont_touch flop can stop the
tree builder, and becomes dont_touch right after it. The spare flops are
registers of ``clk_core``, so they also enter the mean clock arrival that the
port budgets follow.

The floorplan check exempts a flop under the prefix from the chains only while
each input is driven by a tie cell, its clock pin is on the tree of
``clk_core`` and its outputs are open, and ``scripts/spare_inventory.py``
lists the spares of the final layout for the hand-off and fails if fewer than
565 are free or a point lies farther than 20 um from a cluster.

1.2 GHz grade (release 3.0)
===========================

Release 3.0 is release 2.1 with the core clock at 833 ps (1.2 GHz), for the
SoC's higher speed grade. It goes into the same slot: the ports, pin shapes and
order, the outline and the supply points are 2.1's, and its LEF must equal
2.1's byte for byte. The function at the ports is 2.1's, from the frozen RTL
with 2.1's patches, the mends among them, and the bench runs at 833 ps. 2.1 stays the part for
1.06 GHz, because 3.0's netlist run at 943 ps would draw more than 2.1's goal.

At 943 ps the comb-4 workload symbol takes 33,433 cycles, 31.5 us of the
33.3 us symbol. At 833 ps the same cycles take 27.9 us. The throughput limit
stays at the block's 35,348 cycles and the read latency at 4 cycles, so any
pipeline stage that the grade adds must keep the symbol within that count.

Constraints
-----------

The grade has its own functional and shift constraints. Both read the period
and the core ports' shares of it from one file, and the block's constraints at
943 ps stay as they are, since the earlier releases are built from them. The
shares are those of the specification's budgets at 943 ps, rounded up to
0.01%.

==================  ========  =======  ========  ============================
Interface           Share     In (ps)  Out (ps)  Left inside, in and out (ps)
==================  ========  =======  ========  ============================
West, samples       40.30%    335.7    335.7     467.3, 467.3
East, channel read  45.07%,   375.4    415.3     427.6, 387.7
                    49.85%
North, results      40.30%    335.7    335.7     467.3, 467.3
South, registers    (5 ns)    2,250    2,250     2,720, 2,720
==================  ========  =======  ========  ============================

Against 943 ps the inside budgets lose 65.7 ps on the samples and results,
60.4 ps on the read address and 55.2 ps on the read data, less than the 110 ps
that the period loses. In shift mode the functional ports keep the budgets of
the block's shift mode (425 and 470 ps), and the resets and both crossings of
the register port are bounded by 833 ps, as in functional mode.

Goals
-----

===============================  ============================  ==================
Figure                           Bound                         2.1 (run clean-09)
===============================  ============================  ==================
Setup at SS, hold at FF          at least 0, both modes        +34.8, +5.7 ps
Workload power at 833 ps         at most 85.0 mW               75.214 mW
Wire length, spares included     at most 327,874 um            318,492 um
SLVT share of cells              at most 28%                   8.8%
Hold cells                       at most 1,278                 1,255
Hold cells on memory inputs      at most 565                   476
Clock insertion at SS, skew      at most 350 ps, 40 ps         259.4, 27.8 ps
Spare cells                      at least 565, within 20 um    637, 14.79 um
Tap route                        at most 63.78 um              42.71 um
Die area                         at most 28,000 um2            27,954 um2
===============================  ============================  ==================

Of 2.1's 75.214 mW, the specification's fixed macro estimate (21.00 mW) and
the leakage (2.14 mW) do not follow the clock. The other 52.07 mW scaled by
943/833 gives 58.95 mW, so 2.1's netlist would draw about 82.1 mW at 833 ps.
The remaining 2.9 mW pays for the closure: pipeline flops at about 1.8 uW
each, larger drivers, and SLVT cells, whose leakage is small in this kit. The
hold bounds are 2.1's, since hold does not follow the period. New pipeline
registers and faster cells are the cases to watch there.

Timing closure
--------------

A baseline comes first: 2.1's patched RTL synthesized at 833 ps and laid out
with 2.1's settings through global routing (run fast-01). Its failing
endpoints are classed by cause: logic depth, wire and placement, memory
clock-to-output under the 10% derate, port budget, clock-gate enable and
clock skew. The rule for each class is in the run record.

Some loops cannot be pipelined, and they bound the grade. Each engine's
running-peak register compares and loads in one cycle per tap, and each
accumulator adds into itself in one cycle. The flop feedback lines of the
IFFT's late stages return into their butterfly every cycle. The register-file
feedback lines of stages 1 to 3 are registered on both sides, so a path from
a read word to a write word is an ordinary path. The channel read keeps one
register stage per cycle on its way east and has no room for another.

The failing classes are fixed at their cause in this order: RTL depth (a named
patch after 2.1's two, with the latency matched in every parallel path),
synthesis structure and target, threshold voltage (SLVT only on the cones that
need it, by a stated rule, within 28%), sizing and buffering, placement of
spread units, and useful skew only inside the 40 ps skew target and the hold
bounds. The margins, uncertainties and derates stay as they are, and the port
budgets are the shares above.

With 2.1's settings and synthesis at 833 ps, repair after the tree closed
every path, so 3.0 has no RTL change (run fast-01). One step was added after
the tree. The tree builder can hang the channel read port's output clock gate
a level deeper than the bank gates that launch its data, and the east output
flops then need hold cells on their data inputs and lose time towards their
pins. The gate's clock pin is moved up the tree, a level at a time, while the
gate comes earlier, the output flops stay within the skew target of the latest
register, and their inputs keep 20 ps of setup slack at SS (run fast-02).

Six-engine derivative (release 2.2)
===================================

Release 2.2 is release 2.1 with six window engines in place of four, at
1.06 GHz in the same slot. Four engines lose windows of a full comb-4 group of
12 users once the windows are 44 taps or longer, at every readout start, and at
43 taps at all but a few starts (Scheduling). Six engines serve every full
group of that table at any readout start, so software can keep long windows
and whole groups. The function at the ports is otherwise 2.1's, and ``INFO``
reads 6 in bits 11:8.

The count is the top's default parameter in 2.2's own patched copy, a third
named patch after 2.1's own two and ahead of the mends, because sign-off's bench overrides no parameter
and its equivalence compares the netlist with the design's RTL. Synthesis, the
bench, coverage, mutants, the four-state runs and equivalence all read that
copy. The ports, pin shapes and order, the outline and the supply points are
2.1's, 2.2's LEF must equal 2.1's byte for byte, and the constraints are the
block's at 943 ps in both modes.

Verification at six engines
---------------------------

The locked bench expects ``STATUS.LOST`` from its ``lost`` case, which has six
windows and so loses none at six engines. 2.2's cases are generated by the
same generator into ``tests/cases/six``, and a fourth named patch to a copy of
the bench reads them. In that folder the ``lost`` case has seven windows four
taps apart and an eighth, so six engines lose a window in every transform. Two
cases are new. ``long`` runs a full comb-4 group of 12 users with 63-tap
windows at readout start 20, which keeps all six engines busy longest. It
loses no window at six engines, and the model loses 192 of its 384 windows at
four. ``burst`` closes six windows on one tap while the writer holds a lost
window's job, so that every done slot is full at once. ``long`` runs in the
framing run and ``burst`` in the short run, and the bench copy fails unless
``INFO`` reads six engines. The files of ``tests/cases`` are unchanged.

Goals
-----

===============================  ==============================  ==================
Figure                           Bound                           2.1 (run clean-09)
===============================  ==============================  ==================
Setup at SS, hold at FF          at least 0, both modes          +34.8, +5.7 ps
Workload power                   at most 76.5 mW                 75.214 mW
Wire length, spares included     at most 336,000 um              318,492 um
Hold cells                       at most 1,330                   1,255
Hold cells on memory inputs      at most 565                     476
SLVT share of cells              at most 28%                     8.8%
Clock insertion at SS, skew      at most 350 ps, 40 ps           259.4, 27.8 ps
Spare cells                      at least 565, within 20 um      637, 14.79 um
Tap route                        at most 63.78 um                42.71 um
Die area                         at most 28,000 um2, 2.1's LEF   27,954 um2
===============================  ==============================  ==================

The power bound is 2.1's goal for the slot. The workload needs at most four
engines, and the scheduler takes the lowest free engine, so engines 4 and 5
never open a window there and their accumulator and done-slot clocks stay
gated. They add about 0.12 mW each (2.0's four engines drew 0.47 mW, run
power-01), with the tap fan-out's load and their share of the tree. The wire
bound is 2.1's 318,492 um and 5.6 um, 2.1's mean for a placed cell, for each
of about 3,000 added cells, rounded up. Synthesis added 3,775 cells, so the
bound leaves about 3,600 um less than that basis (design review SX-4). The
hold-cell bound is 2.1's count, 2.1's rate of 0.062 cells a flop for each of
the 736 flops that synthesis added, and 30 more: 1,330.

Placement and clock tree
------------------------

Each engine takes about 207 um2 of cells once its flops are scan flops, and
six fill 2.1's tap region to 85%, over the region script's cap of 72%. The
region keeps its channel between the reorder pair and its strip above the
pair, and its box on the store's west side grows north, up to 5 um short of
the results memory, and then west, until the members fill it at the placement
density of 62%: from 106.9-118.5 x 55.5-86.0 um to 99.4-118.5 x 55.5-113.0 um.
The engines that do not fit between the pair's read pins then stand north of
it along the store, and each engine keeps its tap registers by the fan-out
stage, which the tap route measures. A separate region for engines 4 and 5
further north would have put their tap registers about 100 um from the
fan-out stage and the tap route over its goal (design review SX-1).

The tree is built to 30 ps of skew in place of 2.1's 40, still inside the
plan's target. Before hold repair the channel read port's output clock gate,
as in release 3.0, and the window fetch's table gate are hung a level higher.
The table copies the fetch buffer at the first tap of each readout through an
inverter and no other logic, so its data inputs need hold cells whenever its
gate's branch comes later than the buffer's. With 736 more flops the tree is
about 20 ps longer than 2.1's, and hold repair after global routing pads the
ends that meet hold narrowly (runs six-01 to six-03).

After the tree, 2.2's scan chains take their clock leaves in the tree's
order. The next leaf of a chain is the one whose branch parts from the last
leaf's fewest levels up, and only among those the nearest. A hop between two
leaves whose branches part near the root sees the hold derates on two long
unshared clock paths, so such hops needed most of the hold cells on scan
paths, and the tree's order took those from 339 to 99 (run six-04).

Timing budgets
==============

The slow corner is SS, 0.63 V, 100 C with 5% OCV, and hold is also checked at
FF. Uncertainty is 30 ps for setup and 8 ps for hold. A 943 ps cycle less the
uncertainty, the flop's clock-to-output (about 90 ps at SS) and setup (about
25 ps) and the OCV leaves about 750 ps of logic. Multipliers are pipelined in
two stages, adders over about 40 bits are split, and each port goes straight
to or from a flop placed at its pins.

==================  ========  =======  ========  ============================
Interface           Clock     In (ps)  Out (ps)  Left inside, in and out (ps)
==================  ========  =======  ========  ============================
West, samples       clk_core  380      380       533, 533
East, channel read  clk_core  425      470       488, 443
North, results      clk_core  380      380       533, 533
South, registers    clk_reg   2,250    2,250     2,720, 2,720
Scan, mode shift    10 ns     3,000    3,000     6,970, 6,970
==================  ========  =======  ========  ============================

The port delays are counted from the mean clock arrival at the block's
registers, taken from the layout. The insertion of the tree drops out, and only
the offset of a port flop from the mean counts. The east read data is the
tightest. Of its 443 ps the output flop takes about 90 ps at SS, and the rest
must carry the wire to the pin and any lateness of the flop clock against the
mean, so the east output flops stand at the pins and their clock must not come
late. On the inputs the minimum delay is 0. A capture flop whose clock comes
later than the mean needs that much delay in its path for hold, which hold
repair adds.

The three timing risks named in the requirements are answered by the placement.
Each IFFT feedback loop (macro read, butterfly, macro write) is kept short by
the butterfly at its macro's pins. The IFFT output is registered once and then
fanned out to the engines, and the peak compare and accumulate of each engine
close in one cycle. The channel read has one register stage per cycle on its
way east: the macro's own 218 ps access at edge c+1, the flop beside the macros
at c+2, and the bank multiplexer into the output flop at c+3, each well inside
a cycle.

Throughput and latency
======================

A 30 kHz symbol lasts 33.33 us, which is 33.33 us / 0.943 ns = 35,348 cycles.
The comb-4 workload takes 128 transforms of 256 beats, 32,768 beats at one per
cycle, which leaves 2,580 cycles (7.3%). The four group starts take a few
cycles each (up to 12 configuration reads and the busy check). The drain after
the last beat takes about 600 cycles: 32 idle cycles before the flush starts,
256 while the flush transform pushes the last transform through the IFFT, 256
for the readout of the last transform, then the last windows, the writer, the
last channel writes and the result words. About 1,900 cycles are left for short
gaps in the input. A gap of 32 cycles or more at a transform boundary inside
the symbol costs a flush of 256 cycles, and the symbol buffer should therefore
send the transforms of a symbol back to back. The comb-2 workload needs 28,672
beats.

The testbench measures both figures that the sign-off limits hold. Its
workload run prints ``FIGURE symbol_cycles N``, from the first accepted beat to
the last result word and channel write of the comb-4 symbol, against a limit
of 35,348. Its reads run prints ``FIGURE read_latency_max N``, the longest
delay from an accepted read to its data, against a limit of 4.

Size
====

=======================================================  ================
Unit                                                     Estimate (cells)
=======================================================  ================
IFFT with reorder control                                25,000
Zadoff-Chu generator and conjugate multiplier            3,500
Input sequencer                                          1,500
Tap power, scheduler and 4 window engines                6,000
Result writer                                            4,000
Channel store read pipeline (512 flops) and arbitration  3,000
Register port, crossing and control                      3,000
Short-sequence rows (8 x 48 bits) and their selection    1,000
Clock gates, scan and setup repair                       3,500
Total at synthesis                                       50,500
Hold buffers on macro inputs (final netlist only)        about 5,700
=======================================================  ================

The synthesized count, without hold buffers, is the one compared with the
50,000 of the requirements, and the sign-off limits cap the block at 100,000
cells. Each macro input needs 50 ps of hold at all corners, which takes about
five buffers per input on this kit. Logic drives 1,144 macro inputs: 74 on
each of the ten 256x64 macros, 73 on each 128x64 macro, 42 on the sine table,
and 80, 78 and 58 on the three register files (whose write masks are tied).
That adds about 5,700 cells to the final netlist (design review case DR-12).

The first synthesis of the whole block (run place-01 of the run records, at
slow-corner Liberty with every register kept) gave 51,932 cells with four
engines. Each engine is about 1,200 cells, so three engines give 50,728 (a
synthesis of the same RTL with ``N_ENGINES`` = 3) and five or six give about
53,100 and 54,300. Three engines come nearest the 50,000 of the requirements,
but they serve a full comb-4 group only when software starts the readout on
a window start (see the table in Scheduling), which would take away the free
choice of the readout start. ``N_ENGINES`` is therefore 4, the smallest count
that serves every full group with windows of up to 42 taps at any readout
start, and the block is 1,932 cells (3.9%) over the estimate. By unit the back
end is the one over its estimate (about 20,000 cells against 13,000): the
writer's read-modify-write pipeline, the rotation and the hold buffers for
even antennas, and the 12-entry channel write queue were not in the plan's
figures.
