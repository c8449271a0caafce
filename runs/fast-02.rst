fast-02: hold cells of the 1.2 GHz grade at their cause
=======================================================

Run fast-01 met timing at 833 ps with release 2.1's settings, but left 1,338
hold cells against the bound of 1,278. This run traced the cells to their
sinks, tried two changes to the flow's hold repair that did not help, and
then changed the clock tree at the cause, at commit ``ec37a38`` on 8 threads
in the working build. The trials went from fast-01's saved clock tree or
placement on 4 threads. Hold cells are counted by ``scripts/hold_cells.py``
on the final netlist, with scan hops, flop data inputs, memory inputs and
other in brackets.

Cause
-----

Each hold cell of fast-01 was followed to the pin it feeds and compared with
release 2.1's final layout. Most classes moved by a few tens of cells either
way, as they do between any two layouts. One did not: the channel read port's
output flops (``chan_rsp_data``) had 139 hold cells on their data inputs,
against 19 in 2.1. Their data comes from the bank flops beside the memories
through one multiplexer cell. At FF the bank flop of bit 147 was clocked at
119.4 ps and the output flop at 155.9 ps, both with the derates, so the path
needed two HB1 cells. The tree builder had hung the output clock gate under a
buffer (``clkbuf_leaf_15``) that also drives three other buffers of the tree,
one level deeper than the bank gates. In 2.1 the same gate sat directly on a
leaf buffer. The specification asks that the east output flops are not
clocked late, since their data goes to the pins on the tightest port budget.

Trials
------

==============================================  =======================  ============
Layout                                          Hold cells               Setup (flow)
==============================================  =======================  ============
fast-01                                         1,338 (315/357/455/211)  +25.2 ps
hold repair at global route only                1,578 (325/410/431/412)  +5.7 ps
hold cells without need taken out               1,486 (380/401/523/182)  +25.2 ps
channel output clock one level higher (kept)    1,205 (307/241/460/197)  +16.8 ps
==============================================  =======================  ============

The first trial left hold repair out after the clock tree, on the view that
cells added on placement estimates outlive their need once the tree is
routed. It gave 240 more cells and 20 ps less setup slack. The second took
out, after power recovery, every hold cell whose path kept 5 ps of hold slack
without it (847 of 1,399, each with the timing updated). The layout tool's
hold repair then padded the endpoints that met hold narrowly for coupling and
variation, 816 cells, mostly HB1 in series, so the count rose. Neither was
kept.

The change that was kept moves the output gate's clock pin to the net above
its buffer before hold repair (``flow/channel_output_clock.tcl``), while the
gate comes earlier, the output flops stay within the skew target of the
latest register and their data inputs keep 20 ps of setup slack at SS. One
level was taken, and the gate's clock came from 278.3 to 254.8 ps at SS. The
output flop of bit 147 is now clocked at 142.2 ps at FF, its path needs no
hold cell, and 11 hold cells remain on the output flops' data inputs. The
tree's spread grew from 30.3 to 34.6 ps at SS, inside the 40 ps target.

Sign-off and project checks
---------------------------

========================================  ==================  ======================
Figure                                    fast-02             Goal
========================================  ==================  ======================
Setup at SS, hold at FF (func)            +23.7, +5.6 ps      at least 0
Setup, hold (shift)                       +624.5, +5.6 ps     at least 0
Workload power at 833 ps                  83.473 mW           at most 85.0 mW
IR drop                                   2.58%               at most 3%
Wire length                               321,763 um          at most 327,874 um
SLVT share                                17.0%               at most 28%
Hold cells (memory inputs)                1,205 (460)         at most 1,278 (565)
Insertion at SS, skew                     264.9, 34.6 ps      at most 350, 40 ps
Spare cells                               637                 at least 565
Tap route                                 41.22 um            at most 63.78 um
========================================  ==================  ======================

Sign-off passed 29 groups, and only the record group failed, since the grade
had no row in the run table yet::

  PASS  slack        42 of 42 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF FAIL sandbank_srs_fast (not signed off): 29 passed; failed: record

The step fixed no setup endpoint, since none failed, and cost nothing in
power (83.470 to 83.473 mW). The placed cells fell from 58,667 to 58,452 with
the 133 hold cells fewer. The skew that sign-off reads is 29.6 ps, and 12.6 ps
at the port registers.
Setup fell from +30.7 to +23.7 ps at SS: the output flops now take their data
from the bank flops a level earlier, and their worst setup path keeps more
than the 20 ps that the step demands. Power is unchanged at 83.47 mW, and the
wire rose by 3,380 um with the new hold-repair pattern. The equivalence of
the final netlist with the patched RTL and the scan shift run of all nine
chains passed.

A second sign-off run of the same layout, with ``--record``, wrote the grade's
row into ``runs/signoff.csv`` and passed::

  SIGNOFF PASS sandbank_srs_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
