compact-01: first layout of the compact derivative
==================================================

Commit ``900fd64`` (flow settings of ``flow/compact.mk`` at that commit), RTL
``1bcdd76`` with the ECO 1 patch, built with ``make final-compact`` on 8 cores
in the working build folder.

This was the first run of the derivative's floorplan: a die of 198.0 x 141.4
um, the reorder pair on the south edge west of the channel store's first
column, the feedback memories 11.7 um apart between the configuration memory
and the reorder pair, and the scan chains stitched again by clock tree leaf
after the tree was built. It ran before the design review of the floorplan,
which should have come first. Its first try stopped in the pin script, whose
east stretch took the lowest of all 256x64 memories, the reorder pair
included, so the derivative got a pin script of its own that measures below
the channel store alone. A placement trial beside this run, with the channel
store in the south-east corner and its pins above it, kept the IFFT together,
but its placed wire length was 311,329 um against 288,745 um for this
floorplan, and it was not taken further.

Second stitch
-------------

The flow's log after the clock tree::

  Scan restitch: runs of flops on one leaf along the chains, 6683 before and 484 after

The chains kept their flops, lengths and ports. Hold repair after the tree put
in 1,606 hold cells, against 4,248 at the same step of route-05.

Figures
-------

The first global routes were 6,042 tracks over (1.1: 6,009), and the router's
passes ended with 1 track over on M4 and the tightest area at 89%. Detailed
routing ended with no fault. The routed ECO found nothing to repair::

  ECO: extracted worst slack, setup 25.4 / 254.8 ps, hold 19.2 / 6.7 ps (slow / fast)

The whole sign-off run gave every check but one a pass. The record check had
no row of the new configuration yet::

  PASS  slack        42 of 42 items passed, 230 s
  PASS  ir           2 of 2 items passed, 1092 s
  PASS  goals        6 of 6 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
  SIGNOFF FAIL sandbank_srs_compact (not signed off): 28 passed; failed: record

====================================  ==============  ==============
Figure                                clean-05 (1.1)  compact-01
====================================  ==============  ==============
Die (um2)                             31,978          27,997
Setup, SS (ps)                        +40.1           +29.3
Hold, FF (ps)                         +5.8            +6.6
Wire length (um)                      340,993         328,601
Power, workload (mW)                  78.89           78.81
IR drop (worst rail)                  2.16%           2.36%
Hold cells (hold_cells.py)            3,740           1,317
Placed cells                          58,746          56,854
====================================  ==============  ==============

Hold cells by class (scan hops, output ports, flop data inputs, memory inputs,
other): 1.1 has 2,391, 158, 361, 447 and 383, and compact-01 has 198, 0, 329,
521 and 269. The project's checks on this layout (clock insertion, floorplan
and chains, withdrawn memory, scan shift of all nine chains, the twelve bench
runs of the final netlist in four states, equivalence with the patched RTL,
the hold-cell bound and the supply points) all passed.

The power stood 0.09 mW under its bound of 78.9 mW, which leaves little room.
The review that followed (doc/design_review.rst, CR-1 to CR-10) moved the
reorder pair clear of the mid-south pins and made the core a whole number of
rows and sites, which run compact-02 carries.
