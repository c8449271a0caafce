clean-09: make signoff of four releases from a clean checkout of c7c69dc
========================================================================

The commit ``c7c69dc`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make
signoff CORES=8`` ran there (70 min 34 s), followed by ``signoff run
--release`` on release 2.1's configuration (12 min 49 s), ``make handoff``
for 2.1, 2.0, 1.1 and 1.0, and ``make pictures``. CI (``.ci/run`` in a fresh
clone of the same commit with an empty HOME, its ``make ci`` given 4 cores in
place of 8 so as to share the machine) passed beside it in 14 min 7 s.

=========================  ================================================
Part                       Result
=========================  ================================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF PASS, 30 passed; project checks pass
2.1, ``--release``         SIGNOFF PASS, 30 passed
Hand-off, all four         status 0
=========================  ================================================

``make signoff`` ended with status 0, with nothing in ``signoff/pending``.
The lines of 2.1::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults
  pass 1255 hold cells, at most 1278
  pass 476 hold cells on memory inputs, at most 565

and of the release run::

  SIGNOFF PASS sandbank_srs_compact_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs' SHA-256:

=======  ====================================================================
Release  Final DEF
=======  ====================================================================
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
1.1      ``2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
2.1      ``8f818fc87192bdca13c9d6f0f43e09f81852e55ab49acfccf7bfc537fde341c2``
=======  ====================================================================

1.0, 1.1 and 2.0 kept the SHA-256 of clean-06 to clean-08, although the
synthesis script and the re-stitch changed for 2.1, and 2.1's equals run
compact-lp-14's in the working build, so every figure of compact-lp-14 holds
for this run: 75.214 mW, 318,492 um, setup +34.8 ps at SS and hold +5.7 ps
at FF in both modes, 1,255 hold cells (476 on memory inputs), tap route
42.71 um, 637 spares with every point within 14.79 um of a cluster. The
project checks of 2.1 passed: insertion within 350 ps, floorplan, chains and
Vt, the withdrawn memory, scan shift of all nine chains, the four-state runs
of the patched RTL and of the final netlist (12 of 12 each), the equivalence
check of the final netlist against the patched RTL (proved equal), the supply
points, the
hold cells, the spares and the tap route.

Hand-off
--------

``make handoff`` wrote every view of 2.1, found its LEF equal to 2.0's byte
for byte and its views equal to the final layout, and timed them alone:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   34.84       34.84          -0.00
func    SS      hold    17.00       17.00          +0.00
func    FF      setup   264.78      265.33         -0.55
func    FF      hold    5.67        5.67           +0.00
shift   SS      setup   766.31      766.31         +0.00
shift   SS      hold    17.00       17.00          +0.00
shift   FF      setup   860.67      860.67         -0.00
shift   FF      hold    6.08        5.67           +0.41
======  ======  ======  ==========  =============  ==========

The views of 2.0, 1.1 and 1.0 passed too.

Pictures
--------

``make pictures`` drew the final layout of 2.1, which the README shows
(``runs/layout-small.png``).
