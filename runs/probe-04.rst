probe-04: the writer's stuck transform tag at six engines
=========================================================

Run probe-01 left ``tag3`` of the result writer stuck at 0 as a listed
survivor at four engines. The stuck tags slow the writer's picks on a group's
last transform of tag 1 from three in twelve cycles to two in ten, and the
writer's own throughput note gives a done slot at most 28 cycles of wait with
six engines, against the 32 before its engine can close again. This probe
asked whether release 2.2 (six engines) turns that into a change at the ports,
and whether its bench sees it.

A copy of release 2.2's patched RTL and bench (``make six-source`` at
``08d66b6``) outside the repository had ``tag3 <= tag2;`` replaced by
``tag3 <= 1'b0;``. All twelve bench runs ran in two states in the simulator on
both copies, from the same random start (seed 1). A third copy of each had a
monitor in the engine that printed any close while the done slot was still
full, and the longest wait from a close to the writer's take.

With the bench copy reading 2.2's cases, its seven-window ``lost`` case and the
63-tap comb-4 case, but no burst case yet, the mutant passed all twelve runs.
None of those cases fills all six done slots at once while the writer is busy. The burst case (``tests/cases/six``) was written for it. Six
equal windows close on one tap while the writer works on the job of a window
lost just before, and engine 0, served last, is taken again at once. Its four
groups open the lost window 1 to 4 taps before the close:

===========  ==============================  ===============================
Lost window  Real RTL                        Stuck tag
===========  ==============================  ===============================
1 tap        passes, 27-cycle wait 8 times   engine 0's slot overwritten
2 taps       passes, 27-cycle wait once      passes
3 taps       passes                          passes
4 taps       passes                          passes
all four     passes                          ``short`` fails
===========  ==============================  ===============================

In the short run the mutant fails on user 1's result word at 66.8 us,
``0008043301810001`` against ``0008042a01810001``, then on the next group's
words, and ends on the watchdog, because the overwritten slot leaves a job of
the last transform that never comes and the writer waits for it. The other
eleven runs still pass. The real RTL never closes over a full slot. The case
runs in the short run, whose earlier cases send 72 transforms, so each burst
group's last transform carries tag 1.

The stuck tag is therefore no longer a survivor at six engines. The bench copy's
patch runs the burst case and keeps the four-engine reasoning beside it.

Other checks of the patch
-------------------------

The patched bench was run once on a copy with the top's count set back to 4.
Every run failed on ``INFO engines 4, the release has 6``, and the framing run
also failed on the ``lost`` and ``long`` results and on ``STATUS`` 2 after
``long``, where six engines give 0.

Sign-off's coverage and mutant checks of the six-engine RTL (``--only
coverage,mutants``, 3 min 32 s on 4 threads) gave 100% of lines and branches,
29 of 30 mutants of all kinds and 20 of 20 in control logic. The one survivor
is the register front end's read capture without its REQ term, the listed
survivor of run probe-03, which the engine count does not touch. The stuck
tag was not among the drawn mutants.
