probe-01: the writer's stuck transform tag on the bench
=======================================================

The mutation run leaves one control mutant alive: ``tag3`` of the result
writer stuck at 0 (``rtl/srs_back_writer.sv``, the stage 3 register block).
This probe looked for a check that the specification supports and measured
what the mutant changes at the ports. A copy of the frozen RTL (``1bcdd76``) outside the
repository had the line ``tag3 <= tag2;`` replaced by ``tag3 <= 1'b0;``, and
the simulator ran the workload run of the bench in two states on both copies,
from the same random start (seed 1)::

  real RTL:  FIGURE symbol_cycles 33433   FIGURE symbol_end_ns 46193   BENCH PASS
  mutant:    FIGURE symbol_cycles 33436   FIGURE symbol_end_ns 46196   BENCH PASS

The mutant passes every check of the bench and ends the comb-4 symbol 3 cycles
later, well inside the specification's 35,348 cycles. The specification sets
no result latency and no writer rate, so a check tighter than that limit would
only record this RTL's timing. All twelve runs of the bench were then repeated
on both copies with a small monitor beside the bench, a second top that
printed every result word and every channel read word with its ``clk_core``
edge:

============  =======  ===========  ===============  ==============
Run           Results  Same order   Results later    Channel reads
                                    (cycles)         (same words,
                                                     same edges)
============  =======  ===========  ===============  ==============
workload      48       yes          0 to 3           193, yes
comb2         10       yes          0                15,345, yes
short         27       yes          0                28, yes
reads         14       yes          0                59,585, yes
backpressure  8        yes          0                8,694, yes
regs          2        yes          0                3, yes
regs, 700 ps  2        yes          0                3, yes
reset_core    4        yes          0                23,438, yes
reset_reg     4        yes          0                21,195, yes
reset_both    6        yes          0                71,683, yes
slots         12       yes          0                16,678, yes
framing       24       yes          0                26,011, yes
============  =======  ===========  ===============  ==============

Every run passed on both copies. The mutant stays a listed survivor, with the
reasoning in the bench next to the framing run.

The other survivor (the register front end's read data capture without its
REQ term) changes nothing at the ports at the specified clocks, as the bench's
reasoning next to the reset runs explains. This probe did not run it.
