=========================
Sandbank-SRS release 3.0
=========================

Release 3.0 is the 1.2 GHz speed grade of release 2.1, for the SoC's higher
grade. Its core clock runs at 833 ps instead of 943 ps, with the port budgets
of the core clock as the specification's shares of the period. The function
at the ports is 2.1's (the frozen RTL with ECO 1's patch, the writer's stage
enables and the mends, and the same bench), and the abstract is 2.1's: the LEF equals
2.1's byte for byte, so 3.0 goes into the same slot as 2.1 and 2.0
(specification, section 1.2 GHz grade). Release 2.1 stays the part for
1.06 GHz.

Release 3.0 is issued again with three mends of the frozen RTL, which
releases 1.1, 2.1 and 2.2 now take too (run mend-01). Its copy is 2.1's, with
the same patches in the same order. A CONFIG write now also waits while the group at the input holds its slot, a
group start's slot pick and configuration reads no longer count towards a
flush, and the core reset no longer reaches the enables of the configuration
and sine-table memories through logic. The mends came with a new synthesis and
layout, whose scan chains are ordered by the clock tree as in 2.2 (run
fast-03). It is signed off from a clean checkout (run clean-13), with every
goal met: setup +27.3 ps at SS, hold +6.8 ps at FF, 82.44 mW against
85.0 mW, 322,684 um of wire against 327,874 um, 14.6% SLVT cells, and 1,181
hold cells against 1,278. The first issue (run clean-10) lacks the mends and
is withdrawn.

Runs
====

The second issue:

Run clean-14 rebuilt 3.0 from a clean checkout of ``3f29127``, where 3.0's copy
became 2.1's with the same patches in the same order. The final DEF stayed
``92751379...``, ``make signoff`` gave SIGNOFF PASS with 30 checks passed and
every project check, and ``signoff run --release`` gave SIGNOFF PASS with 30.

Run clean-13 rebuilt all six releases from a clean checkout of ``e0214e7``
with ``make signoff`` on 8 cores, where 3.0 failed its record check alone:
the bench's figure for the workload with gaps was not yet in the run table.
With that figure recorded (``d7fc692``), ``make signoff`` ran again in the
same build and passed for all six, and ``signoff run --release`` on 3.0 gave
SIGNOFF PASS with 30 checks. 3.0's final DEF (``92751379...``) equals that
of run fast-05 in the working build, whose record (run fast-03) gives the
layouts behind it. 1.0 to 2.2 kept the SHA-256 of clean-12.

The first issue:

Run clean-10 rebuilt releases 1.0, 1.1, 2.0, 2.1 and 3.0 from a clean
checkout of ``1a8b33e`` with ``make signoff`` on 8 cores (106
minutes). All five gave SIGNOFF PASS with every project check, and the final
DEFs of 1.0, 1.1, 2.0 and 2.1 kept their SHA-256 (``b4039415...``,
``2a462285...``, ``5bebb4db...``, ``8f818fc8...``). 3.0's final DEF
(``06db872f...``) equals that of run fast-02 in the working build, whose
record gives the cause and trials behind it, as fast-01's gives the baseline.
``signoff run --release`` on 3.0 gave SIGNOFF PASS with 30
checks passed, the record among them. 3.0's row of the run table was
recorded from run fast-02 in the working build before clean-10, since a run
from a clean checkout cannot record.

What changed from 2.1
=====================

* The grade's own constraints in both modes, ``constraints/fast/func.sdc``
  and ``shift.sdc``, which take the period and the port shares from
  ``constraints/fast/grade.tcl``. In shift mode the functional ports keep the
  block's shift budgets, and the resets and crossings are bounded by 833 ps.
  The block's constraints at 943 ps stay as they are, and the sign-off modes
  of 1.0 to 2.1 moved from the shared sign-off settings into a file of their
  own.
* Its own patched copy and design file (``make fast-source``). The bench runs
  take ``+period_ns=0.833``, so sign-off measures the workload's power at
  833 ps from that run's activity.
* Synthesis at 833 ps (``make fast-synth``), with 2.1's clock gates and
  exceptions. It gives 52,485 cells against 2.1's 51,459, and builds the
  twiddle and rotation products wider than at 943 ps.
* The flow variant ``fast`` (``flow/fast.mk``) keeps 2.1's layout settings.
  Synthesized for 833 ps and repaired after the tree, its baseline met setup
  with no RTL change (run fast-01). One step was added after the clock tree
  (``flow/channel_output_clock.tcl``): the channel read port's output clock
  gate is hung one level higher, since the tree builder had clocked the east
  output flops after the bank flops that launch their data (run fast-02).
  This took their hold cells from 139 to 11.
* The mends' patch and the bench's cases for them
  (``eco/0005-slot-hold-idle-gap-reset.patch`` and
  ``eco/0006-slot-hold-gap-bench.patch``) after 2.1's two patches, from the
  second issue (run mend-01), and ``make reset-memory-fast`` in ``make
  signoff``. A patch that pipelines the twiddle multipliers in three stages
  was written and tested, but no placed path of the grade misses on logic
  depth, so it is not applied (run fast-01).
* The scan chains are stitched again after the tree in the order of the
  clock tree (``SCAN_RESTITCH_TREE``), from the second issue, since the
  mends' first layout had 320 hold cells on scan hops (run fast-03).
* ``make fast-timing`` gives a stage's endpoint slack histogram and the
  endpoints under a bound by unit and cause (``scripts/endpoint_slack.tcl``
  and ``scripts/endpoint_summary.py``). The grade's clock check also bounds
  the spread over every clock pin at 40 ps.
* ``make handoff`` builds 3.0's views by default, with timing models at
  833 ps and stand-alone constraints written from the grade's, and compares
  its LEF with one written from 2.1's final layout.

Goals
=====

The goals were committed in ``signoff/sandbank_srs_fast.toml`` and in the
project's checks before 3.0's first sign-off run. The power bound's basis is
in the specification, section 1.2 GHz grade.

=========================================  ===================  =====================  =====================
Goal                                       Bound                3.0 (clean-10)         3.0 again (clean-13)
=========================================  ===================  =====================  =====================
Setup at SS, hold at FF, both modes        at least 0           +23.7 ps, +5.6 ps      +27.3 ps, +6.8 ps
Workload power at 833 ps                   85.0 mW              83.47 mW               82.44 mW
Wire length, spares included               327,874 um           321,763 um             322,684 um
SLVT share of cells                        28%                  17.0%                  14.6%
Hold cells                                 1,278                1,205                  1,181
Hold cells on memory inputs                565                  460                    495
Clock insertion at SS, skew                350 ps, 40 ps        264.9 ps, 34.6 ps      260.0 ps, 39.3 ps
Spare cells, reach                         565, 20 um           637, 14.83 um          637, 14.77 um
Tap route                                  63.78 um             41.22 um               42.69 um
Die area, the same outline                 28,000 um2           27,954 um2             27,954 um2
LEF equal to 2.1's                         byte for byte        equal (clean-10)       equal (clean-13)
=========================================  ===================  =====================  =====================

Figures against 2.1
===================

The figures below, the power by class and the worst paths are those of the
first issue. The second issue's goals are in the table above, and its other
figures in run fast-03.

====================================  ====================  ====================
Figure                                2.1 (clean-09)        3.0 (clean-10)
====================================  ====================  ====================
Core clock                            943 ps                833 ps
Setup, SS (func / shift)              +34.8 / +766.3 ps     +23.7 / +624.5 ps
Hold, FF (both modes)                 +5.7 ps               +5.6 ps
Clock skew, port skew                 27.8 ps, 12.4 ps      29.6 ps, 12.6 ps
SLVT share                            8.8%                  17.0%
IR drop, worse rail                   2.31%                 2.58%
Cells synthesized, placed             51,459, 56,939        52,485, 58,452
Hold cells: scan hops                 286                   307
Hold cells: flop data inputs          305                   241
Hold cells: memory inputs             476                   460
Hold cells: other and ports           188                   197
Wire length                           318,492 um            321,763 um
Power, workload                       75.21 mW              83.47 mW
Symbol cycles, read latency           33,433, 4             33,433, 4
Symbol time                           31.5 us               27.9 us
====================================  ====================  ====================

Power by class
==============

The workload power of each instance is summed by class with
``scripts/power_breakdown.py`` from sign-off's power reports of runs
power-01, clean-09 and clean-10. 2.1's figures that follow the clock, scaled
by 943/833, show what the faster clock alone would draw.
Everything above them is the cost of the closure: 1.38 mW, mostly in logic
and the clock tree, where repair used larger and faster cells.

=====================================  ========  ===============  ========
Class (mW)                             2.1       2.1 at 833 ps    3.0
=====================================  ========  ===============  ========
Memories, Liberty                      25.84     29.25            29.26
Memories, specification's estimate     21.00     21.00            21.00
Registers, internal (clock pin)        10.44     11.82            11.99
Registers, switching                   1.58      1.79             1.89
Clock tree buffers                     4.38      4.96             5.38
Clock gates                            0.12      0.14             0.15
Logic                                  9.50      10.75            11.33
Hold cells                             0.23      0.26             0.27
Leakage                                2.14      2.14             2.20
Total                                  75.21     82.09            83.47
=====================================  ========  ===============  ========

Worst paths at 833 ps
=====================

The worst path of each class in 3.0's final layout, read by the layout tool
on the layout's own extraction at SS (``make fast-timing
FAST_TIMING_STAGE=6_final``, run clean-10). Sign-off's extraction reads
6.9 ps more slack on the worst of them.

=================================  ===================================================  ========
Class                              Worst path                                           Slack
=================================  ===================================================  ========
Register to register, logic        ``u_ifft.u_stage_4.position[4]`` to                  +16.8 ps
                                   ``u_stage_4.out_im[20]``, 657 ps through 18 cells
Register to register, led by       ``u_ifft.u_stage_4.out_im[2]`` to                    +35.1 ps
clock skew                         ``u_twiddle_2.ir_low[26]``, 642 ps through 17
                                   cells, launch clock 55 ps after the capture clock
                                   with the derates
Input port                         ``s_axis_tvalid`` to ``u_input.entry1[38]``,         +36.2 ps
                                   361 ps through 9 cells
Output port                        ``u_back.u_chan`` to ``chan_req_ready``              +123.4 ps
Into a memory                      the writer to ``u_results`` write data bit 46        +61.4 ps
Out of a memory (10% derate)       the sine table to ``u_regs.x_rdata[28]``             +313.7 ps
Clock-gate enable                  ``u_back.u_power.fan_power[0]`` to engine 1's        +89.5 ps
                                   accumulate gate
=================================  ===================================================  ========

Hand-off files
==============

``make handoff`` writes the views of 3.0 into ``build/handoff/fast/``: the
GDS, the LEF abstract, the timing models at SS and FF at 833 ps, the logical
and physical netlists, the SPEF, stand-alone constraints of both modes written
from the grade's constraints, the pin order, the scan chains and
``spares.txt``. It fails if the LEF differs from one written from 2.1's final
layout by the same script. In clean-14 it was equal byte for byte, and the
views read back equal to the final layout and within 0.16 ps of sign-off's
worst slacks in both modes at SS and FF. The integration notes, section
Release 3.0, say what changes for the SoC.

Open items
==========

Nothing of 3.0 stands in ``signoff/pending``. The weaknesses of 3.0, among
them the margins of its hold cells and of setup in the twiddle multipliers,
are listed in the Sandbank-SRS known weaknesses, sections The mends and
Release 3.0. Those of 2.1 stand for 3.0 too.
