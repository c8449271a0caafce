clean-08: make signoff of four releases from a clean checkout of 673dc93
========================================================================

The commit ``673dc93`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make
signoff CORES=8`` ran there (89 min 32 s), followed by ``signoff run
--release`` on release 2.1's configuration, ``make handoff`` for 2.1, 2.0,
1.1 and 1.0, and ``make pictures``. CI (``.ci/run`` in a fresh clone of the
same commit with an empty HOME, its ``make ci`` given 4 cores in place of 8
so as to share the machine) passed beside it in 18 min 6 s.

=========================  ================================================
Part                       Result
=========================  ================================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF OPEN, 29 passed; goals open (wire
                           length, listed); project checks pass but the
                           hold-cell bound, which is listed
2.1, ``--release``         SIGNOFF FAIL, 29 passed; goals failed, since a
                           release run allows nothing open
=========================  ================================================

``make signoff`` ended with status 0, since both of 2.1's misses stand in
``signoff/pending``::

  OPEN  goals        5 of 6 items passed, 0 s
        fail wire_length_um: 3.3042e+05 (at most 3.2787e+05) [open: ...]
  SIGNOFF OPEN sandbank_srs_compact_lp (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults
  FAIL 1674 hold cells, over 1278
  OPEN hold-cells-compact-lp, listed in signoff/pending: ...

The record check passed on 2.1 against the figures written by compact-lp-13.
The final DEFs' SHA-256:

=======  ====================================================================
Release  Final DEF
=======  ====================================================================
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
1.1      ``2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
2.1      ``8b4d972100e071acc5e95814990d3832979c63c1f16166869140b6c2274c8c3c``
=======  ====================================================================

1.0, 1.1 and 2.0 kept the SHA-256 of clean-06 and clean-07, and 2.1's equals
run compact-lp-13's in the working build, so every figure of compact-lp-13
holds for this run: 74.246 mW, 330,420 um, setup +39.2 ps at SS and hold
+5.5 ps at FF in both modes, 1,674 hold cells (559 on memory inputs), tap
route 50.14 um, 637 spares with every point within 14.98 um of a cluster.
The project checks of 2.1 read the same: insertion within 350 ps, floorplan,
chains and Vt, the withdrawn memory, scan shift of all nine chains, the
four-state runs of the patched RTL and of the final netlist (12 of 12 each),
the equivalence check of the final netlist against the patched RTL (proved
equal), the
supply points, the spares and the tap route.

Hand-off
--------

``make handoff`` at ``673dc93`` wrote every view of 2.1, found its LEF equal
to 2.0's byte for byte and its views equal to the final layout, and then
failed its timing check in shift mode:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   39.19       39.18          +0.01
func    SS      hold    19.34       19.34          +0.00
func    FF      setup   254.54      254.90         -0.36
func    FF      hold    5.45        5.45           +0.00
shift   SS      setup   756.07      756.07         +0.00
shift   SS      hold    23.42       19.34          +4.08 FAIL
shift   FF      setup   855.47      855.47         +0.00
shift   FF      hold    8.42        5.45           +2.97 FAIL
======  ======  ======  ==========  =============  ==========

Sign-off's worst shift-mode hold path is the functional one, on a register
behind a clock gate, which the plain STA session of the check leaves untimed
while ``scan_en`` holds the gate's test enable at 1. Commit ``952f80a`` moves
that constant from the port to every other load of the scan enable's tree in
the check, so that the gates pass the clock. The views of 2.0, 1.1 and 1.0
passed at ``673dc93`` (2.0 within 1.28 ps). With ``952f80a`` pulled into the
same clone, ``make handoff`` ran again for all four releases on the same
layouts, and passed for each (status 0). The views of every release now equal
sign-off's worst slacks within 0.36 ps for 2.1, 1.28 ps for 2.0 (func, FF,
setup) and 0.29 ps for 1.1 and 1.0, and in shift mode exactly; for 2.1:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
shift   SS      setup   756.07      756.07         +0.00
shift   SS      hold    19.34       19.34          +0.00
shift   FF      setup   855.47      855.47         +0.00
shift   FF      hold    5.45        5.45           +0.00
======  ======  ======  ==========  =============  ==========

The functional rows are as above. 1.1's and 1.0's shift hold at FF now reads
5.77 ps, equal to sign-off's, where the check read 7.03 ps before.

Pictures
--------

``make pictures`` drew the final layout of 2.1, which the README shows
(``runs/layout-small.png``).
