clean-12: make signoff of six releases from a clean checkout of 4375e58
=======================================================================

The commit ``4375e58`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make
signoff CORES=8`` ran there (113 min), followed by ``signoff run --release``
on release 2.2's configuration, ``make handoff`` for 3.0, 2.2, 2.1, 2.0, 1.1
and 1.0, and ``make pictures`` for 2.2 and 3.0. It is the first clean run
with release 2.2's scan chains ordered by the clock tree (run six-04). CI
(``.ci/run`` in a fresh clone of ``4375e58`` with an empty HOME) ran beside
the first part of ``make signoff`` and passed in 9 min 50 s.

=========================  ================================================
Part                       Result
=========================  ================================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF PASS, 30 passed; project checks pass
3.0                        SIGNOFF PASS, 30 passed; project checks pass
2.2                        SIGNOFF PASS, 30 passed; project checks pass
2.2, ``--release``         SIGNOFF PASS, 30 passed
Hand-off, all six          status 0, views within 1.83 ps
=========================  ================================================

``make signoff`` ended with status 0, and ``signoff/pending`` is empty. The
lines of 2.2::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_six: 30 passed; not applicable: antenna, rebuilt, levels, faults
  pass 6 window engines in build/six/synth/sandbank_srs.v
  pass 6 window engines in build/flow/results/asap7/sandbank_srs/six/6_final.v
  pass 1168 hold cells, at most 1330
  pass 521 hold cells on memory inputs, at most 565
  pass tap route 44.09 um, at most 63.78 um
  pass 3775 cells added, within 3000 to 4200
  pass 736 flops added, within 620 to 840
  partner check: PASS (12 runs of build/six/design.json, 1992 odd-antenna jobs, each with its partner)

and of the release run::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_six: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bench runs of 2.2 printed ``INFO 00000600: 6 window engines``. The final
DEFs' SHA-256:

=======  ====================================================================
Release  Final DEF
=======  ====================================================================
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
1.1      ``2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
2.1      ``8f818fc87192bdca13c9d6f0f43e09f81852e55ab49acfccf7bfc537fde341c2``
3.0      ``06db872f18cf455cc3b9d5580c166a7b01fe9650530911e8432443673691712f``
2.2      ``75b5d08a05c929d7c4f8a6d14ecd7dfae6a6647ae84a861e25b65f6cd4f49f1d``
=======  ====================================================================

1.0 to 3.0 kept the SHA-256 of clean-10 and clean-11, so the scan step's new
order, which only 2.2's settings turn on, left them as they were. 2.2's DEF
equals run six-04's in the working build, so every figure of six-04 holds for
this run: setup +29.9 ps at SS and hold +4.3 ps at FF in both modes,
75.68 mW, 331,444 um, 9.3% SLVT cells, 1,168 hold cells (521 on memory
inputs), a spread of 33.0 ps over every clock pin at SS, tap route 44.09 um,
and 637 spares with every point within 14.91 um of a cluster. Every project
check of 2.2 passed: insertion and skew, floorplan, chains and Vt, six
engines in both netlists, the withdrawn memory, scan shift of all nine
chains, the four-state runs of the patched RTL and of the final netlist
(12 of 12 each), the equivalence check of the final netlist against the
patched RTL (proved equal), the hold cells, the supply points, the spares,
the tap route, the synthesis against 2.1's and the partner check of 2.1, 3.0
and 2.2. The writer proof is not part of ``make signoff`` and did not run
here.

CI
--

The last CI run before this one, on ``553a813``, failed after 28 s because
the machine's disk was full: the build folders of earlier clean runs and
trials had used it up, and the bench's compile and pytest found no space.
Those folders were removed. CI then passed on ``553a813`` in 9 min 1 s, and
on ``4375e58`` in 9 min 50 s beside this run's ``make signoff``, with its
parts four at a time on two threads each.

Hand-off
--------

``make handoff HANDOFF_VARIANT=six`` wrote every view of 2.2, found its LEF
equal to 2.1's byte for byte and its views equal to the final layout, and
timed them alone from the block's stand-alone constraints:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   29.89       29.89          +0.00
func    SS      hold    16.25       14.65          +1.60
func    FF      setup   257.63      257.52         +0.11
func    FF      hold    4.30        4.30           -0.00
shift   SS      setup   746.54      746.53         +0.00
shift   SS      hold    16.48       14.65          +1.83
shift   FF      setup   850.26      850.26         +0.00
shift   FF      hold    4.71        4.30           +0.41
======  ======  ======  ==========  =============  ==========

The hold at SS differs most, on the path from ``scan_in[8]`` to the first
flop of the register clock's chain, which is now 2.2's worst hold path at
SS. Sign-off picks each port budget's reference pin at each corner on its
own (``u_frontend.reg_rdata[24]`` at SS and ``u_frontend.state[1]`` at FF
for ``scan_in[8]``), while the stand-alone constraints name one pin for
both corners, the one picked with both loaded. The views then read up to
1.83 ps more hold slack at SS than sign-off, inside the check's 2 ps. At FF,
where hold is tightest, they agree.

The hand-offs of 3.0 (the default, its LEF equal to 2.1's), 2.1 (its LEF
equal to 2.0's), 2.0, 1.1 and 1.0 also ended with status 0, with their views
within 0.66, 0.55, 1.28, 0.29 and 0.29 ps of sign-off's worst slacks, as in
clean-11. The small picture of 2.2 (``runs/layout-small-2.2.png``) comes from
this run.
