probe-01: the writer's stuck transform tag on the workload
===========================================================

The mutation run leaves one control mutant alive: ``tag3`` of the result
writer stuck at 0 (``rtl/srs_back_writer.sv``, the stage 3 register block).
We looked for a check that the specification supports and measured what the
mutant changes at the ports. A copy of the frozen RTL (``1bcdd76``) outside the
repository had the line ``tag3 <= tag2;`` replaced by ``tag3 <= 1'b0;``, and
the simulator ran the workload run of the bench in two states on both copies,
from the same random start (seed 1)::

  real RTL:  FIGURE symbol_cycles 33433   FIGURE symbol_end_ns 46193   BENCH PASS
  mutant:    FIGURE symbol_cycles 33436   FIGURE symbol_end_ns 46196   BENCH PASS

The mutant passes every check of the bench and ends the comb-4 symbol 3 cycles
later, well inside the specification's 35,348 cycles. The specification sets
no result latency and no writer rate, so a check tighter than that limit would
only record this RTL's timing. The mutant stays a listed survivor, with the
reasoning in the bench next to the framing run. That reasoning also says that
the mutant gives the same result words in the same order in every run, at most
3 cycles later. This rests on a comparison that was not kept, and this probe
did not repeat it for the other eleven runs.

The other survivor (the register front end's read data capture without its
REQ term) changes nothing at the ports at the specified clocks, as the bench's
reasoning next to the reset runs explains. This probe did not run it.
