=========================
Sandbank-SRS release 2.0
=========================

Release 2.0 is withdrawn and must not be used. It carries three faults of
the frozen RTL that releases 1.1, 2.1, 3.0 and 2.2 mend (run mend-01): a
CONFIG write can change a group's window start between its transforms, a gap
of 15 to 31 cycles before a group start can start a flush, and the core
reset can leave a configuration or sine-table word partly written. Release
2.1 takes its place in the smaller slot with a LEF equal to 2.0's byte for
byte. These notes describe 2.0 as it was issued. ``make signoff`` no longer
signs it off, and its final layout is still built as the abstract that 2.1
keeps.

Release 2.0 is release 1.1's function on a smaller die, for a smaller slot in
the SoC floorplan. The RTL is 1.1's, the frozen 1.0 RTL with the ECO 1 patch,
and so is the bench. The die is 197.964 x 141.21 um (27,954 um2) against 1.1's
211.154 x 151.444 um (31,978 um2), 12.6% smaller, which the SoC gains sixteen
times. The floorplan puts the IFFT's reorder pair on the south edge where the
IFFT ends (specification, section Compact derivative floorplan), and the scan
chains are stitched again by clock tree leaf once the tree is built, which
removes most of the hold cells that 1.1 put on its scan hops (runs hold-01 and
compact-02). Release 1.1 remains the release for the present slot, and 1.0 and
1.1 still rebuild from the same checkout with their own settings, byte for
byte.

2.0 is a new abstract: the outline, the pin positions and every view differ
from 1.1's. The pin sides, the east and west pin order, the pitches and both
modes' constraints are 1.1's.

What changed from 1.1
=====================

The RTL, bench, constraints, pin sides, east and west pin order and pitches
are 1.1's, and only the layout changed (runs hold-01, compact-01 and
compact-02):

* ``flow/compact.mk``, a flow variant on top of the block's settings, sets the
  die directly, and the starting utilization follows from it.
* ``flow/compact_macro_place.tcl`` puts the reorder pair on the south edge,
  the feedback memories between it and the configuration memory, and the
  channel store and results memory where 1.1 has them.
  ``flow/compact_pins.tcl`` places the pins from that floorplan at 1.1's
  pitches. The plan is in the specification, section Compact derivative
  floorplan, and its review in the design review (CR-1 to CR-10).
* ``flow/scan_restitch.tcl`` stitches each chain again once the clock tree is
  built and before hold repair, taking its flops leaf by leaf. In 1.1, 1,861
  of the 1,879 scan hops with hold cells joined two leaves, which cost them
  the derate on up to 100 ps of unshared clock path and the skew between the
  leaves (run hold-01).
* ``signoff/sandbank_srs_compact.toml`` signs 2.0 off with its own supply
  points, written by ``scripts/bump_sources.py`` from its final DEF, and with
  its goals for die area, power and wire length. The supply points of 1.0
  and 1.1 moved from the shared settings into their own configurations,
  unchanged.

Release commit
==============

The release commit is ``747ee96``. Run clean-06 cloned it into an empty
folder, linked ``build`` to an empty folder and ran, on 8 cores:

========================================  ============================================
Command                                   Verdict
========================================  ============================================
``make signoff``                          exit 0 after 67 minutes: SIGNOFF PASS for
                                          release 1.0 (29 passed), ECO 1 (30 passed)
                                          and the derivative (29 passed, with its
                                          goals and record), and every project check
                                          of the three passed
``signoff run --release`` on the          SIGNOFF PASS, no bar named
derivative
``make handoff`` (2.0), and with          exit 0 for each: the views read back
                                          against their layouts, worst slacks within
                                          1.28 ps of sign-off's for 2.0 and 1.26 ps
                                          for 1.1 and 1.0
``HANDOFF_VARIANT=eco1`` and ``base``
========================================  ============================================

The final DEFs of 1.0 and 1.1 equal clean-05's byte for byte, and 2.0's
equals that of run compact-02 in the working build. CI (``.ci/run`` in a fresh
clone with an empty HOME) passed in 10 min 28 s at the same commit. Later
commits change documents and run records only, and no figure.

Runs clean-08, clean-09 and clean-10 rebuilt 1.0, 1.1 and 2.0 from clean
checkouts on to the same final DEFs, and each sign-off run gave SIGNOFF PASS
in both modes at every corner with the project's own checks of each: clock
insertion delay, floorplan, Vt share and scan chains on the final layout,
the withdrawn memory in the final netlist and GDS, the scan shift
simulation of all nine chains, the four-state runs (1.0: the 400 cycles
after reset; 1.1 and 2.0: every bench run to its end on the patched RTL and
on the final netlist), the equivalence of the final netlists of 1.1 and 2.0
with the patched RTL, and for 2.0 its hold-cell bound and supply points.

Targets of the derivative
=========================

The targets were set in ``signoff/sandbank_srs_compact.toml`` and in the
project's hold-cell check before the derivative's first sign-off run. Its
starting utilization departs on purpose from the block's 53%, since it
follows from the slot's outline (specification, section Compact derivative
floorplan, and design review case CR-1). Every other limit of the block,
locked at RTL freeze, holds unchanged, and the derivative's limits include
the block's.

=====================================  ==============  ===============
Target                                 Bound           2.0
=====================================  ==============  ===============
Die area, 1.4:1                        28,000 um2      27,954 um2 (1.402:1)
Hold cells in the final netlist        1,645           1,278
Workload power                         78.9 mW         78.68 mW
Wire length                            340,993 um      327,874 um
=====================================  ==============  ===============

A hold cell is counted by ``scripts/hold_cells.py``: every delay cell added
after synthesis, whatever its name or the step that added it, and every buffer
in series with one. By that count 1.1 has 3,740, more than the 3,291 that the
route-05 record gives, which counted only the cells that hold repair named.

Figures against 1.1
===================

Sign-off figures of the final layouts (timing on extracted parasitics in both
modes, memory paths estimated from typical-only views), with the project's
own checks:

====================================  ====================  ====================
Figure                                1.1 (clean-05)        2.0 (clean-06)
====================================  ====================  ====================
Die                                   211.154 x 151.444 um  197.964 x 141.21 um
                                      31,978 um2            27,954 um2
Starting utilization                  53%                   60.7%
Final utilization                     58.2%                 65.9%
Setup, SS (func / shift)              +40.1 / +710.0 ps     +37.2 / +703.7 ps
Hold, FF (both modes)                 +5.8 ps               +6.0 ps
Clock insertion, SS largest / mean    248.7 / 235.5 ps      248.4 / 233.0 ps
Clock insertion, FF largest           148.3 ps              145.3 ps
Clock skew                            19.5 ps               21.6 ps
Port skew                             11.2 ps               7.0 ps
SLVT share                            8.1%                  10.4%
IR drop, VDD / VSS                    2.16% / 2.05%         2.48% / 1.91%
Cells synthesized                     51,969                52,196
Cells placed                          58,746                56,500
Hold cells: scan hops                 2,391                 183
Hold cells: output ports              158                   0
Hold cells: flop data inputs          361                   280
Hold cells: memory inputs             447                   566
Hold cells: other                     383                   249
Hold cells: total                     3,740                 1,278
Wire length                           340,993 um            327,874 um
Power, workload                       78.89 mW              78.68 mW
Symbol cycles (limit 35,348)          33,433                33,433
Read latency (limit 4)                4                     4
DRC windows checked by sign-off       71 of 352             60 of 300
====================================  ====================  ====================

1.1 keeps 1.0's synthesized netlist (51,969 cells) with six gates added. 2.0
starts from the patched RTL's own synthesis (52,196 cells), as the ECO's
equivalence reference did.

Hand-off files
==============

``make handoff`` writes the views of 2.0 into ``build/handoff/compact/``:
the GDS, the LEF abstract, the timing models at SS and FF, the logical and
physical netlists, the SPEF, stand-alone constraints of both modes, the pin
order and the scan chains. The SoC team takes all of them anew, for a
floorplan with the smaller slot. The pin order file is the same as 1.1's. The
scan chains hold the same number of flops per chain as in 1.1, in a new
order. The integration notes, section Release 2.0, give the outline, the pin
positions and the supply bumps that the drop estimate assumed.

Open items
==========

No sign-off item is open, and the project keeps no ``signoff/pending`` or
``tb/pending``. The known weaknesses of 1.1 stand. Those that come with 2.0
(its placement against the plan, the late review of its floorplan, the
supply bumps that the drop estimate assumes, and more hold cells on memory
inputs) are listed in the Sandbank-SRS known weaknesses, section Release 2.0.

A later change of wording only: the die area of 2.0 is given as 27,954 um2, as
sign-off reports it (197.964 x 141.21 um is 27,954.5 um2), where it read 27,955.
Nothing was run again for it.
