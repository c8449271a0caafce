clean-14: make signoff of the four releases on offer, all with the mends
========================================================================

The commit ``3f29127`` was cloned into an empty folder beside the project,
with ``build`` linked to an empty folder under ``/var/cache``, and ``make -j 2
signoff CORES=8`` ran there (54 min). It is the first clean run in which
releases 1.1, 2.1, 3.0 and 2.2 all take the mends of run mend-01, and the
first without the sign-off of the withdrawn 1.0 and 2.0, whose final layouts
it builds only as the abstracts that 1.1 and 2.1 keep. ``make signoff`` ended
with status 0. It was followed by ``signoff run --release`` on the
configurations of 1.1, 2.1 and 3.0, and ``make handoff`` for all four.

=========================  ================================================
Part, at ``3f29127``       Result
=========================  ================================================
1.1                        SIGNOFF PASS, 30 passed; project checks pass
2.1                        SIGNOFF PASS, 30 passed; project checks pass
3.0                        SIGNOFF PASS, 30 passed; project checks pass
2.2                        SIGNOFF OPEN, 29 passed, open: goals (the wire,
                           listed in ``signoff/pending``); project checks
                           pass
1.1, ``--release``         SIGNOFF PASS, 30 passed
2.1, ``--release``         SIGNOFF PASS, 30 passed
3.0, ``--release``         SIGNOFF PASS, 30 passed
Hand-off, 1.1              status 0, LEF equal to 1.0's, views within 0.14 ps
Hand-off, 2.1              status 0, LEF equal to 2.0's, views within 1.65 ps
Hand-off, 3.0              status 0, LEF equal to 2.1's, views within 0.16 ps
Hand-off, 2.2              status 0, LEF equal to 2.1's, views within 0.32 ps
=========================  ================================================

2.2's open item::

  OPEN  goals        5 of 6 items passed, 0 s
          fail wire_length_um: 3.3743e+05 (at most 3.36e+05) [open: 337,425 um against 2.2's goal ...]
  SIGNOFF OPEN sandbank_srs_six (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

``signoff run --release`` was not run on 2.2, whose open goal bars a release.

The hand-off runs were started by hand in the same build while the three
release runs went on, and the run's own ``make handoff`` calls followed. For
2.2 the two calls overlapped: both wrote the views' slack files, and the
later one failed on a shift-mode file at FF that held one line of its two::

  shift  FF     setup  missing in .../handoff_logs/six/slack_shift_FF.txt

The first call had ended with status 0. The slack files were removed and
``make handoff HANDOFF_VARIANT=six`` ran again alone, with status 0 and the
figures in the table. The whole run, with the release runs and hand-offs,
took 103 minutes.

The project's checks of every release, among them::

  pass present: without the mend exactly slots backpressure fail
  pass compact_lp: without the mend exactly slots backpressure fail
  pass fast: without the mend exactly slots backpressure fail
  pass six: without the mend exactly slots backpressure fail
  memory inputs checked: 1318, reached from the core reset through logic: 0   (each of the four)
  pass 1130 hold cells, at most 1278       (2.1)
  pass 1181 hold cells, at most 1278       (3.0)
  pass 1193 hold cells, at most 1330       (2.2)
  partner check: PASS (12 runs of compact_lp/design.json, 3468 odd-antenna jobs, each with its partner)

Every bench run passed to its end in four states on the patched RTL and on
the final netlist of each release, the scan shift passed on all nine chains
of each, and the equivalence check of each final netlist against its patched
RTL ended ``EQUIVALENT (exit 0)``.

The final DEFs' SHA-256, each equal to the working build's:

=======  ====================================================================
Layout   Final DEF
=======  ====================================================================
1.1      ``ed4efdde6ccb6b0120d31a2234c27641ba23d209e855f79b6a6bad6dcf451ad5``
2.1      ``31c6f714918c4676365e57b901f5c85957bcfeee028918a6071bf5021f3a6167``
3.0      ``927513797823ec1eb6ee0fce40adf70f45c35871e98583629032dcbbbb3cdd69``
2.2      ``951151ac8e7f5716cb65d3d88b8a010196eb3cb402141a4dc294589ba5f77854``
1.0      ``b4039415a8f04365f3676e0f05502ddd73e3ff9ecd5c28e91692a88159f85d4e``
2.0      ``5bebb4db6027d82435539584c5d109375e973155ae1c74001646e8062ba27dc1``
=======  ====================================================================

1.1's, 2.1's and 2.2's equal those of runs present-01, compact-lp-15 and
six-06, so their figures hold for this run. 3.0's equals fast-05's, as in
clean-13, and 1.0's and 2.0's kept clean-13's. 3.0's bench reached 99.92% of
lines and 99.90% of branches as before; the benches of 1.1, 2.1 and 2.2 took
every line and branch.
