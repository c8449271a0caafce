clean-05: release 1.1 from a clean checkout
===========================================

Commit ``4dc096f`` is clean-04's commit with the ECO's insertion check
creating its own folder. It was cloned into an empty folder beside the
project, so that the sign-off compared the lock, with ``build`` linked to an
empty folder under ``/var/cache``. The script ran, on 8 cores and one after
the other:

1. ``make -n signoff``: exit 0, and the build folder still empty after it.
2. ``make signoff CORES=8``: exit 0 after 45 min 18 s. It rebuilt the 1.0
   layout, made ECO 1 on it, ran both whole sign-off runs and every project
   check of both.
3. ``signoff run signoff/sandbank_srs_eco1.toml --release``: SIGNOFF PASS, no
   bar named, 16 min 50 s.
4. ``make handoff CORES=8`` (1.1) and ``make handoff HANDOFF_VARIANT=base
   CORES=8`` (1.0): exit 0, 6 min 54 s and 6 min 58 s.
5. ``make pictures``: the pictures of the 1.1 layout, 19 s.

From the log of ``make signoff``::

  SIGNOFF PASS sandbank_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  pass: clk_core insertion delay within 350.0 ps at every corner
  scan shift: PASS (9 chains, see .../build/scan_shift/final/sim.log)
  fourstate: PASS (no unknown control output in 400 cycles after reset)
  pass: clk_core insertion delay within 350.0 ps at every corner
  scan shift: PASS (9 chains, see .../build/scan_shift/eco1/sim.log)
  fourstate bench: PASS (12 runs of .../build/eco1/design.json to their end)
  fourstate bench: PASS (12 runs of .../eco1/6_final.v to their end)
  equivalence: ECO 1 final netlist against the patched RTL, scan held off: proved equal
  PASS  frozen       6 of 6 items passed, 183 s
  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The floorplan and Vt check and the withdrawn-memory check passed on both final
layouts. Both final DEFs equal those of clean-04 and of the working build byte
for byte. Their SHA-256 hashes are::

  b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e  base/6_final.def (1.0, as in route-05)
  2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1  eco1/6_final.def (1.1, as in eco1-01)

Every figure therefore equals that of eco1-01 for 1.1 and clean-03
for 1.0.

==================================  ================  ================
Figure (sign-off)                   1.0               1.1
==================================  ================  ================
Setup slack, SS                     +40.1 ps          +40.1 ps
Hold slack, FF                      +5.8 ps           +5.8 ps
Clock insertion, SS / FF (largest)  248.7 / 148.3 ps  248.7 / 148.3 ps
Clock skew                          19.5 ps           19.5 ps
SLVT share                          8.1%              8.1%
IR drop, VDD / VSS                  2.16% / 2.05%     2.16% / 2.05%
Die                                 31,978 um2        31,978 um2
Placed cells                        58,740            58,746
Wire length                         340,977 um        340,993 um
Power (workload)                    78.89 mW          78.89 mW
Symbol cycles                       33,433            33,433
Read latency                        4                 4
ECO: cells added / nets rerouted    (none)            6 / 15
==================================  ================  ================

The views of both releases read back and timed alone as in clean-03, with
the same worst slacks (at most 1.26 ps from sign-off, in shift-mode hold at
FF). Between the two releases the GDS, both netlists, the SPEF and the two
timing models differ, and the LEF, both constraint files, the pin order and
the scan chains are the same byte for byte. The models differ in area (0.525
um2, the six gates), in the ``res_ready`` setup and hold arcs (at most
0.23 ps) and by 0.01 ps or less in a few other arcs.

Not run from this checkout: the DRC draws of drc-01, which used 1.0's layout.

A later change of wording only: the equivalence check's result is given here in
the project's terms instead of the tool's own message. Nothing was run again for it.
