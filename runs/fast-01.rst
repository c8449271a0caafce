fast-01: baseline of the 1.2 GHz grade
======================================

Release 2.1's patched RTL was synthesized at 833 ps with the grade's
constraints and laid out with release 2.1's settings, with no other change,
at commit ``97e8658`` on 8 threads in the working build. The stages were
timed at SS by ``make fast-timing`` (the layout tool's database, the grade's
functional constraints, placement parasitics with ideal clocks at placement,
global route parasitics with the tree after it). The layout then went on to
the GDS and sign-off, and that run is the baseline's last column.

Before: release 2.1 at 833 ps
-----------------------------

Release 2.1's own global route database, timed with the grade's constraints,
has 642 failing endpoints, a worst slack of -93.7 ps and -20.9 ns in all.
Most are in the twiddle multipliers (344), the writer and its results memory
inputs (124), the engines (37) and the conjugate multiplier (56). By the
rule below, 461 miss on logic depth and 174 on clock skew. The worst path is
``u_twiddle_1``'s ``w_im[1]`` to ``ii_low[23]``: 801 ps of data path through 23
cells, mostly RVT full adders, since synthesis at 943 ps had built the
product small.

Synthesis at 833 ps
-------------------

Synthesis at 833 ps gives 52,501 cells (51,475 at 943 ps), 10.1% of them SLVT.
Its estimate misses by 88 ps, but on the reset synchronizer's path to
``s_axis_tready``, which it counts from the clock source. The port budgets count
from the mean register clock arrival, which takes out the tree, so that miss
is not real (design review SR-5). Inside the block the estimate misses by
80 to 85 ps on stage 2's line word, the twiddle products and engine 0's
accumulate. Those paths have high fanout that synthesis leaves to the layout
to buffer (design review SR-1).

Layout
------

==================  =========  ========  =========  ======================
Stage               Endpoints  Failing   Worst      Parasitics, clocks
==================  =========  ========  =========  ======================
placement           25,344     19        -75.2 ps   placement, ideal
clock tree          25,344     0         +13.9 ps   placement, propagated
global route        25,344     0         +19.6 ps   global route
==================  =========  ========  =========  ======================

At placement the 19 failing endpoints are in the writer's rotation (14, from
``products`` to ``coef_re5``, 33 cells) and the twiddle multipliers (5), all
logic depth. Repair after the tree and at global route closes them, with
10.1% SLVT cells at synthesis and 17.9% after layout. Endpoint setup slack at
global route::

      0 to   20       1
     20 to   40     250
     40 to   60     328
     60 to   80     181
     80 to  100     333
    100 to  120     541
    120 to  140     532
    140 to  160     643
    160 to  180     582
    180 to  200     351
    200 and over  21602

Since nothing fails, the classes are given for the 252 endpoints under
40 ps. An endpoint is classed by the first cause that alone would lift it to
the bound: a port at either end; a clock gate's enable; a memory output; clock
skew, the launch clock's lateness over the capture clock's with the 5%
derates taken out; wire, where the wires take more than the shortfall and a
quarter of the data path; and logic depth for the rest.

=========================  ====  ======  =====  ===
Unit                       Port  Skew    Depth  All
=========================  ====  ======  =====  ===
``u_ifft.u_twiddle_1``     0     51      3      54
``u_ifft.u_twiddle_2``     0     40      9      49
``u_ifft.u_twiddle_3``     0     41      1      42
``u_back.u_writer``        0     30      5      35
``u_input.u_zc``           0     10      5      15
conjugate multiplier       0     31      0      31
``u_back.u_power``         0     11      0      11
``u_back.u_fetch``         0     8       0      8
IFFT stages 1, 3, 4        0     4       1      5
``u_back.u_chan``          1     0       0      1
``u_input``                1     0       0      1
all                        2     226     24     252
=========================  ====  ======  =====  ===

No endpoint is classed by clock-gate enable, memory output or wire. The worst
path of each class at global route:

* clock skew: ``u_input.u_mult.x3_re[11]`` to ``u_re_diff.high_high[14]``, +19.6 ps,
  677 ps of data path through 15 cells, launch clock 283.0 ps, capture 234.3 ps;
* logic depth: ``u_input.beat[2]`` to ``u_zc.delta_q[9]``, +21.4 ps, 657 ps
  through 21 cells;
* port budget: ``chan_req_valid`` to ``u_chan.fill[3]``, +36.0 ps, 296 ps through
  11 cells and 171 um of wire.

Loops that bound the grade
--------------------------

None of them fails. Each engine's window sums and running peak are true
one-cycle recurrences, since a tap can come every cycle: a 36-bit add with the
start select, and a 30-bit compare with its tie-break that selects about 80
bits. Engine 0's estimate path begins ahead of the loop, at an x1 flop on
``add_signal`` that drives 20 pins, and layout repair buffers it. The feedback
lines of stages 1 to 3 are registered on both sides (``line_word`` and
``line_wdata``), and a word comes back round after 64 or more cycles, so that
path is an ordinary one, a 32-bit subtract and select. The flop lines of the
late stages and the channel read, with its memory access of 218 ps (240 ps
under the 10% derate) and one register a cycle, pass with room.

RTL depth
---------

A patch that pipelines the twiddle multipliers in three stages was written
and tested (byte products, then the sums, then the rounding): the 12 bench
runs pass in two and four states, the symbol takes 33,436 cycles, and the
multipliers' latest arrivals at synthesis fall by about 60 ps. It is not
applied. The plan allows an RTL change only where the placed paths show logic
depth as the cause, and after the tree no path of the grade misses. It would
also add 773 flops (about 1.4 mW at 833 ps and, at 2.1's rate, about 48 hold
cells), lower coverage to 99.92% of lines, and leave two mutants in its new
logic (a partial-sum bit and a redundant busy term) that the bench does not
see.

Sign-off and project checks
---------------------------

========================================  ===============  ======================
Figure                                    fast-01          Goal
========================================  ===============  ======================
Setup at SS, hold at FF (func)            +30.7, +6.5 ps   at least 0
Setup, hold (shift)                       +628.1, +6.5 ps  at least 0
Workload power at 833 ps                  83.470 mW        at most 85.0 mW
IR drop                                   2.58%            at most 3%
Wire length                               318,384 um       at most 327,874 um
SLVT share                                17.9%            at most 28%
Hold cells (memory inputs)                1,338 (455)      at most 1,278 (565)
Insertion at SS, skew                     259.9, 30.3 ps   at most 350, 40 ps
Spare cells                               637              at least 565
Tap route                                 41.75 um         at most 63.78 um
========================================  ===============  ======================

Sign-off passed 26 groups and failed four. The bench, equivalence, gate-level
simulation, slack in both modes, DRC and LVS passed. Power and IR drop could
not run: the shared settings named the workload run ``test=workload``, and the
grade's runs carry the period plusarg, so no run had that name. Each grade now
names its own workload run, and a separate run of the two groups gave the
figures above. The goals group failed on the missing power figure, and the
record group because the grade had no row yet.

The hold cells miss their bound by 60. By class they are 315 on scan hops,
357 on flop data inputs, 455 on memory inputs and 211 other, against
release 2.1's 286, 305, 476 and 188. Of the flop data inputs, 139 are on the
channel read port's output flops (19 in 2.1). Run fast-02 takes that up.

Also from this run: the four-state bench script gave every run +period_ns=0.943
ahead of the design's own runs, and the bench takes the first, so it would
have run 3.0's RTL at 943 ps. It now takes the period from the design file.
