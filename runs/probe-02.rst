probe-02: the bench's full runs in four states
===============================================

The project's four-state run stops 400 cycles after reset. The reads
run of the bench ran to its end in four states, with the file list of that run
and the frozen RTL (``1bcdd76``), to see whether the unknown start of the
unreset registers reaches the ports later::

  test reads, clk_core 943 ps, clk_reg 5000 ps, seed 1
  case small: 2316 commands, 2048 beats, 2 results, 2 channel entries
  141450.472 ns ERROR watchdog: reads still running after 150000 core cycles
  BENCH FAIL watchdog: reads still running after 150000 core cycles (1 errors)

The same run with a dump of every signal, stopped after 40,000 cycles, showed
where the unknown comes from. Of the signals of up to 4 bits that changed
after the start, only three were unknown at the end, and they turned unknown
together about 11,650 cycles in::

  sandbank_srs_tb.dut.u_input.busy_hit   x  from 10990194 ps
  sandbank_srs_tb.dut.u_input.word_last  x  from 10990194 ps
  sandbank_srs_tb.dut.u_input.u_zc.load_group  x  from 10991137 ps

``busy_hit`` is the OR of ``busy_mask`` over the group's users, and
``busy_mask`` in the result sender was unknown from the start on. The sender adds
``{116'd0, run} << busy_set_u0`` to it every cycle, and ``busy_set_u0`` has no
reset. While no group has ended, ``run`` is zero, but a shift by an unknown
amount is unknown in every bit in four-state simulation, so the mask never
becomes known. When the first group needs its busy check, the sequencer holds
its next group, and the run stalls. Hardware shifts zeros whatever the amount,
and sign-off's two-state runs of the RTL and of the final netlist pass from
all-ones and random start states.

The RTL stays frozen, and the four-state stall stays listed as a weakness.
Not run: the other eleven runs of the bench in four states.
