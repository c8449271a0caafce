clean-04: both releases from a clean checkout, the ECO's insertion check failing
================================================================================

Commit ``c64a83d`` holds ECO 1 (the patch, the ECO stage, its sign-off
configuration and its project checks) beside the unchanged 1.0 flow. It was
cloned into an empty folder beside the project, ``build`` linked to an
empty folder under ``/var/cache``, and ``make -n signoff`` run (nothing ran, and
the build folder stayed empty) and then ``make signoff CORES=8``, which ended
with exit 2 after 36 minutes.

Both sign-off runs passed::

  SIGNOFF PASS sandbank_srs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS sandbank_srs_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

and so did every project check of 1.0, the ECO's equivalence proof, scan
shift, floorplan and both of its four-state checks. One part failed::

  /bin/sh: 2: cannot create /work/clean4/build/eco1/insertion_SS.log: Directory nonexistent
  make: *** [Makefile:302: /work/clean4/build/eco1/insertion.txt] Error 1

The ECO's clock insertion check writes into ``build/eco1``, which only the
patch step creates. In the working folder that step had always run first, but
from a clean checkout make reached the insertion check before it. The rule now
creates its folder (``4dc096f``). The run was stopped during the release run
that followed, and all of it was repeated as clean-05.

Both final DEFs equal those of the working build byte for byte: 1.0's hashes
to SHA-256 ``b4039415a8f04365...`` as in route-05 and clean-03, and the ECO's to
``2a46228542a5f6f6...`` as in eco1-01. The ECO stage therefore repeats exactly
on a rebuilt 1.0 database.
