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
Six-engine derivative).

Release 2.2 is signed off and meets every goal: setup +29.9 ps at SS, hold
+4.3 ps at FF, 75.68 mW against 76.5 mW, 331,444 um of wire against
336,000 um, 1,168 hold cells against 1,330 (521 on memory inputs against
565) and 9.3% SLVT cells.

Runs
====

Run six-01 is the baseline with release 2.1's settings. Run six-02 resized
the tap region and rebuilt the clock tree, and its record gives the trials on
the hold cells. Run six-03 hung the window fetch's table gate higher and left
the hold cells 33 over their bound. Run six-04 is the release's layout: the
scan chains are stitched again leaf by leaf in the order of the clock tree,
which took the hold cells on scan paths from 339 to 99. Sign-off of six-04 in
the working build passed every check, and was recorded with ``--record`` for
the run table.

Run clean-12 rebuilt releases 1.0, 1.1, 2.0, 2.1, 3.0 and 2.2 from a clean
checkout of ``4375e58`` with ``make signoff`` on 8 cores (113 minutes). All
six gave SIGNOFF PASS with every project check, ``signoff/pending`` is empty,
and the final DEFs of 1.0 to 3.0 kept their SHA-256 (``b4039415...``,
``2a462285...``, ``5bebb4db...``, ``8f818fc8...``, ``06db872f...``). 2.2's
final DEF (``75b5d08a...``) equals that of run six-04 in the working build.
``signoff run --release`` on 2.2 gave SIGNOFF PASS with 30 checks passed, the
record among them.

The layout's small picture is ``runs/layout-small-2.2.png`` (run clean-12),
and ``runs/six-02-engines.png`` shows where each engine sits, which six-03 and
six-04 did not change.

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
* Synthesis with 2.1's clock gates and exceptions (``make six-synth``), the
  new engines' peak banks kept ungated as those of engines 0 to 3 are. It adds
  3,775 cells and 736 flops to 2.1's (``make six-units``, run six-01).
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
  after another on eight. With 2.2's parts added in series it would have
  taken about 21.5 minutes. The other way, moving the placement parts of
  1.1's layout and of 2.0 to ``make signoff``, would leave the scripts that
  2.0 shares with 2.1, 2.2 and 3.0 checked in CI only through the newer
  releases, and a change that breaks 2.0 alone would show only in the next
  clean run. Side by side, CI took 8 min 52 s from a fresh clone of
  ``f9286dd`` beside the clean run clean-11 and 9 min 50 s at ``4375e58``
  beside clean-12, against 17 min 14 s in series for the five releases
  before 2.2 (run clean-10). Inside each part the
  flow's stage goals run one at a time, since a parallel make had started a
  floorplan beside the synthesis import that it reads.

Goals
=====

The goals were committed in ``signoff/sandbank_srs_six.toml`` and in the
project's checks before 2.2's first sign-off run. Their bases are in the
specification, section Six-engine derivative.

=========================================  ===================  ======================
Goal                                       Bound                2.2 (six-04)
=========================================  ===================  ======================
Setup at SS, hold at FF, both modes        at least 0           +29.9 ps, +4.3 ps
Workload power                             76.5 mW              75.68 mW
Wire length, spares included               336,000 um           331,444 um
Hold cells                                 1,330                1,168
Hold cells on memory inputs                565                  521
SLVT share of cells                        28%                  9.3%
Clock insertion at SS, skew                350 ps, 40 ps        271.6 ps, 33.0 ps
Spare cells, reach                         565, 20 um           637, 14.91 um
Tap route                                  63.78 um             44.09 um
Die area, the same outline                 28,000 um2           27,954 um2
LEF equal to 2.1's                         byte for byte        equal (clean-12)
=========================================  ===================  ======================

Figures against 2.1
===================

====================================  ====================  ====================
Figure                                2.1 (clean-09)        2.2 (six-04)
====================================  ====================  ====================
Window engines                        4                     6
Setup, SS (func / shift)              +34.8 / +766.3 ps     +29.9 / +746.5 ps
Hold, FF (both modes)                 +5.7 ps               +4.3 ps
Clock skew, port skew                 27.8 ps, 12.4 ps      34.0 ps, 18.3 ps
SLVT share                            8.8%                  9.3%
IR drop, worse rail                   2.31%                 2.34%
Cells synthesized, placed             51,459, 56,939        55,234, 60,599
Hold cells: scan hops                 286                   99
Hold cells: flop data inputs          305                   350
Hold cells: memory inputs             476                   521
Hold cells: other and ports           188                   198
Wire length                           318,492 um            331,444 um
Power, workload                       75.21 mW              75.68 mW
Clock power (sign-off)                4.50 mW               4.85 mW
Symbol cycles, read latency           33,433, 4             33,433, 4
====================================  ====================  ====================

In the comb-4 workload engines 4 and 5 draw 0.039 and 0.041 mW, as much as
engine 3 (0.037 mW), which that workload seldom takes, against 0.061 to
0.168 mW for engines 0 to 2 (run six-04). Of the 0.47 mW over 2.1, 0.35 mW is
the clock, with the tree built to 30 ps of skew.

Open items and weaknesses
=========================

* Nothing of 2.2 stands in ``signoff/pending``. Its weaknesses are in the
  known weaknesses, section Release 2.2.
