compact-lp-11: test enables on scan_en, and 2.1's sign-off in the working build
================================================================================

Run clean-07 found that no scan chain of 2.1's final netlist shifted:
synthesis had tied the test enable of all 60 inferred clock gates to 0.
``flow/gate_test_enable.tcl`` now puts ``scan_en`` on every test enable that a
tie cell drives, after the floorplan::

  Clock gates: 60 tied test enables moved to scan_en

A first form of the script (compact-lp-10) also moved the test enables of 43
of the RTL's own gates and broke sign-off's equivalence on 22 registers of the
tap power, and the workload on the final netlist; it was not kept. With the
fix the scan shift passes on all nine chains, and the flow's hold repair now
also pads the shift paths of the gated registers. Sign-off in the working
build, with ``--record``::

  FAIL  goals        4 of 6 items passed
        fail wire_length_um: 4.0245e+05 (at most 3.2787e+05)
        fail power_mw: 76.563 (at most 76.5) [open: ...]
  SIGNOFF FAIL sandbank_srs_compact_lp (not signed off): 28 passed; failed: goals

Every other check passed, the equivalence, gate-level, mutant, frozen, IR and
DRC checks among them.

=================================  =============  =============
Figure                             compact-lp-09  compact-lp-11
=================================  =============  =============
Scan shift, chains                 0 of 9         9 of 9
Workload power                     76.749 mW      76.563 mW
Wire length                        402,420 um     402,447 um
Hold cells                         1,288          1,611
  flop data inputs, memory inputs  404, 620       721, 555
Setup at SS, hold at FF            +39.2, +7.1    +32.2, +6.7
Tap route                          47.08 um       54.10 um
=================================  =============  =============

The wire length was first measured here and in clean-07: every earlier run of
2.1 read only power and slack. The open items are listed in
``signoff/pending``. This layout was not rebuilt from a clean checkout.
