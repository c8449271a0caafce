fast-03 to fast-05: release 3.0 laid out again with the mends
==============================================================

Release 3.0 takes the mends' patch (run mend-01), so its synthesis and layout
were made again from the patched RTL, with 3.0's settings, at commit
``a87f326`` on 8 threads in the working build. The abstract, the floorplan,
the constraints and the grade's steps are unchanged. Hold cells are counted
by ``scripts/hold_cells.py`` on the final netlist, with scan hops, flop data
inputs, memory inputs and other in brackets.

fast-03: the hold cells over their bound
-----------------------------------------

The first layout met timing and every goal of sign-off, but left 1,307 hold
cells against the grade's bound of 1,278::

  FAIL 1307 hold cells, over 1278
  pass 407 hold cells on memory inputs, at most 565

Against fast-02's 1,205 (307/241/460/197) the scan hops had 320 and the
other classes moved by tens of cells each way, as they do between any two
layouts. The scan hops were the one class with a known cause and fix: in
release 2.2, hops whose two flops' clock branches part four to six tree
levels up took most of the scan path cells, and ordering each chain's next
leaf by the tree level at which the branches part, before the distance, took
them from 339 to 99 (run six-04). ``flow/fast.mk`` now sets
``SCAN_RESTITCH_TREE`` for 3.0 too.

Sign-off of fast-03 failed its bench, coverage, mutants and gate-level
groups on one run, ``regs +reg_ps=700`` at 833 ps::

  ERROR reg_ack rose during front-end reset

The mend's longer CONFIG waits in that run moved the bench's front-end reset
onto the exact instant of a ``clk_reg`` rising edge (77,760.550 ns, also a
``clk_core`` falling edge). The simulator then let the front end sample the
reset as not yet asserted while the bench's monitor saw it low. The bench now
asserts that reset 1 ps after the core edge (run mend-01). The RTL is not
involved, and the run passes at 943 ps and without the mend.

fast-04 and fast-05
-------------------

fast-04 was the trial of the tree order on fast-03's RTL. A review of the mend
then changed the hold's count (``dac240a``), and fast-05 is the release's
layout from that RTL with the tree order.

==========================  =========================  =======================
Layout                      Hold cells                 Insertion, skew at SS
==========================  =========================  =======================
fast-02 (before the mends)  1,205 (307/241/460/197)    264.9, 34.6 ps
fast-03                     1,307 (320/305/407/275)    not read
fast-04                     1,051 (102/307/400/242)    259.3, 30.4 ps
fast-05                     1,181 (95/369/495/222)     260.0, 39.3 ps
==========================  =========================  =======================

The scan hops fell from 320 to 95, as in 2.2. Between fast-04 and fast-05
the flop data and memory inputs rose by 157 cells with a change of a few
flops in the sequencer, which is the spread that the known weaknesses give
for this count. The memory inputs stay under their 565. The tree's spread at
SS came out at 39.3 ps, under the 40 ps target by 0.7 ps.

Sign-off of fast-05
-------------------

Sign-off of fast-05 in the working build passed every group but four, and
those four failed only on the bench race above, which the bench patch had not
yet mended when it ran::

  PASS  slack        42 of 42 items passed, 416 s
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed, 1881 s
  PASS  goals        5 of 5 items passed, 0 s
  FAIL  bench        15 of 16 items passed, 548 s
          fail run/test=regs,reg_ps=700,period_ns=0.833: BENCH FAIL reg_ack rose during front-end reset
  SIGNOFF FAIL sandbank_srs_fast (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim

It was run with ``--record``, and its figures replace 3.0's rows of the run
table. The sign-off of the whole release is that of the clean run clean-13.

==============================  ===============  ===============  ===================
Figure                          fast-02          fast-05          Goal
==============================  ===============  ===============  ===================
Setup at SS, hold at FF (func)  +23.7, +5.6 ps   +27.3, +6.8 ps   at least 0
Setup at SS (shift)             +624.5 ps        +634.0 ps        at least 0
Workload power at 833 ps        83.473 mW        82.440 mW        at most 85.0 mW
IR drop                         2.58%            2.57%            at most 3%
Wire length                     321,763 um       322,684 um       at most 327,874 um
SLVT share                      17.0%            14.6%            at most 28%
Hold cells (memory inputs)      1,205 (460)      1,181 (495)      at most 1,278 (565)
Insertion at SS, skew           264.9, 34.6 ps   260.0, 39.3 ps   at most 350, 40 ps
Spare cells, farthest point     637, 14.83 um    637, 14.77 um    565, 20 um
Tap route                       41.22 um         42.69 um         at most 63.78 um
Cells, synthesized and placed   52,485 / 58,452  52,615 / 58,274
==============================  ===============  ===============  ===================

The final DEF's SHA-256 is ``927513797823ec1eb6ee0fce40adf70f45c35871e98583629032dcbbbb3cdd69``.
