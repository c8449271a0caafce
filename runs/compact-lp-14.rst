compact-lp-14: hold cells and wire of release 2.1 at their causes
=================================================================

Run compact-lp-13 left 2.1 with 1,674 hold cells against the bound of 1,278
and 330,420 um of wire against 327,874 um. This run read where both came
from on its layout and changed 2.1's synthesis, placement, clock tree and
re-stitch at those causes. The trials went from synthesis or from a saved
stage of the working build through the GDS on 5 or 6 threads, each with the
settings named in its row; the last row is the layout that the working build
made at the commit that records this run, on 8 threads, with the same final
DEF (SHA-256 ``8f818fc8...``). Wire in the trial tables is the sum of the
routed wire of every net in the layout tool's final database, which reads
about 550 um above sign-off's figure on the same layout.

Hold cells by cause
-------------------

Each hold cell of compact-lp-13 on a flop data input was traced back to the
register or port that launches its path and compared with 2.0's final
netlist. Against 2.0's 280 cells of that class, 2.1 had 695, and most of the
difference came from two causes.

* Inferred gates on banks that capture an input port through no logic: the
  sequencer's second entry (144 cells), the register port's write data (70)
  and address (25), 239 in all, against 23 on port paths in 2.0. With the gate
  the enable's multiplexer is gone, and the port's minimum input delay of 0 ps
  at the registers' mean clock arrival leaves each bit about 25 ps short at FF,
  three HB1 cells.
* Hops between gated leaves, where the capturing leaf is clocked later than
  the launching one: the writer's stage copies (``coef8`` to the hold
  registers, ``lsig4`` to ``lsig5``, 9 to 13 ps later at FF), the channel
  store and the engines. With BUFx8 at the leaves, the tree builder left 30 to
  38 ps of skew at the tree step, and the count on flop data inputs moved
  between 290 and 903 from one layout to the next. With BUFx12f alone it left
  20 to 30 ps, and the count stayed between 305 and 325 in the four layouts
  below.

The per-bank estimate of run power-01 also lists 27 banks that synthesis gated
although their estimate is a loss: they load in every cycle of the workload
(the twiddle words, the Zadoff-Chu phase registers, the reorder unit's tap
registers, the sequencer's head entry) or sit behind a gate of the RTL (the
engines' peak registers). Each of these gates draws its own power and adds a
leaf.

Of the hold cells, 891 stood alone, and 344 runs held two to four HB1 in
series, since hold repair adds its smallest delay cell one pass at a time.

Wire by cause
-------------

The wire of compact-lp-13 was compared net by net with 2.0's and with the
trial of compact-lp-13 whose engines were free of the region. Three causes
stood out.

* The channel read port's 256 output flops spread along the store's south
  edge from x = 140 to 197 um, up to 55 um west of their pins, because the
  east reorder memory stands between the store and the ``chan_*`` pins. The
  nets from the flops' output buffers to the pins took 4,908 um against 3,674
  um in 2.0 and 840 um in the trial with the engines free.
* The re-stitch took each leaf's flops in the order of the placement stitch's
  column course, which crossed a leaf's cluster several times: the scan hops
  added up to 34.3 mm of Manhattan length, 2.9 um a hop.
* The scan enable's buffer tree (16.5 mm), the clock tree (23.6 mm) and timing
  repair's buffers (71 mm) were read too; the first two are within 10% of
  2.0's, and no cause was found for the third.

Changes
-------

* Synthesis leaves the 27 losing banks and the three port-capture banks
  ungated (``scripts/gate_exceptions.py`` lists the losing ones from the
  committed estimate). 70 gates are inferred instead of 85.
* A second placement region holds the output flops in the strip between the
  east reorder memory and the east edge, beside their pins, for the first
  global placement.
* The tree is built of BUFx12f alone, as the block's.
* After the last repair at global routing, each run of hold cells in series
  becomes the fewest delay cells whose fast-corner delays add up to at least
  the run's (two HB1 become one HB3), and hold repair runs again
  (``flow/merge_delay_cells.tcl``).
* The re-stitch takes the leaves and, inside each leaf, the flops in the order
  of the nearest flop (``SCAN_RESTITCH_NEAREST``). Release 2.0 keeps its order.

No margin, uncertainty or derate changed.

Trials
------

Hold cells by class are scan hops, flop data inputs, memory inputs and other.
Setup and hold are the flow's final report.

==========================================  =======  =========  =======================  ============
Layout                                      Wire     Tap route  Hold cells               Setup / hold
==========================================  =======  =========  =======================  ============
compact-lp-13 as signed off                 330,969  50.14      1,674 (296/695/559/124)  +33.3 / +5.5
losing banks ungated                        327,282  52.22      2,046 (328/903/566/249)  +23.8 / +6.1
and the port-capture banks [#o]_            328,799  50.03      1,304 (219/290/591/204)  +25.1 / +6.3
and the output flops' region                327,382  41.85      1,673 (306/657/527/183)  +30.6 / +6.6
and BUFx12f alone                           327,956  41.81      1,327 (223/325/609/170)  +24.8 / +5.9
and the delay cells merged                  327,810  41.81      1,209 (199/316/540/154)  +23.9 / +5.9
the same with BUFx8 kept                    327,279  41.85      1,502 (263/566/518/155)  +31.5 / +6.5
exact exception list, all of the above      329,001  42.91      1,166 (215/308/473/170)  +28.8 / +6.2
and the nearest-flop re-stitch (kept)       319,017  42.71      1,255 (286/305/476/188)  +26.6 / +5.6
==========================================  =======  =========  =======================  ============

.. [#o] The trials of this row to "the same with BUFx8 kept" took a first
   exception list whose patterns also matched four banks with a positive
   estimate (the Zadoff-Chu start registers); the kept layout has the exact
   list.

Three more clock tree trials on the second row's placement were not kept:
building the tree without useful skew (1,276 hold cells, 572 on memory
inputs, 329,352 um), without timing (1,518 cells) and with a skew bound of 20
ps with BUFx8 (19.8 ps of skew, 1,810 cells, of them 446 on scan hops). Sign-off
read 327,250 um and 75.66 mW on the layout with the delay cells merged, and
74.648 mW on the same with BUFx8 kept, so BUFx12f alone costs about 1.0 mW.

Between layouts that differ only slightly, the wire moves by about 1,500 um
and the hold cells by 200 to 500, since placement and the tree change
everywhere. The re-stitch is the one change whose gain stands above that
spread: 10,000 um of wire, with the scan hops' Manhattan length down from
39.1 mm at placement to 22.3 mm (34.3 mm with the old order). It costs about
70 hold cells on scan hops, since the leaves follow each other in another
order.

Sign-off in the working build
-----------------------------

The project checks of 2.1 and ``signoff run`` with ``--record`` on the kept
layout, at commit ``d2c4b13`` (15 min on 8 threads)::

  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sandbank_srs_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project check passed: insertion, floorplan and chains, Vt share,
withdrawn memory, scan shift of all nine chains, four-state runs of the RTL and
the final netlist, the equivalence check of the final netlist against the
patched RTL (proved equal, exit 0), the supply points, the spares and the tap route, and
the hold-cell bound::

  pass 1255 hold cells, at most 1278
  pass 476 hold cells on memory inputs, at most 565

=================================  =============  =============
Figure                             compact-lp-13  compact-lp-14
=================================  =============  =============
Wire length (sign-off)             330,420 um     318,492 um
Workload power (sign-off)          74.246 mW      75.214 mW
Setup at SS, hold at FF            +39.2, +5.5    +34.8, +5.7
Clock skew, port skew              37.2, 20.2     27.8, 12.4
IR drop                            2.38%          2.31%
Hold cells                         1,674          1,255
  memory inputs, flop data inputs  559, 695       476, 305
  scan hops, other                 296, 124       286, 188
Tap route                          50.14 um       42.71 um
Cells synthesized, placed          51,117/56,679  51,459/56,939
Inferred clock gates               85             70
=================================  =============  =============

Skew and port skew are sign-off's ``clock_skew_ns`` and ``port_skew_ns`` in
ps. Power rose 0.97 mW, within the goal of 76.5 mW: the tree of BUFx12f
alone costs about 1.0 mW, and the 30 banks without gates cost little, since
27 of them were estimated as a loss. The final DEF's SHA-256 begins
``8f818fc8``.

Power by class
--------------

From ``scripts/power_breakdown.py`` on sign-off's power of each instance,
each total equal to sign-off's figure:

=================================  =============  =============
Class (mW)                         compact-lp-13  compact-lp-14
=================================  =============  =============
Macros, Liberty                    25.846         25.842
Macros, specification's estimate   21.000         21.000
Registers, clock pin (internal)    10.246         10.438
Registers, switching               1.630          1.575
Clock tree buffers                 3.454          4.379
Clock gates                        0.138          0.119
Logic                              9.485          9.495
Hold cells                         0.301          0.226
Leakage, all cells                 2.146          2.140
Total                              74.246         75.214
=================================  =============  =============

The tree of BUFx12f alone draws 0.93 mW more. The 30 banks without gates add
0.19 mW at the registers' clock pins and save 0.02 mW in the gates, and the
hold cells draw 0.08 mW less.

Not run
-------

The trials were judged on the flow's figures and the project's hold-cell and
tap route scripts. Sign-off ran only its power and routing groups on the
layout with the delay cells merged, and its power group on the same with BUFx8
kept. Sign-off's whole run and the project's checks were made on the kept
layout only.
