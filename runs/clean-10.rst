clean-10: make signoff of five releases from a clean checkout of 1a8b33e
========================================================================

The commit ``1a8b33e`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make
signoff CORES=8`` ran there (106 min), followed by ``signoff run --release``
on release 3.0's configuration (15 min 54 s), ``make handoff`` for 3.0,
2.1, 2.0, 1.1 and 1.0, and ``make pictures`` for 3.0 and 2.1. CI (``.ci/run``
in a fresh clone of ``a9949ef``, which adds the writer proof and records to
``1a8b33e``, with an empty HOME and its own 8 cores) ran beside the release run
and the hand-offs and passed in 17 min 14 s.

=========================  ================================================
Part                       Result
=========================  ================================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF PASS, 30 passed; project checks pass
3.0                        SIGNOFF PASS, 30 passed; project checks pass
3.0, ``--release``         SIGNOFF PASS, 30 passed
Hand-off, all five         status 0, views within 0.66 ps
=========================  ================================================

``make signoff`` ended with status 0, with nothing in ``signoff/pending``.
The lines of 3.0::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
  pass: clk_core skew within 40.0 ps at every corner
  pass 1205 hold cells, at most 1278
  pass 460 hold cells on memory inputs, at most 565
  pass tap route 41.22 um, at most 63.78 um

and of the release run::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The final DEFs' SHA-256:

=======  ====================================================================
Release  Final DEF
=======  ====================================================================
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
1.1      ``2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
2.1      ``8f818fc87192bdca13c9d6f0f43e09f81852e55ab49acfccf7bfc537fde341c2``
3.0      ``06db872f18cf455cc3b9d5580c166a7b01fe9650530911e8432443673691712f``
=======  ====================================================================

1.0, 1.1, 2.0 and 2.1 kept the SHA-256 of clean-09, although their sign-off
settings were split by grade and the hand-off and four-state scripts changed,
and 3.0's equals run fast-02's in the working build, so every figure of
fast-02 holds for this run: setup +23.7 ps at SS and hold +5.6 ps at FF in
both modes, 83.473 mW, 321,763 um, 17.0% SLVT cells, 1,205 hold cells (460 on
memory inputs), a spread of 34.6 ps over every clock pin at SS, tap route
41.22 um, and 637 spares with every point within 14.83 um of a cluster. The
project checks of 3.0 passed: insertion and skew, floorplan, chains and Vt,
the withdrawn memory, scan shift of all nine chains, the four-state runs of
the patched RTL and of the final netlist at 833 ps (12 of 12 each), the
equivalence check of the final netlist against the patched RTL (proved
equal), the supply points, the hold cells, the spares and the tap route. The
writer proof of run proof-01 is not part of ``make signoff`` and did not run
here.

Hand-off
--------

``make handoff`` wrote every view of 3.0, found its LEF equal to 2.1's byte
for byte and its views equal to the final layout, and timed them alone from
the grade's stand-alone constraints:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   23.75       23.75          +0.00
func    SS      hold    20.84       20.84          -0.00
func    FF      setup   221.59      221.88         -0.29
func    FF      hold    5.82        5.58           +0.25
shift   SS      setup   624.47      624.47         -0.00
shift   SS      hold    20.84       20.84          -0.00
shift   FF      setup   739.28      739.28         +0.00
shift   FF      hold    6.23        5.58           +0.66
======  ======  ======  ==========  =============  ==========

The hand-offs of 2.1 (its LEF equal to 2.0's), 2.0, 1.1 and 1.0 also ended
with status 0, with their views within 0.55, 1.28, 0.29 and 0.29 ps of
sign-off's worst slacks. The small picture of 3.0 (``runs/layout-small-3.0.png``)
comes from this run, and 2.1's equals clean-09's byte for byte.

