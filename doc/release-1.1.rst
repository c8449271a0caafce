=========================
Sandbank-SRS release 1.1
=========================

Release 1.1 is ``sandbank_srs`` for the SoC's present slot: the frozen 1.0
RTL with two patches, laid out again on release 1.0's outline and pins.

* ECO 1's patch, ``eco/0001-reset-busy-set-u0.patch``, resets the input
  sequencer's ``busy_set_u0`` to 0 in a core reset. Without it every bench run
  of the RTL stalls at its first group start in four-state simulation, since
  the result sender shifts its busy mask by that register (run fourstate-01).
* The mends of run mend-01, ``eco/0005-slot-hold-idle-gap-reset.patch``, with
  the bench's cases for them in ``eco/0006-slot-hold-gap-bench.patch``. A
  CONFIG high-half write waits while the group at the input holds its slot,
  a group start's own cycles no longer count towards a flush, and the core
  reset no longer reaches the enables of the configuration and sine-table
  memories through logic (specification, sections Configuration and Input
  sequencer).

The patched copy (``make present-source``) is synthesized as the block is
(``make present-synth``) and laid out with the block's settings as flow
variant ``present`` (``flow/present.mk``), whose die and core are 1.0's. Its
sign-off configuration, ``signoff/sandbank_srs_present.toml``, keeps 1.0's
ports, pins, pin order and outline as a frozen table, and the hand-off's LEF
equals 1.0's byte for byte.

1.1 was first issued as ECO 1 on 1.0's routed layout (run clean-05,
``4dc096f``). That issue lacks the mends and is withdrawn, as 1.0 is. Its
script ``flow/eco1.tcl`` and configuration ``signoff/sandbank_srs_eco1.toml``
stay in the tree and run at ``d7fc692`` (run clean-13).

Release 1.1 is signed off. Run present-01 made its layout in the working
build and recorded its sign-off. Run clean-14 rebuilt it from a clean
checkout of ``3f29127`` with ``make signoff`` on the same final DEF
(``ed4efdde...``): SIGNOFF PASS with 30 checks passed, the record among
them, and every project check passed. ``signoff run --release`` gave SIGNOFF
PASS with 30.

Results
=======

=========================================  ==================  ========================
Figure                                     Limit               1.1 (present-01)
=========================================  ==================  ========================
Setup at SS, func and shift                at least 0          +36.5 ps, +587.5 ps
Hold at FF, both modes                     at least 0          +0.7 ps
Clock insertion at SS, largest and mean    350 ps              244.2 ps, 232.9 ps
Clock insertion at FF, largest                                 146.3 ps
Clock skew, port skew                      40 ps               17.5 ps, 5.7 ps
SLVT share of cells                        28%                 7.5%
IR drop, worse rail                        3%                  2.17%
Die                                        1.4:1               211.154 x 151.444 um
Starting and final utilization             53%                 53.4%, 58.3%
Cells synthesized, placed                  about 50,000        53,181, 59,210
Wire length                                                    341,843 um
Workload power                                                 78.92 mW
Hold cells (memory inputs, scan hops)                          3,213 (452, 2,179)
Symbol cycles, comb-4, 128 segments        35,348              33,433, 35,291 with gaps
Read latency                               4                   4
Coverage, lines and branches               90%                 100%, 100%
Mutants killed, all and control            26/30, 14/20        29/30, 19/20
Core reset into a memory input             no path             none of 1,318 inputs
=========================================  ==================  ========================

The final netlist is equal to the patched RTL (sign-off's equivalence checks
and ``make present-equivalence``), the scan shift passes on all nine chains,
and the final netlist and GDS hold no instance of the withdrawn
``fakeram7_256x256``. ``make mend-cases-present`` runs the bench on 1.1's
chain with the bench patch but without ``0005``, and the slots and
backpressure runs fail there while the other ten pass.

Hand-off files
==============

``make handoff HANDOFF_VARIANT=present`` writes the views of 1.1 into
``build/handoff/present/``. The LEF equals 1.0's byte for byte, and the pin
order and both modes' constraints are 1.0's. The GDS, both netlists, the
SPEF, the timing models and the scan chains are new, and the stand-alone
constraints name the reference pins of the new layout. The chains hold 1,476
or 1,477 flops on ``clk_core`` and 88 on ``clk_reg``. In run present-01 the
views read back equal to the final layout, and their worst slacks lay within
0.14 ps of sign-off's in both modes at SS and FF.

Open items
==========

Nothing of 1.1 stands in ``signoff/pending``. Its hold slack at FF is
small, and its weaknesses are listed in the Sandbank-SRS known weaknesses,
sections The mends, Release 1.0 and Release 1.1.
