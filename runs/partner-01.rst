partner-01: partner words of the result writer at the ports
============================================================

The writer proof (run proof-01) leaves out one case: an odd-antenna job whose
window index has had no even-antenna job since the last reset. There the
writer before release 2.1's patch sends zeros as the partner half of the
channel pair after a reset of eight cycles or more, and the patched writer
sends stage 8's power-up value, which the reset copied into its hold
register, so the two differ at the east port. This run checked whether the block's inputs ever lead to that job, at
commit ``0194cd8``, in the working build.

Why the case should not arise
-----------------------------

Read from the RTL, three steps keep the job away from the ports:

1. The sequencer takes a transform only as a group start (s = 0, a = 0) or
   as the expected successor in an open group. Any other transform closes
   the group, and so does a core reset. A transform (s, 2k+1) that is taken
   has therefore been preceded, since the last reset, by the taken transform
   (s, 2k) of the same group, with the same count of windows, which is read
   only at a group start.
2. The IFFT reads out every taken transform once and in order, and never
   reads a flush transform.
3. The scheduler opens every window below the count once per readout, on an
   engine or as a lost window, and a lost window still sends a job. The
   writer takes all jobs of one transform before those of the next. So the
   even transform's jobs write the hold register of every index below the
   count before the odd transform's jobs read them.

This is a reading, not a proof. Step 3 also rests on the window table being
fetched before each readout, which no project check watches.

The check
---------

``tb/srs_partner_check.sv`` is bound into ``srs_back_writer`` and watches
stage 8, where the hold registers are written and read. It keeps the proof's
own condition: an even-antenna job sets its index, and a reset or scan shift
clears all of them. It fails on an odd-antenna job whose index is not set, or
is 12 or more, and prints its job counts from a ``final`` block.
``make partner-check`` runs every bench run of the design file of each copy
(``tools/partner_bench.sh``, three runs at a time on one thread each), with
the check added to the bench's files. The locked bench and the RTL are
unchanged, and sign-off's bench does not read the check.

=======  =====  ===============  ===============  ==========================  ==========
Copy     Runs   Odd-antenna      Even-antenna     Result                      Time
                jobs             jobs
=======  =====  ===============  ===============  ==========================  ==========
2.1      12     1,592            1,762            PASS, none without          about 3 s
                                                  a partner
3.0      12     1,592            1,762            PASS, none without          about 3 s
                                                  a partner
2.2      12     1,592            1,762            PASS, none without          about 3 s
                                                  a partner
=======  =====  ===============  ===============  ==========================  ==========

The whole target took 7.8 s with the three copies already built. The
``reset_core`` run resets the core after 1,000 beats of a group and then sends
a transform (0, 1), which the sequencer discards, and the ``framing`` run sends
an antenna 3 whose antenna 2 is missing. In 2.2's copy the ``framing`` run
fails the bench on its own (``BENCH FAIL user 34: result 0010017e015e0222``),
because the locked bench's ``lost`` case expects windows lost at four engines.
That run still went to its end, and the check covered its jobs. With six
engines no bench run loses a window, so 2.2's runs send no lost-window job.

A failing input
---------------

A scratch copy of 2.1's patched RTL, outside the project, gives the jobs of an
even antenna's lost windows index 0::

  cp -r build/compact_lp/src $SCRATCH/src
  sed -i 's/^      index1        <= job_index;/      index1        <= (pick_lost \&\& !desc.ant[0]) ? 4'"'"'d0 : job_index;/' \
    $SCRATCH/src/rtl/srs_back_writer.sv
  python3 scripts/eco_design.py design.json --sources $SCRATCH/src -o $SCRATCH/design.json
  tools/partner_bench.sh $SCRATCH/design.json $SCRATCH/partner

It fails in 2.3 s::

  FAIL  +test=regs  (1 s) 8 jobs without a partner: ERROR: tb/srs_partner_check.sv:52: partner check:
        62709.029 ns: odd-antenna job (antenna 1, index 4) with no even-antenna job of its index since
        the last reset; BENCH PASS
  FAIL  +test=framing  (1 s) 10 jobs without a partner: ... BENCH FAIL entry 272 read
        00000000xxxxxxxx00000000xxxxxxxx..., expected 0000...
  partner check: FAIL (3 of 12 runs of .../design.json, see .../partner)

The ``framing`` run shows what such a job sends with the patched writer: the
partner halves of the entry are unknown in four states, where the old writer
would have sent zeros. The ``regs`` runs pass the bench with this copy, since
their groups that lose windows are checked for STATUS only, not for their
channel entries.

A search for a counterexample
-----------------------------

Before the check was run on the real copies, a scratch bench outside the
project drove the ports of 2.1's and 2.2's patched RTL with random faults:
transforms dropped, repeated, swapped with their partner, or sent with another
antenna or segment, an extra group start, TLAST on a random beat or on none,
transforms of 1 to 255 or 257 to 511 beats, idle gaps that start a flush
between the two antennas of a pair, core resets of 8 to 15 cycles and
front-end resets at random times, CTRL writes of the readout start and slot
every few hundred cycles, and CONFIG writes of window starts. Its groups have
1 to 12 users, overlapping windows that lose some, and MSC from 0 to 1,632.
The partner check was bound in, and three more checks read inside the design:
each transform the writer retires had every index below its count once, each
odd transform it retires came right after the even one of the same group,
segment and count, and the window table was ready at each readout.

================  =======  ==============  =======================================  =============
Copy, settings    Seeds    Cycles          Events (between the antennas of a pair)  Failures
================  =======  ==============  =======================================  =============
2.1, 3% faults    100      200 million     2,623 core resets, 80,952 readout        none
                                           starts, 5,165 flushes
2.1, 12% faults,  100      200 million     8,830 core resets, 143,551 readout       none
resets every                               starts, 2,713 flushes
5,000 cycles
2.1, resets of    50       100 million     4,591 core resets, 1,349 flushes         none
1 to 15 cycles
2.2, 3% faults    100      200 million     2,666 core resets, 81,257 readout        none
                                           starts, 5,181 flushes
2.2, 12% faults   100      200 million     8,815 core resets, 143,959 readout       none
                                           starts, 2,707 flushes
2.1, CONFIG       40       80 million      6,055 CONFIG writes, 4,062 pairs whose   none
every 300 cycles                           lost windows differ
2.2, CONFIG       40       80 million      5,903 CONFIG writes, 1,452 pairs whose   none
every 300 cycles                           lost windows differ
================  =======  ==============  =======================================  =============

Together the 530 seeds took about 10 minutes on three threads and checked
about 4.2 million odd-antenna jobs. Resets shorter than the specification's
8 cycles are outside it and were tried only to look further. Two seeds of an
earlier version failed, on jobs of unknown index: that version wrote unknown
values into the configuration words of users outside its groups, and group
scans read them. A port carries no unknown value, and with random words there
the same seeds pass. A scratch sequencer that takes (0, 1) as a group start
failed the check in two of three seeds of 300,000 cycles, so the search reaches
the case where the RTL allows it.

Not shown
---------

No input reached the case, but the check covers only the inputs of the bench's
runs and of the scratch search. The reading above is not proved. The window
table's readiness, on which step 3 rests, is not checked by any project check:
the fetch unit's comment names a harness that checks it, and the project has
none. The search saw the table ready at every readout. Scan shift is never
run, so a job after a scan shift is not covered. The check runs on the RTL
only, not on netlists. 3.0's copy has 2.1's RTL and differs only in its clock.
