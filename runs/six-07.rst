six-07: release 2.2 issued with the mends, and its wire
=======================================================

Release 2.2 now takes the mends of run mend-01 after its own four patches, in
the order that run six-06 laid out, so its final DEF is six-06's again
(SHA-256 ``951151ac...``) and its wire is 337,425 um against 2.2's goal of
336,000 um. The mends are not given up for the goal, so 2.2 is issued with
them and the goal stands open in ``signoff/pending``. This run looked for the
cause of the wire and tried three changes at it, each judged at placement and
global routing against six-06, in a scratch build on 4 threads.

Where the wire grew
-------------------

Against six-04, the layout before the mends, the growth is already in the
placement, and it is spread over the die rather than at one place:

==================================  ===========  ===========
Figure                              six-04       six-06
==================================  ===========  ===========
First placement, final HPWL         308,955 um   312,110 um
Relaxed placement, final HPWL       250,637 um   255,524 um
Detailed placement, HPWL            285,150 um   291,773 um
Global route, wirelength            446,715 um   452,987 um
Routed wire                         331,444 um   337,425 um
Repair buffers outside hold chains  1,675        2,067
==================================  ===========  ===========

Routed wire by the unit of most of a net's pins, against six-04: top-level
logic +2,711 um, the six engines +1,961 um (from -367 to +925 um an engine),
the store's read pipeline +722 um, the result sender +641 um, the clock -598
um, the IFFT's last stage -630 um and its reorder -535 um. The mends add 50
cells in the input sequencer and the register block, on the west side, where
the wire hardly changed. So the wire moved with the placer's outcome, not
with any net that the mends touch.

Trials
------

=====================================  ===========  ============  ===========  ==========
Change, from six-06                    Detailed     Global route  Routed wire  Hold cells
                                       placement
=====================================  ===========  ============  ===========  ==========
none (six-06)                          291,773 um   452,987 um    337,425 um   1,193
relaxed placement at 0.90, not 0.85    290,188 um   456,827 um    not routed   not read
taps region filled to 60%, not 62%     291,533 um   457,595 um    not routed   not read
tree built to 40 ps of skew, not 30    291,773 um   451,939 um    336,410 um   1,407
=====================================  ===========  ============  ===========  ==========

The relaxed placement's density was raised because 2.2 places about 4,000
more cells than 2.1 in the same core, which leaves the placer less room to
pull cells together at 2.1's density. The placement's wire fell by 0.5%, but
the global route's rose by 0.8%.

The taps region was filled to 60% because six-06's region reached 62.04% of
its area at the first placement, over the placement density of 0.62, and the
placer then spread the region to a uniform density of 0.63, where six-04's
region, at 61.96%, had not been spread so::

  [INFO GPL-0019] Utilization:                    62.040 %
  [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
  Automatically adjusting to uniform density 0.6300.

Without the spread the placement's wire did not change and the global
route's rose by 1.0%, so the spread was not the cause.

The tree at 40 ps of skew, as in 2.1, was tried because 2.2's clock wire is
about 2,700 um longer than 2.1's. The clock wire did not fall (24,985 um
against 24,819), the routed wire stayed 410 um over the goal, and hold repair
padded the ends between the wider-skewed branches, 1,407 hold cells against
the bound of 1,330.

None of the three is kept. The goal stays open with six-06's figure, 0.42%
over, in ``signoff/pending``.

Sign-off of the issued layout
-----------------------------

``signoff run signoff/sandbank_srs_six.toml --record`` in the working build,
with the mends' bench cases, which six-06's own sign-off had not yet run::

  PASS  slack        42 of 42 items passed, 150 s
  PASS  bench        16 of 16 items passed, 356 s
  OPEN  goals        5 of 6 items passed, 0 s
          fail wire_length_um: 3.3743e+05 (at most 3.36e+05) [open: ...]
  SIGNOFF OPEN sandbank_srs_six (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The bench reached 100% of lines and branches, 29 of 30 mutants and 20 of 20
control mutants were killed, and the workload with gaps took 35,291 cycles.
The project's checks passed: hold cells (1,193, 415 on memory inputs),
insertion and the 40 ps spread over every clock pin (34.7 ps at SS), six
engines, spares, tap route (46.18 um), the synthesis against 2.1's (3,768
cells and 736 flops added), and no path from the core reset into a memory
input::

  memory inputs checked: 1318, reached from the core reset through logic: 0

``make mend-cases-six`` fails the slots and backpressure runs without
``0005``. ``make handoff HANDOFF_VARIANT=six`` read the views back, and their
worst slacks lay within 0.32 ps of sign-off's in both modes at SS and FF.

The issued layout's small picture, from ``make pictures PICTURE_VARIANT=six``,
is ``runs/six-06-layout.png``.
