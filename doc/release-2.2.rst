=========================
Sandbank-SRS release 2.2
=========================

Release 2.2 is release 2.1 with six window engines in place of four, for
full comb-4 groups with long windows, at 1.06 GHz in 2.1's slot. Four engines
lose windows of a full comb-4 group of 12 users from 44 taps at every readout
start, and at 43 taps at all but a few starts. Six engines serve every full
group of the specification's scheduling table at any readout start. The
function at the ports is otherwise 2.1's, ``INFO`` reads 6 engines, and the
abstract is 2.1's: the LEF equals 2.1's byte for byte (specification, section
Six-engine derivative). 2.2 takes the mends of run mend-01 after its own four
patches.

Release 2.2 is not signed off. It meets every limit and every goal but its
wire: 337,425 um against 336,000 um, 0.42% over, which stands open in
``signoff/pending``, so sign-off gives SIGNOFF OPEN. The mends are not given
up for the goal. Setup is +28.7 ps at SS and hold +4.4 ps at FF, the power
76.38 mW against 76.5 mW, the hold cells 1,193 against 1,330 (415 on memory
inputs against 565), and 12.7% of the cells are SLVT.

Runs
====

Run six-01 is the baseline with release 2.1's settings. Run six-02 resized
the tap region and rebuilt the clock tree, and its record gives the trials on
the hold cells. Run six-03 hung the window fetch's table gate higher and left
the hold cells 33 over their bound. Run six-04 stitched the scan chains again
leaf by leaf in the order of the clock tree, which took the hold cells on scan
paths from 339 to 99, and gave the settings that 2.2 keeps.

Run six-06 is the release's layout: six-04's settings with the mends, on
8 threads in the working build (final DEF ``951151ac...``). Its sign-off
passed every check but the wire goal and was recorded with ``--record`` for
the run table. Run six-07 found the wire's growth spread over the whole
placement, not at the nets that the mends touch, and tried a denser relaxed
placement, a taps region under the placement density and a tree built to
40 ps of skew, none of which routed shorter within the hold-cell bound.

Run clean-14 rebuilt 2.2 from a clean checkout of ``3f29127`` with ``make
signoff`` on the same final DEF: SIGNOFF OPEN, 29 checks passed and the
goals open on the wire alone, and every project check passed. ``signoff run
--release`` was not run, since an open item bars a release.

2.2's first issue (run clean-12, ``4375e58``, layout of six-04, final DEF
``75b5d08a...``) lacks the mends and is withdrawn.

The layout's small picture is ``runs/six-06-layout.png`` (run six-06),
and ``runs/six-02-engines.png`` shows where each engine sits in run six-02.

What changed from 2.1
=====================

* A third named patch, ``eco/0003-six-engines.patch``, sets the top's default
  engine count to 6 in 2.2's own patched copy (``make six-source``), which
  synthesis, the bench, coverage, mutants, the four-state runs and
  equivalence all read. ``scripts/engine_count.py`` checks for six engines in
  the synthesized and final netlists.
* 2.2's cases are generated into ``tests/cases/six`` (``tests/gen_cases.py
  --variant six``): a ``lost`` case of seven overlapping windows, ``long``, a
  full comb-4 group of 63-tap windows at the readout start that keeps six
  engines busy longest, and ``burst``, six done slots at once behind a lost
  window's job. A fourth named patch to a copy of the bench,
  ``eco/0004-six-engine-bench.patch``, reads them, runs ``long`` in the
  framing run and ``burst`` in the short run, and fails unless ``INFO`` reads
  six engines (run probe-04). The locked bench and ``tests/cases`` are
  unchanged.
* The mends' patches follow the four, as for 2.1.
* Synthesis with 2.1's clock gates and exceptions (``make six-synth``), the
  new engines' peak banks kept ungated as those of engines 0 to 3 are. It adds
  3,768 cells and 736 flops to 2.1's (``make six-units``, runs six-01 and
  six-06).
* The flow variant ``six`` (``flow/six.mk``) keeps 2.1's settings except
  four. The tap region's box on the store's west side grows until the
  region's members fill it at the placement density (``TAPS_REGION_FILL``),
  the tree is built to 30 ps of skew, and before hold repair the channel read
  port's output clock gate, as in release 3.0, and the window fetch's table
  gate are hung higher (``flow/gate_lift.tcl``, ``CLOCK_LIFT_GATES``). After
  the tree the scan chains take their leaves in the tree's order, each next
  leaf the one whose branch parts fewest levels up (``SCAN_RESTITCH_TREE``).
* The project's checks of 2.2 in ``make signoff``, and ``make handoff
  HANDOFF_VARIANT=six``. CI adds 2.2's lock and design, its flow through
  placement, the early sign-off, the placed netlist's equivalence and the
  floorplan and chain check.
* CI runs its parts four at a time on two threads each, in place of one
  after another on eight, and inside each part the flow's stage goals run
  one at a time, since a parallel make had started a floorplan beside the
  synthesis import that it reads.

Goals
=====

The goals were committed in ``signoff/sandbank_srs_six.toml`` and in the
project's checks before 2.2's first sign-off run. Their bases are in the
specification, section Six-engine derivative.

=========================================  ===================  ======================
Goal                                       Bound                2.2 (six-06)
=========================================  ===================  ======================
Setup at SS, hold at FF, both modes        at least 0           +28.7 ps, +4.4 ps
Workload power                             76.5 mW              76.38 mW
Wire length, spares included               336,000 um           **337,425 um, missed**
Hold cells                                 1,330                1,193
Hold cells on memory inputs                565                  415
SLVT share of cells                        28%                  12.7%
Clock insertion at SS, skew                350 ps, 40 ps        270.1 ps, 34.7 ps
Spare cells, reach                         565, 20 um           637, 14.94 um
Tap route                                  63.78 um             46.18 um
Die area, the same outline                 28,000 um2           27,954 um2
LEF equal to 2.1's                         byte for byte        equal (six-07)
=========================================  ===================  ======================

Figures against 2.1
===================

====================================  ====================  ====================
Figure                                2.1 (compact-lp-15)   2.2 (six-06)
====================================  ====================  ====================
Window engines                        4                     6
Setup, SS (func / shift)              +32.4 / +756.2 ps     +28.7 / +746.0 ps
Hold, FF (both modes)                 +5.4 ps               +4.4 ps
Clock skew, port skew                 24.5 ps, 10.7 ps      22.9 ps, 11.3 ps
SLVT share                            9.1%                  12.7%
IR drop, worse rail                   2.33%                 2.35%
Cells synthesized, placed             51,516, 56,822        55,284, 61,083
Hold cells: scan hops                 89                    97
Hold cells: flop data inputs          397                   585
Hold cells: memory inputs             500                   415
Hold cells: other and ports           144                   96
Wire length                           315,884 um            337,425 um
Power, workload                       75.32 mW              76.38 mW
Clock power (sign-off)                4.66 mW               5.00 mW
Symbol cycles, read latency           33,433, 4             33,433, 4
====================================  ====================  ====================

In the comb-4 workload engines 4 and 5 draw 0.036 and 0.039 mW, as much as
engine 3 (0.038 mW), which that workload seldom takes, against 0.063 to
0.170 mW for engines 0 to 2 (sign-off's power by instance, run six-06). Of
the 1.05 mW over 2.1, 0.34 mW is the clock, with the tree built to 30 ps of
skew.

Open items and weaknesses
=========================

* The wire goal stands in ``signoff/pending``, with six-06's figure and the
  three changes of six-07. The hand-off views of six-06 read back equal to
  the layout and within 0.32 ps of sign-off's worst slacks in both modes at
  SS and FF (run six-07). Its weaknesses are in the known weaknesses,
  sections The mends and Release 2.2.
