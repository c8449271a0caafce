mend-01: the slot hold, the idle count at a group start and the memory enables in reset
=========================================================================================

Three faults were found in lines of the frozen RTL that no patch in ``eco/``
changed, so releases 1.0 to 2.2 all carried them. Release 3.0 now takes
``eco/0005-slot-hold-idle-gap-reset.patch`` after its own patches (commits
``a87f326`` and ``dac240a``), and the bench patch
``eco/0006-slot-hold-gap-bench.patch`` adds the cases that show the first two
to the bench's ``slots`` and ``backpressure`` runs. Both patches also apply
after release 2.2's four, and 2.2 was laid out with them, but that layout
missed 2.2's wire goal (run six-05), so 2.2 stays as it was. Releases 1.0,
1.1, 2.0, 2.1 and 2.2 are not issued again and keep the faults (known
weaknesses, section Releases 1.0 to 2.2). 3.0's layouts are runs fast-03 to
fast-05.

Causes and mends
----------------

CONFIG write under a group that still needs its slot.
  ``srs_regs`` held a high-half write only on ``slot_active``, the slot's
  count of transforms in flight. That count rises when the sequencer takes
  beat 0, which for a group start comes after the slot pick, the
  configuration reads and the busy wait, and it falls to zero when a pause
  inside a group lets the flush retire the group's transforms. The group's
  count and header are read once at its start, but the window fetch reads
  WSTART again for every transform. The sequencer now holds the group's slot
  from the slot pick to the take of beat 0 of its last transform, registered
  so that it also covers the cycle before the in-flight count shows, and a
  high-half write waits on the hold as well. The next group start, a
  discarded transform, or 8,192 cycles with the input buffer empty end the
  hold, so the register port cannot wait for good on an input that has
  stopped inside a group.

Flush counted through a group start's own cycles.
  ``idle_count`` cleared only on a take, a flush or off a transform boundary,
  so the cycles in which a group start's beat 0 waited for its slot pick and
  configuration reads counted as idle, and ``phantom_start`` could fire in
  them. The cycles from the slot pick to the end of the busy check now pause
  the count and block the flush. The wait for busy users still counts, since
  those users can be waiting for the transforms that the flush pushes out.

Core reset on two memory enables.
  ``cfg_ce`` and ``sine_ce`` were ANDed with ``~rst``, which the reset
  synchroniser asserts through its flop's asynchronous set, at any time in
  the cycle, while the gated clock keeps its pulse (its enable is
  ``cfg_ce | rst``) and the write enable, address and data stay steady. The
  term is dropped. Every request into the two memories comes from a flop that
  the first edge in reset clears, so a write presented at that edge completes
  whole.

Tests
-----

The bench cases were written from the interface's rules, not from the patch,
and run on patched copies of each release in the simulator of sign-off and in
four states. They sit at the end of the ``slots`` run (the hold) and of the
``backpressure`` run (the gaps), since sign-off takes at most 12 runs. Both
runs fail without ``0005`` and pass with it, in release 3.0's chain at 943
and 833 ps and in 2.2's at 943 ps, and the other ten runs pass either way.
The first form of the mend fails three of the hold's cases. The first lines
that fail without the mend::

  57888.884 ns ERROR pause: high half acknowledged at edge 59478, before beat 0 of (1, 7) at edge 61133
  74410.000 ns ERROR gaps: 3 flushes before the end of the workload symbol

and each case also on its own line, for example::

  pause: user 58 result 0010fff7019f073a, expected 0010fffd01a0073a as without the write
  busy wait: high half acknowledged 1574 cycles after the second group start, while it waited
  stopped input: high half acknowledged 1615 cycles after the last beat, inside the hold
  discard: high half acknowledged while the open group held its slot
  gaps: workload symbol with gaps took 36044 cycles, more than 35348
  gaps: group start of 12 words after a gap of 20 cycles: a flush, s_axis_tready low for 268 cycles

and on the first form of the mend::

  busy wait: high half acknowledged 8214 cycles into the second group start's wait
  resume: beat 0 1 after the crossing: acknowledged 19 cycles after beat 0, before (1, 7)
  new group: high half acknowledged 171 cycles after the group start, while it waited

The bench now asserts the front-end reset 1 ps after the core edge. With the
mend, ``regs +reg_ps=700`` at 833 ps failed (``reg_ack rose during front-end
reset``) because the longer CONFIG waits moved the reset onto the exact
instant of a ``clk_reg`` rising edge, where the simulator let the front end
sample it late (run fast-03). The checks that no RTL fails were each seen to
fail on a scratch copy of the bench with one limit changed.

==========================================================  ==================  ================
Figure                                                      Without the mend    With the mend
==========================================================  ==================  ================
Comb-4 workload, gaps of 20 and 31 cycles (limit 35,348)    36,044 cycles       35,291 cycles
Flushes inside that symbol                                  3                   0
Shortest gap that flushes before a group start, 12 words    20 cycles or less   32 cycles
Write during a 2,000-cycle pause inside a group             completes at once   waits for (1, 7)
Write after the input stops inside a group                  1,615 cycles        8,211 cycles
Bench time of the slots and backpressure runs               1.6 s, 0.6 s        5 to 7 s, 5 s
Longest group start stall, 1, 6 and 12 words                not measured        6, 11, 17 cycles
==========================================================  ==================  ================

The reset's paths into the memories are read by
``scripts/reset_memory_paths.tcl`` (``make reset-memory-fast``,
``reset-memory-six``), which traces every memory input other than a clock
back to the output of the core reset synchroniser's second flop. On release
2.1's final netlist, which carries the fault, it finds two::

  core reset: u_rst_core.stage2$_DFF_PN1_/QN, asserted by rst_core_n through the flop's set
  path to u_regs.u_cfg_ram.u_macro/ce_in
       1   56.43   56.43 ^ u_rst_core.stage2$_DFF_PN1_/QN (DFFASRHQNx1_ASAP7_75t_SL)
       ...
       2   53.98  257.35 ^ _53184_/Y (OA21x2_ASAP7_75t_R)
            0.00  257.35 ^ u_regs.u_cfg_ram.u_macro/ce_in (fakeram7_128x64)
  path to u_regs.u_sine_ram.u_macro/ce_in
       ...
       2   26.70  199.09 ^ _52593_/Y (OA21x2_ASAP7_75t_L)
       1   40.89  239.98 ^ rebuffer2531/Y (BUFx2_ASAP7_75t_R)
            0.00  239.98 ^ u_regs.u_sine_ram.u_macro/ce_in (fakeram7_256x32)
  memory inputs checked: 1318, reached from the core reset through logic: 2

and on the final netlists of 3.0 (fast-05) and of 2.2 with the mends (six-06)
none::

  memory inputs checked: 1318, reached from the core reset through logic: 0

The memories' clock pins still see the reset through each gate's
``enable | rst``, on purpose, so that flops behind the gates clear.

Review of the mend
------------------

The first form of the hold counted cycles without a take. A review of the
rules and the patch (design review, section Mends of the frozen RTL)
showed in simulation that this count stayed saturated after a stop, so the
next group start held nothing, and that a group start waiting more than 8,192
cycles for busy users lost its hold. The count now runs only while the input
buffer is empty (``dac240a``). The review also measured, under the same gap
definition as the 32-cycle rule, the shortest gaps that flush before a group
start on the unmended RTL: 26 cycles with one configuration word, 21 with six
and 15 with twelve, one more than the figures that the fault was first
reported with.

Not checked
-----------

The register access's 5 edges were measured by the review's own simulation at
942 and 832 ps, not by the project's bench. The write of a partly written word
under a reset at the edge cannot be shown in zero-delay simulation, so the
third mend rests on the path report alone. The limit of 8,192 cycles is below
the gaps that a full comb-2 symbol leaves at 833 ps (11,348 cycles) and that
a lighter symbol leaves, so a source that pauses that long inside a group
loses the hold (known weaknesses, section Release 3.0).

Of the bench's own cases, group starts of 1 and 6 words meet only gaps of 31
and 32 cycles, a group start after the limit that does not wait for busy
users is not run, and the workload with gaps leaves 57 cycles to the limit.
The cycle at which the hold returns after the limit cannot be seen at the
ports, so that case is checked against the group start's own outcome. With
the new cases sign-off notes the bench's runs at 44 to 51 s in all, over the
40 s past which its gate-level and mutant checks slow down.
