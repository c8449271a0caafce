clean-02: the first release candidate from a clean checkout
============================================================

Commit ``44ac0dc`` held everything that builds and checks the release: the
RTL frozen at ``1bcdd76``, the limits locked at RTL freeze, ``make signoff``
as a target of prerequisites (so that ``make -n signoff`` runs nothing), the
withdrawn-memory check of the final netlist and GDS in it, and the hand-off
rules with stand-alone constraints and their checks. It was cloned into
``/work/clean2``, beside the project, so that the sign-off compared the lock,
with ``build`` linked to an empty folder under ``/var/cache``. The script ran,
on 8 cores and one after the other:

1. ``make -n signoff``: exit 0, and the build folder still empty after it.
2. ``make signoff CORES=8``: exit 0 after 22 min 47 s (synthesis 9 s, flow to
   the GDS 1 min 58 s, the project's own checks 2 min 33 s, the whole
   sign-off run 18 minutes).
3. ``signoff run --release`` on the same layout: SIGNOFF PASS, no bar named,
   after 17 min 14 s.
4. ``make handoff CORES=8``: exit 0 after 6 min 20 s, every view written,
   read back and timed.
5. ``make pictures``: the README's picture (``layout-small.png``) and the
   routed picture below, in 11 s.

``make signoff``::

  pass /work/clean2/build/flow/results/asap7/sandbank_srs/base/6_final.v: no fakeram7_256x256
  pass /work/clean2/build/flow/results/asap7/sandbank_srs/base/6_final.gds: no fakeram7_256x256
  pass: clk_core insertion delay within 350.0 ps at every corner
  scan shift: PASS (9 chains, see /work/clean2/build/scan_shift/final/sim.log)
  fourstate: PASS (no unknown control output in 400 cycles after reset)
  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 434 s
  PASS  drc          3 of 3 items passed, 956 s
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

Against route-05
----------------

The final DEF equals route-05's byte for byte (SHA-256 ``b4039415...``), as it
did in clean-01, so no figure moved and none needs the sign-off's record
tolerance. The record check found all 17 figures of ``runs/signoff.csv``
unchanged.

=======================================  ==========  ==========
Figure (sign-off)                        route-05    clean-02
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
the LEF and the constraints equal those built on clean-01; the SPEF differs
in its date line only.

Not checked
-----------

DRC ran on the 71 windows of 352 that the sign-off draws for its default seed.
Three more draws (``signoff run --only drc --seed N`` for N = 2, 3 and 4, on
clean-01's layout, whose DEF is the same) each passed, with 75,492 to 76,640
markers in the rules that stock blocks break too. With the default draw they
reached about 159 of the 352 windows, counted from where each window's M1
shapes lie; the rest were not checked. The timing models were not checked
against flat timing of the block inside a top, and the abstract was not tried
in a top-level router.

A reading of this run's repository found that ``make handoff`` did not print a
failed read-back and did not check that the sign-off report belonged to the
handed-off DEF, and that its rules stood among the tool files. Run clean-03
repeated this run after those fixes, and its commit is the release commit.
