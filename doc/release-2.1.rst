=========================
Sandbank-SRS release 2.1
=========================

Release 2.1 is the compact derivative for the SoC's smaller slot, laid out
again on release 2.0's abstract. The function is 1.1's (the frozen RTL with
the ECO 1 patch, and the same bench), and the LEF, pins, outline, constraints
and supply bumps are 2.0's, so 2.1 is a drop-in for 2.0. Synthesis infers
clock gates for register banks that load through an enable, the back end is
placed by the data flow with the IFFT's taps between the two reorder
memories, the memory clocks are taken ahead of their launching registers
after the tree, and the layout carries 637 spare cells for metal-only ECOs
(specification, section Power-recovered derivative).

**Release 2.1 is not signed off.** Its workload power and wire length miss
their goals, and its hold cells miss their bound. Each miss stands in
``signoff/pending`` with its figure and cause, and 2.0 stays the signed-off
release for the smaller slot.

Runs
====

Run clean-07 rebuilt releases 1.0, 1.1, 2.0 and 2.1 from a clean checkout of
``ee1cd45`` with ``make signoff`` (93 minutes on 8 cores). 1.0, 1.1 and 2.0
gave SIGNOFF PASS with every project check, and their final DEFs kept their
SHA-256 (``b4039415...``, ``2a462285...``, ``5bebb4db...``). 2.1 failed its
goals and record, and its scan shift failed on every chain, because synthesis
had tied the inferred gates' test enables to 0. The fix
(``flow/gate_test_enable.tcl``) was verified on the working build only (run
compact-lp-11): no 2.1 layout after it was rebuilt from a clean checkout, and
``signoff run --release`` was not run on it.

Goals
=====

The goals were committed in ``signoff/sandbank_srs_compact_lp.toml`` and in
the project's own checks before 2.1's first sign-off run, with the per-bank
estimate of the planned clock gates (1.81 mW over 38 banks). Every limit of
the block holds unchanged.

=========================================  ===================  =====================
Goal                                       Bound                2.1 (compact-lp-11)
=========================================  ===================  =====================
Workload power                             76.5 mW              76.56 mW, open
Wire length, spares included               327,874 um           402,447 um, open
Die area, the same outline                 28,000 um2           27,954 um2
Hold cells                                 1,278                1,611, open
Hold cells on memory inputs                under 566            555
Spare cells, reach                         565, 20 um           637, 14.85 um
Tap route                                  63.78 um             54.10 um
LEF equal to 2.0's                         byte for byte        equal (clean-07)
=========================================  ===================  =====================

Figures against 2.0
===================

====================================  ====================  ====================
Figure                                2.0 (clean-06)        2.1 (compact-lp-11)
====================================  ====================  ====================
Setup, SS (func / shift)              +37.2 / +703.7 ps     +32.2 / +707.5 ps
Hold, FF (both modes)                 +6.0 ps               +6.7 ps
Clock insertion, SS largest / mean    248.4 / 233.0 ps      265.1 / 245.9 ps
Clock insertion, FF largest           145.3 ps              153.1 ps
Clock skew, port skew                 21.6 ps, 7.0 ps       29.8 ps, 12.5 ps
SLVT share                            10.4%                 8.3%
IR drop, worse rail                   2.48%                 2.46%
Final utilization                     65.9%                 65.8%
Cells synthesized, placed             52,196, 56,500        51,415, 57,180
Inferred clock gates                  none                  60 (1,819 bits)
Hold cells: scan hops                 183                   211
Hold cells: flop data inputs          280                   721
Hold cells: memory inputs             566                   555
Hold cells: other and ports           249                   124
Hold cells: total                     1,278                 1,611
Wire length                           327,874 um            402,447 um
Power, workload                       78.68 mW              76.56 mW
Tap route                             127.56 um             54.10 um
Symbol cycles, read latency           33,433, 4             33,433, 4
====================================  ====================  ====================

Power by class
==============

=====================================  ========  ========
Class (mW)                             2.0       2.1
=====================================  ========  ========
Memories, Liberty                      25.84     25.85
Memories, specification's estimate     21.00     21.00
Registers, internal (clock pin)        13.21     11.74
Registers, switching                   1.71      1.80
Clock tree buffers                     4.74      3.89
Clock gates                            0.07      0.14
Logic                                  9.67      9.69
Hold cells                             0.30      0.31
Leakage                                2.14      2.13
Total                                  78.69     76.56
=====================================  ========  ========

The gates took 1.47 mW off the registers' clock pins and, with the BUFx8
leaves, 0.85 mW off the tree.

Hand-off files
==============

``make handoff`` writes the views of 2.1 into ``build/handoff/compact_lp/``:
the GDS, the LEF abstract, the timing models at SS and FF, the logical and
physical netlists, the SPEF, stand-alone constraints of both modes, the pin
order, the scan chains and ``spares.txt``, the list of spare cells. It fails
if the LEF differs from one written from 2.0's final layout by the same
script, and in clean-07 it was equal byte for byte. The integration notes,
section Release 2.1, say what changes for the SoC and how a metal-only ECO
uses the spares.

Open items
==========

Three items stand in ``signoff/pending``:

- Workload power, 76.56 mW against 76.5 mW after three attempts (runs
  compact-lp-03, -04 and -08). What limits it is the writer: 1,284 of its
  registers load on every edge without an enable (about 1.7 mW at their clock
  pins, run power-01), which only an RTL change could gate.
- Wire length, 402,447 um against 327,874 um, measured on compact-lp-11 only
  and not attempted again.
- Hold cells, 1,611 against 1,278 after three attempts (runs compact-lp-03,
  -04 and -06/-07), most on flop data inputs, where the inferred gates took
  the multiplexer from in front of register copies.

``make handoff`` on the working build (run compact-lp-11) read 2.1's views
back, found the LEF equal to 2.0's, and timed the views alone within 0.50 ps
of sign-off's worst slacks in both modes at SS and FF. In clean-07, before the
test-enable fix, the same check had failed in shift mode at SS by 5.54 ps.
The other weaknesses are in the README.
