compact-lp-13: the result writer's stage enables, and 2.1's sign-off in the working build
=========================================================================================

Run power-01 found the result writer's job pipeline clocked in every cycle:
1,284 of its flops load on every edge without an enable, while a stage is
valid in 4.6% of the workload's cycles, so synthesis has nothing to gate.
Run compact-lp-12's relaxed layout of the unpatched netlist left the
writer's registers at 1.74 mW of clock-pin power and drew 76.91 mW in all.
This run adds the stage enables as an RTL patch and lays 2.1 out with the
placement of compact-lp-12. The layouts went through the flow in the working
build from commit ``909c105`` with the patch applied, and the sign-off runs
are of the working tree that was committed as ``09873fe``.

The patch
---------

``eco/0002-writer-stage-enables.patch`` (after ECO 1's, applied to 2.1's copy
of the RTL only) loads each stage's fields of ``srs_back_writer`` only with a
job in the stage before: stage 1 with ``pick``, stages 2 to 8 with ``valid1``
to ``valid7``. The rotation operands serve a job in stages 3 and 4 and load
with ``valid2 || valid3``, the products with ``valid3 || valid4``; the memory
words arrive in the cycle after their read, which is the stage rule. The
channel pair (``chan_entry``, ``chan_column``, ``chan_data``, ``chan_last``)
loads only with ``valid8 && ant8[0]``, the strobe that ``chan_write`` takes,
and ``inflight_dec_slot`` only with ``valid8 && retire8``, since the channel
store reads the pair only with ``write_valid`` and the slot counters read the
slot only with ``inflight_dec``. The valid bits, ``engine1`` to ``engine4``,
the masks and the strobes stay as they were. Synthesis with the same gate
settings (8 to 64 bits, ICGx1) then infers 85 gates, 25 more than for the
unpatched netlist, and 51,117 cells against 51,415.

Checks of the patched RTL and its netlist, all on this run's copy:

=============================================  ===================================
Check                                          Result
=============================================  ===================================
Sign-off design, bench                         14 of 14, 16 of 16 passed
Sign-off coverage, mutants                     4 of 4, 2 of 2 passed
Four-state bench runs of the RTL               12 of 12 to their end
Four-state bench runs of the final netlist     12 of 12 to their end
Sign-off equivalence, final netlist            6 of 6 passed
Equivalence of final netlist and patched RTL   proved equal (exit 0), scan held off
Sign-off gate-level simulation                 24 of 24 passed
=============================================  ===================================

Of the 52 mutants drawn, 49 were caught, two were proved to change no output
(``valid7`` and ``valid4`` stuck at 1 as the enable of a stage, the power-saving
enable's case), and one survived outside the writer (``state == REQ`` stuck at
1 in the register front end). The patch changes registers that no port reads
while they hold, so the function at the ports is 1.1's by the bench only.
An equivalence check of the final netlist against 1.1's RTL (ECO 1's copy,
memories compared at their pins) was tried and finds a difference at
``u_back.u_writer.u_results.u_macro/wd_in[62]``: the memory's write data
defaults to ``result8`` in the cycles when it does not write, and that stage
now holds. No proof of equality with 1.1 at the ports alone was made.

Placement with the patched netlist
----------------------------------

With the patch the layout of compact-lp-12's placement routed more wire:
the writer's 25 new gates are clock leaves of their own, and each stage's
bank spans the writer. Through the GDS on 4 threads (8 for the 0.85 row),
with the flow's final setup and hold:

================================================  ========  =======  =========  ==============
Placement                                         Placed    Routed   Tap route  Setup / hold
================================================  ========  =======  =========  ==============
relaxation at 0.75                                287,650   339,828  50.82      +27.8 / +7.2
relaxation at 0.80                                284,928   337,280  50.38      +17.8 / +8.0
relaxation at 0.85 (kept)                         283,549   330,969  50.14      +33.3 / +5.5
relaxation at 0.90                                282,269   332,656  50.17      +26.1 / +7.6
first placement at 0.66, relaxation at 0.85       284,067   328,897  50.19      +25.6 / +7.0
first placement at 0.70, relaxation at 0.85       283,535   331,755  52.03      +24.0 / +7.4
region without the engines, relaxation at 0.80    281,022   326,725  143.92     +19.0 / +6.7
region without the engines, relaxation at 0.85    278,873   323,591  143.93     +25.7 / +8.4
engines' tap registers only, relaxation at 0.85   286,044   336,427  60.77      +20.1 / +2.9
================================================  ========  =======  =========  ==============

Against compact-lp-12's layout at 0.80, the clock nets grew from 20,660 to
23,929 um (644 to 688 nets), and the nets of timing repair's buffers from
66,162 to 75,121 um. The engines cost the most: free of the region, they
settle by the writer and the wire meets the goal, but their tap route is
144 um against the bound of 63.78. The differences between the densities of
0.80 to 0.90, and between first placements of 0.62 to 0.70, are within the
spread of one placement to the next, so none of them answers the cause. The
goal is missed by 0.8% and stands in ``signoff/pending`` after three
attempts (compact-lp-11: regions held; compact-lp-12: the region relaxed,
which met the goal without the writer's gates; and this run).

Sign-off in the working build
-----------------------------

``make signoff-compact-lp-run`` and the project checks of 2.1 on the layout
with the relaxation at 0.85, then the same run with ``--record``::

  OPEN  goals        5 of 6 items passed, 0 s
        fail wire_length_um: 3.3042e+05 (at most 3.2787e+05) [open: ...]
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN sandbank_srs_compact_lp (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed. The project checks pass (insertion, floorplan and
chains, Vt share, withdrawn memory, scan shift of all nine chains, four-state
runs of the RTL and the final netlist, equivalence of the final netlist,
supply points, spares, tap route), except the hold-cell bound, which is open.

=================================  =============  =============  =============
Figure                             compact-lp-11  compact-lp-12  compact-lp-13
=================================  =============  =============  =============
Workload power (sign-off)          76.563 mW      76.910 mW      74.246 mW
Wire length (sign-off)             402,447 um     not run        330,420 um
Setup at SS, hold at FF            +32.2, +6.7    +40.3, +6.2    +39.2, +5.5
Clock skew, IR drop                29.8, 2.46%    not run        37.2, 2.38%
Hold cells                         1,611          1,378          1,674
  memory inputs, flop data inputs  555, 721       616, 421       559, 695
  scan hops, other                 211, 122       222, 119       296, 124
Tap route                          54.10 um       50.74 um       50.14 um
Cells synthesized, placed          51,415/57,180  51,415         51,117/56,679
SLVT share (final netlist)         8.3%           not counted    11.2%
=================================  =============  =============  =============

Skew is sign-off's ``clock_skew_ns`` in ps; the insertion check reads 257.9
ps at most at SS (39.0 ps between registers) and 148.8 ps at FF. The spares
are 637 in 49 clusters, every point of the standard-cell area within 20 um.
The final DEF's SHA-256 in the working build begins ``8b4d9721``.

Power by class
--------------

From ``scripts/power_breakdown.py`` on sign-off's power of each instance,
each total equal to sign-off's figure:

=================================  =============  =============  =============
Class (mW)                         compact-lp-11  compact-lp-12  compact-lp-13
=================================  =============  =============  =============
Macros, Liberty                    25.854         25.846         25.846
Macros, specification's estimate   21.000         21.000         21.000
Registers, clock pin (internal)    11.740         11.945         10.246
Registers, switching               1.804          1.703          1.630
Clock tree buffers                 3.890          4.034          3.454
Clock gates                        0.144          0.122          0.138
Logic                              9.691          9.867          9.485
Hold cells                         0.308          0.233          0.301
Leakage, all cells                 2.133          2.160          2.146
Total                              76.563         76.910         74.246
=================================  =============  =============  =============

The writer's registers fell from 1.74 to 0.21 mW at their clock pins, against
the 1.90 mW that run power-01 estimated for 1,226 gated bits. The tree fell
0.58 mW, since the gated branches stop while the writer holds.
