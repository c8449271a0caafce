clean-01: the signed-off layout rebuilt from a clean checkout
==============================================================

Commit ``63e68cb`` copies in the limits locked at RTL freeze (a die of at most
32,000 um2, and 100,000 cells as the ceiling itself) and drops the cell limit
row from ``signoff/pending``, which no longer held. That commit was cloned into
an empty folder, ``build`` linked to an empty folder under ``/var/cache``, and
``make signoff CORES=8`` run there. The clone stood where the locked limits of the
specification could not be found beside it, so the sign-off printed the lock
check as not applicable, with nothing compared. The release run below, from a
second clone of the same commit beside the project, compared the lock and
passed.

The run took 22 minutes: synthesis 8 s, the flow to the GDS 1 min 41 s, the
project's own checks 2 min 19 s, and the whole sign-off run 18 minutes::

  pass: clk_core insertion delay within 350.0 ps at every corner
  scan shift: PASS (9 chains, see .../build/scan_shift/final/sim.log)
  fourstate: PASS (no unknown control output in 400 cycles after reset)
  PASS  goals        3 of 3 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The final DEF equals route-05's byte for byte (both hash to SHA-256
``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``), so
every figure equals route-05's. Only the GDS differs, in its time stamps. The
record check found all 17 figures of ``runs/signoff.csv`` unchanged.

=======================================  ==========  ==========
Figure (sign-off)                        route-05    clean-01
=======================================  ==========  ==========
Setup slack, func, SS (ps)               +40.1       +40.1
Hold slack, func and shift, FF (ps)      +5.8        +5.8
Largest insertion delay, SS (ps)         248.7       248.7
Clock skew (ps)                          19.5        19.5
SLVT share of cells                      8.1%        8.1%
Static drop at the bumps, VDD (%)        2.16        2.16
Die (um2)                                31,978      31,978
Cells, synthesized / placed              51,969 /    51,969 /
                                         58,740      58,740
Wire length (um)                         340,977     340,977
Power, workload (mW)                     78.9        78.9
=======================================  ==========  ==========

Release bars
------------

``signoff run --release`` on the same layout, from a clone of ``63e68cb``
beside the project (19 minutes on 8 cores)::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS sandbank_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It named no bar, and its report marks the run as a release.

Hand-off views
--------------

The stand-alone constraints and the view checks were built on this layout.
A plain OpenSTA session with the kit's Liberty, the final netlist and the
flow's own SPEF read 33.06 ps of setup slack at SS, where sign-off read
40.12 ps. The flow's SPEF comes from the layout tool's extraction, and the
same session on sign-off's SPEF read 40.12 ps. OpenROAD's extraction of the
final DEF, with the kit's rules and the platform's via resistances, gives
sign-off's SPEF byte for byte apart from its date, so the hand-off SPEF is now
extracted that way. With it and the stand-alone constraints, the views' worst
slacks lie within 1.26 ps of sign-off's (Sandbank-SRS integration notes,
section Hand-off views).

The read-back was shown failing once on views with a port removed, the LEF
without ``res_valid`` and the FF model without ``chan_req_valid``::

  FAIL port res_valid is missing from the LEF
  FAIL port chan_req_valid is missing from bad_FF.lib

Not checked in this run: DRC outside the 71 of 352 windows that the sign-off
draws.
