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
for metal-only ECOs (specification, section Power-recovered derivative).

**Release 2.1 is not signed off.** It meets its power goal, but its wire
length misses its goal by 0.8% and its hold cells miss their bound. Each miss
stands in ``signoff/pending`` with its figure and cause, and 2.0 stays the
signed-off release for the smaller slot.

Runs
====

Run clean-08 rebuilt releases 1.0, 1.1, 2.0 and 2.1 from a clean checkout of
``673dc93`` with ``make signoff`` on 8 cores (89 minutes). 1.0, 1.1 and 2.0
gave SIGNOFF PASS with every project check, and their final DEFs kept their
SHA-256 (``b4039415...``, ``2a462285...``, ``5bebb4db...``). 2.1's sign-off
passed 29 checks with its wire goal open, its project checks passed but the
hold-cell bound, and both misses are listed, so ``make signoff`` passed. 2.1's
final DEF (``8b4d9721...``) equals that of run compact-lp-13 in the working
build, whose record gives the trials behind it. ``signoff run --release`` on
2.1 failed on its goals, since a release run allows nothing open.

Goals
=====

The goals were committed in ``signoff/sandbank_srs_compact_lp.toml`` and in
the project's own checks before 2.1's first sign-off run, with the per-bank
estimate of the planned clock gates (1.81 mW over 38 banks). Every limit of
the block holds unchanged.

=========================================  ===================  =====================
Goal                                       Bound                2.1 (clean-08)
=========================================  ===================  =====================
Workload power                             76.5 mW              74.25 mW
Wire length, spares included               327,874 um           330,420 um, open
Die area, the same outline                 28,000 um2           27,954 um2
Hold cells                                 1,278                1,674, open
Hold cells on memory inputs                under 566            559
Spare cells, reach                         565, 20 um           637, 14.98 um
Tap route                                  63.78 um             50.14 um
LEF equal to 2.0's                         byte for byte        equal (clean-08)
=========================================  ===================  =====================

Figures against 2.0
===================

====================================  ====================  ====================
Figure                                2.0 (clean-06)        2.1 (clean-08)
====================================  ====================  ====================
Setup, SS (func / shift)              +37.2 / +703.7 ps     +39.2 / +756.1 ps
Hold, FF (both modes)                 +6.0 ps               +5.5 ps
Clock insertion, SS largest / mean    248.4 / 233.0 ps      257.9 / 240.1 ps
Clock insertion, FF largest           145.3 ps              148.8 ps
Clock skew, port skew                 21.6 ps, 7.0 ps       37.2 ps, 20.2 ps
SLVT share                            10.4%                 11.2%
IR drop, worse rail                   2.48%                 2.38%
Final utilization                     65.9%                 65.7%
Cells synthesized, placed             52,196, 56,500        51,117, 56,679
Inferred clock gates                  none                  85
Hold cells: scan hops                 183                   296
Hold cells: flop data inputs          280                   695
Hold cells: memory inputs             566                   559
Hold cells: other and ports           249                   124
Hold cells: total                     1,278                 1,674
Wire length                           327,874 um            330,420 um
Power, workload                       78.68 mW              74.25 mW
Tap route                             127.56 um             50.14 um
Symbol cycles, read latency           33,433, 4             33,433, 4
====================================  ====================  ====================

Power by class
==============

=====================================  ========  ========
Class (mW)                             2.0       2.1
=====================================  ========  ========
Memories, Liberty                      25.84     25.85
Memories, specification's estimate     21.00     21.00
Registers, internal (clock pin)        13.21     10.25
Registers, switching                   1.71      1.63
Clock tree buffers                     4.74      3.45
Clock gates                            0.07      0.14
Logic                                  9.67      9.49
Hold cells                             0.30      0.30
Leakage                                2.14      2.15
Total                                  78.69     74.25
=====================================  ========  ========

The gates took 2.96 mW off the registers' clock pins, 1.53 mW of it from the
writer's stage enables (run compact-lp-13), and with the BUFx8 leaves and
the gated branches 1.29 mW off the tree.

Hand-off files
==============

``make handoff`` writes the views of 2.1 into ``build/handoff/compact_lp/``:
the GDS, the LEF abstract, the timing models at SS and FF, the logical and
physical netlists, the SPEF, stand-alone constraints of both modes, the pin
order, the scan chains and ``spares.txt``, the list of spare cells. It fails
if the LEF differs from one written from 2.0's final layout by the same
script, and in clean-08 it was equal byte for byte. The integration notes,
section Release 2.1, say what changes for the SoC and how a metal-only ECO
uses the spares.

Open items
==========

Two items stand in ``signoff/pending``:

- Wire length, 330,420 um against 327,874 um after three attempts (runs
  compact-lp-11, -12 and -13). Holding the engines in the reorder pair's
  channel for the tap route costs about 7,000 um, and the writer's stage
  gates add 44 clock leaves and about 3,300 um of clock wire; without those
  gates the same placement routed 323,416 um but drew 76.91 mW.
- Hold cells, 1,674 against 1,278 after three attempts (runs compact-lp-03,
  -04 and -06/-07), most on flop data inputs, where the inferred gates took
  the multiplexer from in front of register copies.

``make handoff`` in clean-08 found 2.1's LEF equal to 2.0's and its views
equal to the final layout, and then failed its timing check in shift mode,
where plain STA leaves the registers behind the clock gates untimed (4.08 ps
of hold over sign-off's at SS). The check now leaves the gates' test enables
free in shift mode (commit ``952f80a``); run again on the same layouts, the
views of 2.1 equal sign-off's worst slacks within 0.36 ps in both modes at SS
and FF.
The other weaknesses are in the README.
