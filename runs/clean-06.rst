clean-06: releases 1.0, 1.1 and 2.0 from a clean checkout
==========================================================

Commit ``747ee96`` holds the derivative's flow, its sign-off configuration and
its recorded figures (run compact-02). It was cloned into an empty folder
beside the project, so that the sign-off compared the lock, with
``build`` linked to an empty folder under ``/var/cache``. The script ran, on 8 cores
and one after the other:

1. ``make signoff CORES=8``: exit 0 after 66 min 52 s. It rebuilt the 1.0
   layout, made ECO 1 on it, built the derivative from the patched RTL's
   synthesis, ran the three whole sign-off runs and every project check of
   each.
2. ``signoff run signoff/sandbank_srs_compact.toml --release``: SIGNOFF PASS,
   no bar named, 16 min 48 s.
3. ``make handoff CORES=8`` (2.0), ``make handoff HANDOFF_VARIANT=eco1``
   (1.1) and ``make handoff HANDOFF_VARIANT=base`` (1.0): exit 0 each, 7 min 5 s, 6 min 57 s and 6 min 50 s.
4. ``make pictures``: the pictures of the 2.0 layout.

From the log of ``make signoff``::

  SIGNOFF PASS sandbank_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sandbank_srs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  fourstate bench: PASS (12 runs of .../compact/6_final.v to their end)
  equivalence: derivative's compact_final netlist against the patched RTL, scan held off: proved equal
  pass 1278 hold cells, at most 1645
  SIGNOFF PASS sandbank_srs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

For each of the three layouts the clock insertion check, the floorplan and
chain check, the withdrawn-memory check and the scan shift of all nine chains
passed. The four-state bench passed all twelve runs on the patched RTL and on
the final netlists of 1.1 and 2.0, and 1.0's four-state run after reset
passed. The final netlists of 1.1 and 2.0 were proved equal to the patched
RTL, and 2.0's supply points matched its final DEF. The derivative's record
check passed against the figures recorded by compact-02.

The final DEFs::

  b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e  base/6_final.def (1.0, as in clean-05)
  2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1  eco1/6_final.def (1.1, as in clean-05)
  5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1  compact/6_final.def (2.0, as in compact-02)

Releases 1.0 and 1.1 are therefore unchanged from clean-05, and 2.0 equals the
working build's compact-02. Its figures are compact-02's: setup +37.2 ps at
SS, hold +6.0 ps at FF, 27,954 um2 of die, 1,278 hold cells, 327,874 um of
wire and 78.68 mW (the release notes of 2.0 give the whole table against 1.1).

The 2.0 views timed alone read the sign-off's worst slacks within 1.28 ps
(func setup at FF), and the 1.1 and 1.0 views as in clean-05.

CI (``.ci/run`` with an empty HOME in a fresh clone of ``747ee96``) passed in
10 min 28 s while this run shared the machine.

Not run from this checkout: the DRC draws of drc-01, which used 1.0's layout,
and DRC windows of 2.0 beyond the 60 of 300 that sign-off drew.

A later change of wording only: the die area of 2.0 is given as 27,954 um2, as
sign-off reports it (197.964 x 141.21 um is 27,954.5 um2), where it read 27,955.
Nothing was run again for it.
