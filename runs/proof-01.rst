proof-01: release 2.1's writer patch proved at the unit level
==============================================================

Release 2.1's function at the ports rested on the bench, since its netlist is
equivalent to its own patched RTL but not to 1.1's where the memories' pins
are compared (run compact-lp-13). This run proved the writer's patch against
the writer before it with ``make writer-proof`` (``formal/README.rst`` gives
the model and the comparisons), at commit ``1a8b33e`` with the proof's files
added, in the working build.

The patched and the unpatched writer share every input, both resets held for
the first two edges and free after that, and registers without a reset start
free in each copy. The outputs are compared from the first cycle after the
reset: the handshakes, the sender's data, the channel write strobe and the
memory's clock, enables and address in every cycle, the memory's write data
with its write enable, the channel pair and the retired slot with their
strobes, and the partner half of the channel data once an even-antenna job has
written it. The induction closes over one clock cycle, since the miter also
proves about 330 relations between the copies' internal registers, each under
the condition in which the patched writer loads it::

  summary: engine_0 (smtbmc z3) returned pass for basecase
  summary: engine_0 (smtbmc z3) returned pass for induction
  summary: successful proof by k-induction.
  DONE (PASS, rc=0)

It took 3 min 56 s. A copy of the patch in which stage 2 loads on ``valid2``
instead of ``valid1`` fails in the base case at step 7 on the stage-2 fields,
and the comparison of the channel pair in every cycle fails at step 3 on the
output registers' power-up values, as two copies of the same writer would.

Not shown
---------

The partner half of the channel data is not compared for an odd-antenna job
whose index had no even-antenna job since the last reset. Read from the RTL,
after a reset of eight cycles or more the old writer flushes zeros into the
partner words and the patched one keeps their power-up values, so such a job
would send different data. The bounded check of that case was stopped at
step 13 of about 24. Whether the core issues such a job was not shown here.
Run partner-01 later found none in every bench run of 2.1, 3.0 and 2.2 and in
a random search at the ports, which is not a proof. The
strobe conditions rest on the channel store and the slot counters reading the
channel pair and the slot only with their strobes, which was read from the
RTL, not proved. The proof covers four engines and the behavioural clock gate.
