clean-07: make signoff of four releases from a clean checkout of ee1cd45
========================================================================

The commit ``ee1cd45`` was cloned into an empty folder with ``build`` linked
to an empty folder, and ``make signoff CORES=8`` ran there (93 minutes),
followed by ``signoff run --release`` on release 2.1's configuration and
``make handoff`` for 2.1 and 2.0. CI (``.ci/run`` in a fresh clone with an
empty HOME) passed beside it in 13 min 1 s.

=========================  ============================================
Part                       Result
=========================  ============================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF FAIL, 28 passed; goals and record
                           failed; scan shift failed on all nine chains
=========================  ============================================

The final DEFs of 1.0, 1.1 and 2.0 kept their SHA-256 (``b4039415...``,
``2a462285...``, ``5bebb4db...``), and 2.1's equalled run compact-lp-09's in
the working build. 2.1's LEF equalled 2.0's byte for byte. Sign-off's goals
on 2.1::

  fail wire_length_um: 4.0242e+05 (at most 3.2787e+05)
  fail power_mw: 76.749 (at most 76.5) [open: ...]
  error run: runs/signoff.csv has no row for sandbank_srs_compact_lp: run once with --record, and commit it

The wire length had not been measured in any earlier run of 2.1, and it is
23% over 2.0's. The scan shift of 2.1's final netlist failed on every chain,
because synthesis had tied the test enable of all 60 inferred clock gates to
0, so the registers behind them got no clock in shift whenever their enable
was off. The placed netlist's equivalence, the bench runs and sign-off do not
see it, since they hold ``scan_en`` at 0 or time the gate as an enable.
``flow/gate_test_enable.tcl`` now puts ``scan_en`` on every test enable that
a tie cell drives, after the floorplan. A first form of it also rewired 43 of
the RTL's own gates and broke 22 registers of the tap power in sign-off's
equivalence check and the workload on the final netlist; it was narrowed to
the tied pins (run compact-lp-11). The hand-off of 2.1 in this run failed its
slack check in shift mode at SS (views 2.89 ps of hold against sign-off's
8.43 ps). ``--release`` on 2.1 failed on its goals and record. No 2.1 layout
after the fix was rebuilt from a clean checkout.
