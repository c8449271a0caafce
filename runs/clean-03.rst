clean-03: release 1.0 from a clean checkout
============================================

Commit ``0e5776b`` is the release commit of 1.0. It holds everything that
builds and checks the release: the RTL frozen at ``1bcdd76``, the limits
locked at RTL freeze, ``make signoff`` as a target of prerequisites (so that
``make -n signoff`` runs nothing), the withdrawn-memory check of the final
netlist and GDS in it, and the hand-off rules in the Makefile with stand-alone
constraints and their checks. Since run clean-02, a failed read-back is
printed and the slack check refuses a sign-off report that is not of the
handed-off DEF. It was cloned into ``/work/clean3``, beside the project, so
that the sign-off compared the lock, with ``build`` linked to an empty folder
under ``/var/cache``. The script ran, on 8 cores and one after the other:

1. ``make -n signoff``: exit 0, and the build folder still empty after it.
2. ``make signoff CORES=8``: exit 0 after 21 min 21 s (synthesis 7 s, flow to
   the GDS 1 min 42 s, the project's own checks 2 min 34 s, the whole
   sign-off run 17 minutes).
3. ``signoff run --release`` on the same layout: SIGNOFF PASS, no bar named,
   after 18 min 14 s.
4. ``make handoff CORES=8``: exit 0 after 7 min 4 s, every view written,
   read back and timed.
5. ``make pictures``: the README's picture (``layout-small.png``) and the
   routed picture below, in 13 s. Both equal clean-02's byte for byte.

``make signoff``::

  pass /work/clean3/build/flow/results/asap7/sandbank_srs/base/6_final.v: no fakeram7_256x256
  pass /work/clean3/build/flow/results/asap7/sandbank_srs/base/6_final.gds: no fakeram7_256x256
  pass: clk_core insertion delay within 350.0 ps at every corner
  scan shift: PASS (9 chains, see /work/clean3/build/scan_shift/final/sim.log)
  fourstate: PASS (no unknown control output in 400 cycles after reset)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 772 s
  PASS  drc          3 of 3 items passed, 884 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The floorplan check passed outline, utilization, macros, pins, chains, Vt and
layers on the final DEF. In the same run the bench gave
``bench_symbol_cycles=33433`` (limit 35,348) and ``bench_read_latency_max=4``
(limit 4), and the sign-off's own size check counted 51,969 synthesized cells
against the ceiling of 100,000.

The release run::

  PASS  lock         2 of 2 items passed, 0 s
  SIGNOFF PASS sandbank_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: clean-02-routed.png
   :width: 800

The routed picture of clean-02, which clean-03 drew again byte for byte.

Against route-05
----------------

The final DEF equals route-05's byte for byte (SHA-256 ``b4039415...``), as it
did in clean-01 and clean-02, so no figure moved and none needs the
sign-off's record tolerance. The record check found all 17 figures of
``runs/signoff.csv`` unchanged.

=======================================  ==========  ==========
Figure (sign-off)                        route-05    clean-03
=======================================  ==========  ==========
Setup slack, func, SS (ps)               +40.1       +40.1
Setup slack, shift, SS (ps)              +710.0      +710.0
Hold slack, func and shift, FF (ps)      +5.8        +5.8
Largest insertion delay, SS / FF (ps)    248.7 /     248.7 /
                                         148.3       148.3
Clock skew (ps)                          19.5        19.5
SLVT share of cells                      8.1%        8.1%
Static drop at the bumps, VDD / VSS (%)  2.16 /      2.16 /
                                         2.05        2.05
Die (um2)                                31,978      31,978
Cells, synthesized / placed              51,969 /    51,969 /
                                         58,740      58,740
Wire length (um)                         340,977     340,977
Power, workload (mW)                     78.9        78.9
=======================================  ==========  ==========

Hand-off views
--------------

The read-back found every port of the layout in the LEF and in both models::

  .../handoff/sandbank_srs_SS.lib: 487 pins, 2 supply pins
  .../handoff/sandbank_srs_FF.lib: 487 pins, 2 supply pins
  .../6_final.def: 487 signal ports, 2 supply ports, die 211.154 x 151.444 um
  .../handoff/sandbank_srs.lef: 489 pins, outline 211.154 x 151.444 um, blocked M1 M2 M3 M4 M5 M6 M7 M8
  PASS hand-off views match the final layout

A plain OpenSTA session on the views alone, a mode and corner each::

  mode   corner check   views (ps)  sign-off (ps)  difference
  func   SS     setup        40.12          40.12       +0.00
  func   SS     hold         16.35          16.35       +0.00
  func   FF     setup       284.97         285.26       -0.29
  func   FF     hold          5.77           5.77       +0.00
  shift  SS     setup       710.00         710.00       -0.00
  shift  SS     hold         16.35          16.35       +0.00
  shift  FF     setup       833.22         833.22       +0.00
  shift  FF     hold          7.03           5.77       +1.26

Sign-off's worst shift-mode hold path at FF starts at a register behind a
clock gate (``u_back.u_chan.g_entry[6].u_gate``). With ``scan_en`` held at 1,
OpenSTA passes no clock edge through the kit's clock gate view, so the plain
session leaves that register untimed and finds the next path. The models,
the LEF and the constraints equal those built on clean-01, and the SPEF
differs in its date line only.

``make handoff`` was then shown failing once: with ``res_valid`` taken out of
the hand-off LEF, it stopped at the read-back::

  .../handoff/sandbank_srs.lef: 488 pins, outline 211.154 x 151.444 um, blocked M1 M2 M3 M4 M5 M6 M7 M8
  FAIL port res_valid is missing from the LEF
  make: *** [Makefile:309: .../handoff_logs/readback.txt] Error 1

With the LEF put back, ``make handoff`` passed again.

Not checked
-----------

DRC ran on the 71 windows of 352 that the sign-off draws for its default seed.
Sixteen more draws on the same layout passed and reached about 216 windows
in all (run drc-01). The timing models
were not checked against flat timing of the block inside a top, and the
abstract was not tried in a top-level router.
