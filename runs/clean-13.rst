clean-13: make signoff of six releases from a clean checkout, with 3.0 mended
============================================================================

The commit ``e0214e7`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make -j 2
signoff CORES=8`` ran there (77 min). It is the first clean run of release
3.0 with the mends of run mend-01 and the bench patch for them. Every part
passed but 3.0's sign-off run, which failed its record check alone::

  FAIL  record       18 of 19 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_gap_symbol_cycles
  SIGNOFF FAIL sandbank_srs_fast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The bench's ``backpressure`` run has printed the cycles of the workload with
gaps since the bench patch for the mends, and 3.0's row of the run table had
been recorded from fast-05 while that run still failed on the bench's race,
so the figure was missing. A sign-off run of the bench group alone with
``--record``, on this run's build, wrote it (35,291 cycles), and ``d7fc692``
commits the table with nothing else changed. The checkout then moved to
``d7fc692``, and ``make -j 2 signoff CORES=8`` ran again in the same folder
and build (58 min). No layout stage ran again, since no layout input had
changed, and every sign-off run and project check ran in full. It was
followed by ``signoff run --release`` on 3.0's configuration (19 min),
``make handoff`` for 3.0 and ``make pictures`` for 3.0.

=========================  ================================================
Part, at ``d7fc692``       Result
=========================  ================================================
1.0                        SIGNOFF PASS, 29 passed; project checks pass
1.1 (ECO 1)                SIGNOFF PASS, 30 passed; project checks pass
2.0                        SIGNOFF PASS, 29 passed; project checks pass
2.1                        SIGNOFF PASS, 30 passed; project checks pass
3.0 with the mends         SIGNOFF PASS, 30 passed; project checks pass
2.2                        SIGNOFF PASS, 30 passed; project checks pass
3.0, ``--release``         SIGNOFF PASS, 30 passed
Hand-off, 3.0              status 0, views within 0.16 ps
=========================  ================================================

``make signoff`` ended with status 0, and ``signoff/pending`` is empty. The
lines of 3.0's release run::

  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS sandbank_srs_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

and of 3.0's project checks::

  memory inputs checked: 1318, reached from the core reset through logic: 0
  fourstate bench: PASS (12 runs of build/fast/design.json to their end)
  fourstate bench: PASS (12 runs of build/flow/results/asap7/sandbank_srs/fast/6_final.v to their end)
  partner check: PASS (12 runs of build/fast/design.json, 3468 odd-antenna jobs, each with its partner)
  scan shift: PASS (9 chains, see build/scan_shift/fast/sim.log)
  pass 1181 hold cells, at most 1278
  pass 495 hold cells on memory inputs, at most 565
  pass 637 spare cells, at least 565; every point within 20.0 um of a cluster
  pass tap route 42.69 um, at most 63.78 um

The equivalence check of 3.0's final netlist against its patched RTL ended
``EQUIVALENT (exit 0)``. The final DEFs' SHA-256:

=======  ====================================================================
Release  Final DEF
=======  ====================================================================
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
1.1      ``2a46228542a5f6f62918d4260c515bb8126421ab569fd52c120d55a2c31d77c1``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
2.1      ``8f818fc87192bdca13c9d6f0f43e09f81852e55ab49acfccf7bfc537fde341c2``
3.0      ``927513797823ec1eb6ee0fce40adf70f45c35871e98583629032dcbbbb3cdd69``
2.2      ``75b5d08a05c929d7c4f8a6d14ecd7dfae6a6647ae84a861e25b65f6cd4f49f1d``
=======  ====================================================================

1.0, 1.1, 2.0, 2.1 and 2.2 kept the SHA-256 of clean-12. 3.0's equals run
fast-05's in the working build, so every figure of fast-05 (run fast-03)
holds for this run: setup +27.3 ps at SS and hold +6.8 ps at FF in both
modes, 82.44 mW, 322,684 um, 14.6% SLVT cells, 1,181 hold cells (495 on
memory inputs), 260.0 ps of insertion and a spread of 39.3 ps over every
clock pin at SS. The workload with gaps took 35,291 cycles against 35,348.

3.0's bench reached 99.92% of lines (2,488 of 2,490) and 99.90% of branches
(1,005 of 1,006). The branch not taken is the register sequencer's return
to idle when the request falls in its read-data cycle (``srs_regs``, state
``RDATA``), which the other five releases' benches reach. 29 of 30 mutants
and 20 of 20 control mutants were caught, as for 2.1; the survivor is the
front end's, as in every release. The writer proof of run proof-01 is not
part of ``make signoff`` and did not run here.

Hand-off
--------

``make handoff`` wrote every view of 3.0, found its LEF equal to 2.1's byte
for byte and its views equal to the final layout, and timed them alone from
the grade's stand-alone constraints:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   27.32       27.32          +0.00
func    SS      hold    19.48       19.48          -0.00
func    FF      setup   234.72      234.56         +0.16
func    FF      hold    6.78        6.78           +0.00
shift   SS      setup   633.98      633.98         +0.00
shift   SS      hold    19.48       19.48          -0.00
shift   FF      setup   739.61      739.61         +0.00
shift   FF      hold    6.78        6.78           +0.00
======  ======  ======  ==========  =============  ==========

``make pictures PICTURE_VARIANT=fast`` drew a small picture equal byte for
byte to ``runs/layout-small-3.0.png``, which was drawn from fast-05. The
hand-offs of 1.0 to 2.2, whose final DEFs did not change, were not made
again here; clean-12's stand for them.

CI
--

``.ci/run`` in a fresh clone of ``e0214e7`` with an empty HOME passed in
13 min 9 s, beside this run's first ``make signoff``.
