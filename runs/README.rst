Runs
====

Each run is one pass of the flow from a clean build folder, and the table
names the commit it was made at or recorded with: ``make synth cell-count place equivalence check-floorplan`` through
placement, and ``make final`` on to the GDS. Placement runs give the flow's own
figures. Timing before the clock tree is read on estimated wires with ideal
clocks, at the slow corner, with scan flops, clock gates, 5% derates and the
30 ps setup uncertainty. Routed runs give sign-off's figures where a sign-off
run was made (setup at SS, hold at FF, on extracted wires in both modes), and
the flow's global route estimates otherwise. Memory timing rests on the
typical-only views of the fake memories and is an estimate. From a clean build
folder, ``make -k ci`` took 3 min 42 s on 8 cores at place-03, of which the
flow through placement and both equivalence proofs take about 75 s; the flow
from the clock tree to the GDS takes about two minutes more, and a whole
sign-off run 18 to 20 minutes. The clean runs cloned the commit into an empty
folder and ran ``make signoff`` there, which took 22 minutes in all for 1.0
alone and 45 minutes from clean-04 on, with ECO 1 and its sign-off run.

==========  =================  ===========  ==============  ========  ========  ==========  ========  =======  =============  ======================
Run         Commit             RTL          Stage           WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC      Die (um)       Cells [#n]_
==========  =================  ===========  ==============  ========  ========  ==========  ========  =======  =============  ======================
place-01    ``10fc342`` [#c]_  ``fc5c2df``  placement       -10.9     -19.1     -6.2 [#i]_  not run   not run  211.0 x 151.3  51,932 / 54,800
place-02    ``8085008``        ``fc5c2df``  placement       -6.9      -7.4      -4.9 [#i]_  not run   not run  211.0 x 151.3  51,932 / 54,871
place-03    ``c66e56b``        ``fc5c2df``  placement       +2.5      0.0       -4.7 [#i]_  not run   not run  211.0 x 151.3  51,932 / 54,751
route-01    ``bde9c5d``        ``fc5c2df``  detailed route  +20.4     0.0       +5.0 [#g]_  0         9        211.0 x 151.3  51,932 / not written
route-02    ``bde9c5d``        ``fc5c2df``  GDS             +31.6     0.0       +5.9        0         0        211.0 x 151.3  51,932 / 58,318
route-03    ``bde9c5d``        ``1bcdd76``  GDS, ECO        +38.8     0.0       +7.6        0         0        211.2 x 151.4  51,985 / 58,485 [#h3]_
route-05    ``68080b2`` [#r]_  ``1bcdd76``  GDS             +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,740 [#h5]_
clean-01    ``63e68cb``        ``1bcdd76``  sign-off        +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,740
clean-02    ``44ac0dc``        ``1bcdd76``  sign-off        +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,740
clean-03    ``0e5776b``        ``1bcdd76``  sign-off        +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,740
eco1-01     ``989c90f``        ``1bcdd76``  ECO, sign-off   +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,746 [#e]_
clean-04    ``c64a83d``        ``1bcdd76``  sign-off, 1.1   +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,746 [#e]_
clean-05    ``4dc096f``        ``1bcdd76``  sign-off, 1.1   +40.1     0.0       +5.8        0         0        211.2 x 151.4  51,985 / 58,746 [#e]_
compact-01  ``900fd64``        ``1bcdd76``  sign-off, 2.0   +29.3     0.0       +6.6        1         0        198.0 x 141.4  52,212 / 56,854 [#d]_
compact-02  ``3cfdec6``        ``1bcdd76``  sign-off, 2.0   +37.2     0.0       +6.0        0         0        198.0 x 141.2  52,212 / 56,500 [#d]_
clean-06    ``747ee96``        ``1bcdd76``  sign-off, 2.0   +37.2     0.0       +6.0        0         0        198.0 x 141.2  52,212 / 56,500 [#d]_
present-01  ``64266bd``        ``1bcdd76``  sign-off, 1.1   +36.5     0.0       +0.7        3         0        211.2 x 151.4  53,197 / 59,210 [#p]_
clean-14    ``3f29127``        ``1bcdd76``  sign-off, four  +36.5     0.0       +0.7        3         0        211.2 x 151.4  53,197 / 59,210 [#p]_
==========  =================  ===========  ==============  ========  ========  ==========  ========  =======  =============  ======================

.. [#n] Synthesized cells as ``scripts/cell_count.py`` counts them, the 16 memories
   included (sign-off's ``synth_cells`` leaves them out: 51,969 for RTL ``1bcdd76``),
   and the standard cells placed at the run's last stage (for routed runs as sign-off
   counts them), without the memories.
.. [#c] For the runs before clean-01 the commit is the one that recorded the run. They
   were made from working trees whose flow scripts were committed with or before the
   record, so that commit need not rebuild them exactly. route-05 is the exception.
.. [#i] Ideal clocks before the clock tree; hold is repaired after it.
.. [#g] The flow's global route estimates; detailed routing left faults that stopped extraction.
.. [#h3] Of which 3,345 hold cells. Cell area 9,231 um2, utilization 58.1% (cells, taps and memories over the core).
.. [#h5] Of which 3,291 hold cells. Cell area 9,265 um2, utilization 58.2%.
.. [#e] The RTL is 1.0's with the patch of ``eco/`` applied. The placed count is 1.0's
   layout with the six gates of ECO 1, which keeps 1.0's synthesized netlist.
.. [#d] The compact derivative (release 2.0): the RTL is 1.0's with the patch of ``eco/``,
   synthesized anew, on a die of its own. compact-01's sign-off passed every check but the
   record, which had no row of the new configuration yet. Hold cells by
   ``scripts/hold_cells.py``: 1,317 in compact-01 and 1,278 in compact-02, against 3,740 in
   clean-05 (run record hold-01).
.. [#p] Release 1.1 laid out again: the RTL is 1.0's with ECO 1's patch and the mends,
   synthesized anew and laid out with the block's settings on 1.0's die and core.
.. [#r] The first commit that holds every input of the route-05 layout (RTL, constraints,
   synthesis script and flow scripts). clean-01 rebuilt it from a clean checkout of a
   later commit with the same inputs, and its final DEF equals route-05's byte for byte.

route-05 was the first signed-off layout (``SIGNOFF PASS``, run record
route-05), as route-03 was before it with twice the clock skew.
clean-01, clean-02 and clean-03 rebuilt it from clean checkouts with ``make signoff``
(their run records). Each also passed ``signoff run --release``. clean-03,
at the release commit of 1.0, repeated clean-02 after the hand-off rules moved
into the Makefile and their checks were tightened.
eco1-01 made ECO 1 on the clean-03 layout and signed it off. clean-04 rebuilt 1.0 and
ECO 1 from a clean checkout, and both sign-off runs passed, but the ECO's
insertion check failed for want of its build folder. clean-05, at the release
commit of 1.1, repeated it with that fixed (their run records). present-01
laid 1.1 out again with the mends of run mend-01, and its sign-off was
recorded for the run table; 1.0 and ECO 1's layout, which lack the mends,
are withdrawn. clean-14 rebuilt the four releases on offer, 1.1, 2.1, 3.0 and
2.2, from a clean checkout, with 1.0's and 2.0's layouts built as abstracts
only; each of its rows gives that release's figures, equal to those of the
working build.
route-02's sign-off run failed on the grid's via stacks, the drop and the scan
ports' budgets. route-04 (three hookups of the memory clock gates) was judged
on the flow's figures alone and not kept.

Other runs
----------

Six records hold runs that built no layout: probe-01 and probe-03 ran the
two surviving mutants through every bench run, probe-04 ran the first of them
at six engines with release 2.2's cases, probe-02 ran the bench's reads
run to its end in four states, fourstate-01 all twelve runs on the frozen RTL,
the patched RTL and both final netlists, and drc-01 repeated the sign-off's DRC with other draws of windows on
the released layout.

Cells by unit
-------------

The first synthesis of the full design (run place-01) was repeated with the
five units kept apart, which the table counts. Kept borders stop some sharing
across units, so the total is 3% above the flat netlist's 51,932 cells, which
is the figure to compare with the 50,000 of the requirements. The plan's
estimates are those of the architecture's size table, grouped by unit.

======================  ========  ======  ===========  ================
Unit                    Cells     Flops   Area (um2)   Plan (cells)
======================  ========  ======  ===========  ================
``srs_ifft``            24,810    4,120   5,461.5      25,000
``srs_back``            20,359    6,043   9,093.2      13,000
``srs_input``           5,906     1,108   836.8        6,000
``srs_regs``            2,271     526     1,010.0      3,000 (with the
``srs_reg_frontend``    266       86      39.4         front end)
top level               21        4
total                   53,633    11,887
======================  ========  ======  ===========  ================

Area counts the memories inside each unit (channel store and results in
``srs_back``, reorder and feedback in ``srs_ifft``, configuration and sine table
in ``srs_regs``). The back end is 57% over its estimate. The flat netlist is
17.5% LVT, 71.6% RVT and 10.9% SLVT by cell count, within the 28% SLVT share.

hold-01 found why 1.1's scan hops needed hold cells (hops between clock tree
leaves), and compact-01 and compact-02 laid out the compact derivative
(release 2.0) with its chains stitched again by leaf. clean-06 rebuilt 1.0,
1.1 and 2.0 from a clean checkout with ``make signoff`` in 67 minutes, with
1.0's and 1.1's final DEFs equal to clean-05's and 2.0's to compact-02's, and
``signoff run --release`` passed on the derivative.

Release 2.1's runs are listed apart, since their names are longer. Stage
"power, slack" means the layout went to the GDS and sign-off ran only its
power and slack groups; timing is then sign-off's. The cells are the
synthesized count and, where counted, the placed one.

=============  ===========  ==============  ========  ========  =========  ========  ===  ===============
Run            Commit       Stage           WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Cells
=============  ===========  ==============  ========  ========  =========  ========  ===  ===============
compact-lp-01  ``b6d03bf``  placement       -134.1    -1378.9   -5.1       not run   no   50,219
compact-lp-02  ``b6d03bf``  GDS (flow)      +22.0     0.0       +5.4       0         0    51,341
compact-lp-03  ``b6d03bf``  power           not run   not run   not run    0         0    51,415
compact-lp-04  ``a6620f5``  power, slack    +37.6     0.0       +3.9       0         0    51,415
compact-lp-06  ``eb5b9ec``  power, slack    +56.4     0.0       +6.5       0         0    not recorded
compact-lp-07  ``eb5b9ec``  power, slack    +33.0     0.0       +7.4       0         0    not recorded
compact-lp-08  ``ee1cd45``  power, slack    +32.8     0.0       +7.0       0         0    51,415
compact-lp-09  ``ee1cd45``  power, slack    +39.2     0.0       +7.1       0         0    51,415
clean-07       ``ee1cd45``  sign-off, four  +39.2     0.0       +7.1       0         0    51,415 / 56,930
compact-lp-11  ``7e2eb30``  sign-off, 2.1   +32.2     0.0       +6.7       0         0    51,415 / 57,180
compact-lp-12  ``9888fef``  power, slack    +40.3     0.0       +6.2       0         0    51,415
compact-lp-13  ``09873fe``  sign-off, 2.1   +39.2     0.0       +5.5       0         0    51,117 / 56,679
clean-08       ``673dc93``  sign-off, four  +39.2     0.0       +5.5       0         0    51,117 / 56,679
compact-lp-14  ``d2c4b13``  sign-off, 2.1   +34.8     0.0       +5.7       0         0    51,459 / 56,939
clean-09       ``c7c69dc``  sign-off, four  +34.8     0.0       +5.7       0         0    51,459 / 56,939
compact-lp-15  ``64266bd``  sign-off, 2.1   +32.4     0.0       +5.4       3         0    51,516 / 56,822
clean-14       ``3f29127``  sign-off, four  +32.4     0.0       +5.4       3         0    51,516 / 56,822
=============  ===========  ==============  ========  ========  =========  ========  ===  ===============

Runs 04 to 08 were made with settings that the commit named was about to
take, in the working build; compact-lp-05 repeated 04 exactly, and
compact-lp-10 (a first test-enable fix) failed sign-off's equivalence and is
described in compact-lp-11. compact-lp-12 is the relaxed placement of
compact-lp-11's netlist with equivalence, gate-level simulation, slack and
power read by sign-off, from ``9888fef`` with the placement and re-stitch
changes that ``25aa12f`` and ``909c105`` committed; compact-lp-13 adds the
writer's stage enables (``09873fe``), and compact-lp-14 the changes of ``4ecddd8``
and ``d2c4b13`` at the causes of the hold cells and the wire, the first layout of
2.1 that signed off. The clean-07, clean-08 and clean-09 rows give 2.1's figures of those runs;
1.0, 1.1 and 2.0 came out as in clean-06. compact-lp-15 lays 2.1 out again
with the mends and its chains ordered by the clock tree, and its sign-off was
recorded for the run table. All of 2.1's routed runs are on release 2.0's
outline (197.964 x 141.21 um).

Release 3.0's runs, the 1.2 GHz grade (flow variant ``fast``), and the
rebuild of 2.1 with clock gates from 4 bits. Overflow is the global router's
last count of tracks over, with no edge short of tracks, and sign-off found no
routing fault or DRC marker in any of the grade's runs.

==============  ===========  ===============  ========  ========  =========  ========  =======  ===============
Run             Commit       Stage            WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Cells
==============  ===========  ===============  ========  ========  =========  ========  =======  ===============
fast-01         ``97e8658``  sign-off, 3.0    +30.7     0.0       +6.5       3         0        52,485 / 58,667
fast-02         ``ec37a38``  sign-off, 3.0    +23.7     0.0       +5.6       1         0        52,485 / 58,452
clean-10        ``1a8b33e``  sign-off, five   +23.7     0.0       +5.6       1         0        52,485 / 58,452
gates-4bit-01   ``af7968e``  gatesim, 2.1     +9.8      0.0       +6.0       not read  not run  51,613 / 56,788
fast-03         ``a87f326``  sign-off, 3.0    +23.1     0.0       +6.7       not read  0        52,631 / not read
fast-05         ``dac240a``  sign-off, 3.0    +27.3     0.0       +6.8       2         0        52,615 / 58,274
clean-13        ``d7fc692``  sign-off, six    +27.3     0.0       +6.8       2         0        52,615 / 58,274
clean-14        ``3f29127``  sign-off, four   +27.3     0.0       +6.8       2         0        52,615 / 58,274
==============  ===========  ===============  ========  ========  =========  ========  =======  ===============

fast-01 is the grade's baseline, release 2.1's settings at 833 ps, and
fast-02 adds the channel output clock at the cause of the hold cells.
clean-10 rebuilt all five releases from a clean checkout; its row gives 3.0's
figures, and 1.0 to 2.1 came out as in clean-09. proof-01, the writer's unit
proof, has no layout and no row, and neither has partner-01, the partner check
of the writer's jobs in every bench run.
gates-4bit-01 gives the flow's final report, not sign-off's, since only the
design and gate-level simulation checks ran on it. fast-03 is 3.0 laid out
again with the mends of run mend-01, whose record has no layout of its own,
and fast-05 adds the scan order by the clock tree and the mend's final form;
its sign-off was recorded for the run table. Both sign-offs failed only the
bench groups, on a race of the bench that the bench patch then mended.
clean-13 rebuilt all six releases from a clean checkout; its row gives 3.0's
figures, equal to fast-05's, and 1.0 to 2.2 came out as in clean-12.

Release 2.2's runs, six window engines in release 2.1's slot (flow variant
``six``, scratch variants ``x_*`` for trials). Overflow is the global router's
last count of tracks over, with no edge short of tracks.

==============  ===========  ===============  ========  ========  =========  ========  =======  ===============
Run             Commit       Stage            WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Cells
==============  ===========  ===============  ========  ========  =========  ========  =======  ===============
six-01          ``b1b4d84``  sign-off, 2.2    +37.8     0.0       +5.7       1         0        55,234 / 61,294
six-02          ``723b67a``  sign-off, 2.2    +30.0     0.0       +7.2       1         0        55,234 / 60,998
six-03          ``790d389``  sign-off, 2.2    +32.2     0.0       +6.6       1         0        55,234 / 61,055
clean-11        ``f9286dd``  sign-off, six    +32.2     0.0       +6.6       1         0        55,234 / 61,055
six-04          ``ab925b5``  sign-off, 2.2    +29.9     0.0       +4.3       2         0        55,234 / 60,599
clean-12        ``4375e58``  sign-off, six    +29.9     0.0       +4.3       2         0        55,234 / 60,599
six-05          ``a87f326``  layout, 2.2      not run   not run   not run    not read  not run  55,234 / not read
six-06          ``dac240a``  sign-off, 2.2    +28.7     0.0       +4.4       5         0        55,284 / 61,099
six-07          ``64266bd``  sign-off, 2.2    +28.7     0.0       +4.4       5         0        55,284 / 61,083
clean-14        ``3f29127``  sign-off, four   +28.7     0.0       +4.4       5         0        55,284 / 61,083
==============  ===========  ===============  ========  ========  =========  ========  =======  ===============

six-01 is the baseline, release 2.1's settings with the region cap lifted.
six-02 grows the tap region to the placement density, builds the tree to
30 ps of skew and hangs the channel output clock gate higher, after the
trials that its record lists, and six-03 hangs the window fetch's table gate
higher too. clean-11 rebuilt all six releases from a clean checkout; its row
gives six-03's figures, and 1.0 to 3.0 came out as in clean-10. six-04 orders
the scan chains by the clock tree and meets the hold-cell bound; its sign-off
was recorded for the run table. clean-12 rebuilt all six releases again, and
every one signed off with 1.0 to 3.0 unchanged and 2.2 equal to six-04.
six-05 and six-06 lay 2.2 out with the mends of run mend-01. six-06 met every
check but the wire goal, 337,425 um against 336,000 um. six-07 issued 2.2 with
the mends on six-06's layout, which its settings give again (its sign-off
counts 16 cells fewer on the same DEF), with the wire goal open in
``signoff/pending``; its three trials at the wire's cause, in a scratch build,
are in its record.
