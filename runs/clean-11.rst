clean-11: make signoff of six releases from a clean checkout of f9286dd
=======================================================================

The commit ``f9286dd`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make
signoff CORES=8`` ran there (106 min), followed by ``signoff run --release``
on release 2.2's configuration, ``make handoff`` for 3.0, 2.2, 2.1, 2.0, 1.1
and 1.0, and ``make pictures`` for 2.2 and 3.0. CI (``.ci/run`` in a fresh
clone of ``f9286dd`` with an empty HOME) ran beside the first part of
``make signoff`` and passed in 8 min 52 s, with its parts four at a time on
two threads each.

=========================  ================================================
Part                       Result
=========================  ================================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF PASS, 30 passed; project checks pass
3.0                        SIGNOFF PASS, 30 passed; project checks pass
2.2                        SIGNOFF PASS, 30 passed; project checks pass but
                           the hold cells, listed in ``signoff/pending``
2.2, ``--release``         SIGNOFF PASS, 30 passed
Hand-off, all six          status 0, views within 1.28 ps
=========================  ================================================

``make signoff`` ended with status 0. The lines of 2.2::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_six: 30 passed; not applicable: antenna, rebuilt, levels, faults
  pass 6 window engines in build/six/synth/sandbank_srs.v
  pass 6 window engines in build/flow/results/asap7/sandbank_srs/six/6_final.v
  FAIL 1363 hold cells, over 1330
  pass 511 hold cells on memory inputs, at most 565
  OPEN hold-cells-six, listed in signoff/pending: 1,363 hold cells against at most 1,330 ...
  pass tap route 44.02 um, at most 63.78 um
  pass 3775 cells added, within 3000 to 4200
  pass 736 flops added, within 620 to 840
  partner check: PASS (12 runs of build/six/design.json, 1992 odd-antenna jobs, each with its partner)

and of the release run::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_six: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench run that gives sign-off its activity printed
``INFO 00000600: 6 window engines``. The final DEFs' SHA-256:

=======  ====================================================================
Release  Final DEF
=======  ====================================================================
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
1.1      ``2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
2.1      ``8f818fc87192bdca13c9d6f0f43e09f81852e55ab49acfccf7bfc537fde341c2``
3.0      ``06db872f18cf455cc3b9d5580c166a7b01fe9650530911e8432443673691712f``
2.2      ``8c92e59231683bc2829f809798fca21b1dee8603b9d0b9e858b7bb769836af51``
=======  ====================================================================

1.0 to 3.0 kept the SHA-256 of clean-10, and 2.2's equals run six-03's in the
working build, so every figure of six-03 holds for this run: setup +32.2 ps
at SS and hold +6.6 ps at FF in both modes, 75.74 mW, 329,972 um, 7.9% SLVT
cells, 1,363 hold cells (511 on memory inputs), a spread of 33.7 ps over
every clock pin at SS, tap route 44.02 um, and 637 spares with every point
within 14.91 um of a cluster. The project checks of 2.2 passed but the hold
cells: insertion and skew, floorplan, chains and Vt, six engines in both
netlists, the withdrawn memory, scan shift of all nine chains, the four-state
runs of the patched RTL and of the final netlist (12 of 12 each), the
equivalence check of the final netlist against the patched RTL (proved
equal), the supply points, the spares, the tap route, the synthesis against
2.1's and the partner check of 2.1, 3.0 and 2.2. The hold-cell bound is
listed in ``signoff/pending``, so ``make signoff`` printed it as open and did
not fail. The writer proof is not part of ``make signoff`` and did not run
here.

CI
--

Before the first CI run with 2.2's parts, CI was set to run its parts side by
side, four at a time on two threads each, in place of one after another on
eight threads. Moving the placement parts of 1.1 and 2.0 to ``make signoff``
would have saved about as much, but 2.0's scripts are shared with 2.1, 2.2
and 3.0, and a change that breaks 2.0 alone would then show only in the next
clean run. The first side-by-side run (at ``aad6408``) failed: a parallel
make started the flow's floorplan stage beside the synthesis import that it
reads, in four of the six flows. The flow's stage goals now run one at a
time inside each call (``5ffddbc``), and CI then passed in 9 min 15 s, and in
8 min 52 s at ``f9286dd``, both beside other runs on the same machine.

Hand-off
--------

``make handoff HANDOFF_VARIANT=six`` wrote every view of 2.2, found its LEF
equal to 2.1's byte for byte and its views equal to the final layout, and
timed them alone from the block's stand-alone constraints:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   32.15       32.15          -0.00
func    SS      hold    19.73       19.73          -0.00
func    FF      setup   264.25      264.35         -0.10
func    FF      hold    6.57        6.57           +0.00
shift   SS      setup   749.32      749.32         -0.00
shift   SS      hold    19.73       19.73          -0.00
shift   FF      setup   851.37      851.37         +0.00
shift   FF      hold    6.57        6.57           +0.00
======  ======  ======  ==========  =============  ==========

The hand-offs of 3.0 (the default, its LEF equal to 2.1's), 2.1 (its LEF
equal to 2.0's), 2.0, 1.1 and 1.0 also ended with status 0, with their views
within 0.66, 0.55, 1.28, 0.29 and 0.29 ps of sign-off's worst slacks. The
small picture of 2.2 (``runs/layout-small-2.2.png``) comes from this run, and
3.0's equals clean-10's byte for byte.
