=========================
Sandbank-SRS release 2.1
=========================

Release 2.1 is the compact derivative for the SoC's smaller slot, laid out
again on release 2.0's abstract. Its function at the ports is 1.1's (the
frozen RTL with the ECO 1 patch, and the same bench), and the LEF, pins,
outline, constraints and supply bumps are 2.0's, so 2.1 is a drop-in for 2.0.
A second RTL patch, for 2.1 alone, gives the result writer's pipeline stage
enables. Synthesis infers clock gates for register banks that load through an
enable, the back end is placed by the data flow with the IFFT's taps between
the two reorder memories, the memory clocks are taken ahead of their
launching registers after the tree, and the layout carries 637 spare cells
for metal-only ECOs (specification, section Power-recovered derivative). 2.1
takes the mends of run mend-01 after its own two patches, and its scan chains
are ordered by the clock tree after the tree is built.

Release 2.1 is signed off. It meets every goal: 75.32 mW against 76.5 mW,
315,884 um of wire against 327,874 um, and 1,130 hold cells against 1,278.

Runs
====

Run compact-lp-15 laid 2.1 out again with the mends in the working build, on
8 threads. With 2.1's settings the layout had 1,332 hold cells, 295 of them on
scan hops, so the chains are now ordered by the clock tree as in 3.0 and
2.2, which left 1,130. Its sign-off gave SIGNOFF PASS with 29 checks passed
and was recorded with ``--record`` for the run table. The final DEF's
SHA-256 is ``31c6f714...``.

Run clean-14 rebuilt 2.1 from a clean checkout of ``3f29127`` with ``make
signoff`` on the same final DEF: SIGNOFF PASS with 30 checks passed, the
record among them, and every project check passed. ``signoff run
--release`` gave SIGNOFF PASS with 30.

2.1's first issue (run clean-09, ``c7c69dc``, final DEF ``8f818fc8...``)
lacks the mends and is withdrawn. Runs compact-lp-01 to -14 hold the causes
and trials behind 2.1's settings.

What changed from 2.0
=====================

The bench, constraints, abstract and function at the ports are 2.0's (runs
power-01, hold-02 and compact-lp-01 to -14).

* 2.1 has its own patched copy, design file and synthesis (``make
  lp-source`` and ``make lp-synth``), with its own two patches and then the
  mends. Synthesis infers clock gates for banks
  of 8 to 64 bits that load through an enable, and builds the back end's
  units apart and writes them flat under their names. ECO 1's patch is now
  named in the patch list, so 1.1 and 2.0 do not move.
* A second RTL patch, for 2.1 alone (``eco/0002-writer-stage-enables.patch``),
  loads each stage of the result writer's pipeline only with a job in the
  stage before. Synthesis then gates the writer's 1,284 flops that had loaded
  on every edge, and their clock-pin power fell from 1.74 to 0.21 mW (run
  compact-lp-13).
* The reorder pair stands 42 um apart with the tap power and the engines
  between its read pins. A placement region holds them there in the first
  global placement (``flow/placement_regions.tcl``), and a free incremental
  placement at a density of 0.85 then relaxes the wire
  (``flow/compact_lp_place_post.tcl``, run compact-lp-12).
* After the tree, the memory clocks are taken ahead of their launching flops
  within the skew plan (``flow/memory_clock_lead.tcl``, run hold-02). Setup
  repair runs before the delay cells are freed, and the flow recovers power
  after global routing.
* 637 spare cells in 49 clusters (``flow/spare_cells.tcl``) are exempt from
  the chain check only while they are tied and open, and the hand-off lists
  them.
* Every tied test enable of a clock gate goes to ``scan_en`` after the
  floorplan (``flow/gate_test_enable.tcl``).
* The scan re-stitch after the tree, shared with 2.0, joins a chain's new end
  below any repair buffer that also drives logic. It had rewired a gate of
  the channel store's address in a trial layout (run compact-lp-12). 2.0's
  final DEF is unchanged by this and by the leaf order below. Each chain
  takes its leaves in the tree's order, the next leaf the one whose branch
  parts fewest levels up, and among those the nearest (``SCAN_RESTITCH_TREE``
  and ``SCAN_RESTITCH_NEAREST``, run compact-lp-15).

Goals
=====

The goals were committed in ``signoff/sandbank_srs_compact_lp.toml`` and in
the project's own checks before 2.1's first sign-off run, with the per-bank
estimate of the planned clock gates (1.81 mW over 38 banks). Every limit of
the block holds unchanged.

=========================================  ===================  =====================
Goal                                       Bound                2.1 (compact-lp-15)
=========================================  ===================  =====================
Workload power                             76.5 mW              75.32 mW
Wire length, spares included               327,874 um           315,884 um
Die area, the same outline                 28,000 um2           27,954 um2
Hold cells                                 1,278                1,130
Hold cells on memory inputs                under 566            500
Spare cells, reach                         565, 20 um           637, 14.89 um
Tap route                                  63.78 um             43.49 um
LEF equal to 2.0's                         byte for byte        equal (compact-lp-15)
=========================================  ===================  =====================

Figures against 2.0
===================

====================================  ====================  ====================
Figure                                2.0 (clean-06)        2.1 (compact-lp-15)
====================================  ====================  ====================
Setup, SS (func / shift)              +37.2 / +703.7 ps     +32.4 / +756.2 ps
Hold, FF (both modes)                 +6.0 ps               +5.4 ps
Clock insertion, SS largest / mean    248.4 / 233.0 ps      255.3 / 239.6 ps
Clock insertion, FF largest           145.3 ps              148.9 ps
Clock skew, port skew                 21.6 ps, 7.0 ps       24.5 ps, 10.7 ps
SLVT share                            10.4%                 9.1%
IR drop, worse rail                   2.48%                 2.33%
Final utilization                     65.9%                 66.0%
Cells synthesized, placed             52,196, 56,500        51,516, 56,822
Inferred clock gates                  none                  71
Hold cells: scan hops                 183                   89
Hold cells: flop data inputs          280                   397
Hold cells: memory inputs             566                   500
Hold cells: other and ports           249                   144
Hold cells: total                     1,278                 1,130
Wire length                           327,874 um            315,884 um
Power, workload                       78.68 mW              75.32 mW
Tap route                             127.56 um             43.49 um
Symbol cycles, read latency           33,433, 4             33,433, 4
====================================  ====================  ====================

Power by class
==============

Sign-off's power of 2.1's workload (run compact-lp-15) is 75.32 mW: 48.91 mW
in the memories (their Liberty views and the specification's estimates),
12.01 mW in the registers, 4.66 mW in the clock tree and gates, and 9.74 mW
in the logic. Leakage is 2.14 mW of the total. The inferred gates and the
writer's stage enables took about 2.8 mW off the registers' clock pins
against 2.0 (run compact-lp-13).

Changes from the first layouts of 2.1
=====================================

Runs compact-lp-11 to -13 left 2.1 with 330,420 um of wire and 1,674 hold
cells. Run compact-lp-14 found the causes on that layout and changed them:

- Synthesis leaves 30 banks without gates (``scripts/gate_exceptions.py``),
  so 70 gates are inferred. The 30 are the 27 whose committed estimate is a
  loss, and the three that capture an input port through no logic, whose bits
  each needed three delay cells to meet the port's hold budget.
- A second placement region holds the channel read port's output flops
  beside their pins in the first global placement. They had spread up to
  55 um west of them.
- The tree is built of the block's BUFx12f alone. With BUFx8 at the leaves
  (runs compact-lp-11 to -13) it left 30 to 38 ps of skew at the tree step,
  and the hold cells on flop data inputs moved between 290 and 903 from one
  layout to the next.
- Each run of hold cells in series becomes the fewest delay cells with at
  least its delay (``flow/merge_delay_cells.tcl``), and hold repair runs
  again.
- The scan re-stitch takes the leaves and the flops in each leaf in the order
  of the nearest flop, which shortened the scan hops from 34.3 to 22.3 mm and
  the wire by about 10,000 um. Since the mends the leaves follow the tree
  first (run compact-lp-15).

Hand-off files
==============

``make handoff`` writes the views of 2.1 into ``build/handoff/compact_lp/``:
the GDS, the LEF abstract, the timing models at SS and FF, the logical and
physical netlists, the SPEF, stand-alone constraints of both modes, the pin
order, the scan chains and ``spares.txt``, the list of spare cells. It fails
if the LEF differs from one written from 2.0's final layout by the same
script. In compact-lp-15 it was equal byte for byte, and the views read back
equal to the final layout and within 1.65 ps of sign-off's worst slacks in
both modes at SS and FF, the largest being the hold at SS from
``scan_in[8]``. The integration notes, section Release 2.1, say what
changes for the SoC and how a metal-only ECO uses the spares.

Open items
==========

Nothing of 2.1 stands in ``signoff/pending``. The weaknesses of 2.1, among
them the odd-antenna job that the writer proof leaves out, are listed in the
Sandbank-SRS known weaknesses, sections The mends and Release 2.1.
