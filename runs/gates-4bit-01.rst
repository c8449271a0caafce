gates-4bit-01: clock gates from 4 bits on the current flow
==========================================================

Release 2.1 infers clock gates on banks of 8 bits and more. Runs compact-lp-06
and -07 took gates from 4 bits and failed the workload on the final netlist,
with the cause left open. This run built release 2.1 from a clean build folder
at ``af7968e`` with the gates from 4 bits (``make final-compact-lp CORES=4
LP_GATE_MIN_BITS=4``, about three minutes on 4 threads) and ran sign-off's
design and gate-level simulation checks on it. The Makefile keeps 8 bits.

Synthesis inferred 84 gates for 2,586 bits, against 70 gates for 2,519 bits at
8 bits. The 14 extra gates sit on banks of 4 to 7 bits: the channel store's
``head`` and ``tail`` pointers, the sender's ``send_user``, the writer's
``picked``, the register port's two ``inflight`` counters and eight counters
and flags of the input sequencer. Every run of the bench passed on the
synthesized and on the final netlist, and the equivalence checker proved the
final netlist equal to the patched RTL with scan held off::

  PASS  gatesim      24 of 24 items passed, 440 s
  final/test=workload: passes from seed1, seed2, seed3, ones

Cause of the earlier failures
-----------------------------

The same flow was then built at ``eb5b9ec``, the commit that compact-lp-06 and
-07 were made from, whose Makefile still took gates from 4 bits. It inferred
79 gates for 1,916 bits, as those runs did. Every one of the 12 bench runs
failed on the final netlist from every start, the workload with the first
line that compact-lp-06 recorded::

  fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL entry 3 read
  0000ffedffeeffff..., expected fff6000d0011fffd... (91 errors), after: 46844.940 ns

The synthesized netlist passed every run, and the equivalence checker found
the final one different at the channel store's address, first at
``u_back.u_chan.g_memory[0].u_ram.u_macro.addr_in[3]`` (exit 1).

At placement, chain 7 ended on ``u_back.u_chan.read_addr1[3]``, and repair had
put the buffer ``load_slew5027`` on its QN. That buffer drove both the
scan-out buffer and ``_44099_``, the inverter that leads to ``addr_in[3]`` of
all eight channel store memories. The re-stitch of that commit moved the
buffer's input to the chain's new last flop, ``chan_rsp_data[14]``, so bit 3
of every channel store read address followed a bit of the previous response.
This is the fault that compact-lp-12 found on chain 7 at ``read_addr1[4]``. The
bench shows it as pairs of entries 8 apart that swap words, for example::

  46860.028 ns ERROR entry 35 read ffe800010000000e..., expected fff00000ffe8fffe...
  46863.800 ns ERROR entry 43 read fff00000ffe8fffe..., expected ffe800010000000e...

With only ``flow/scan_restitch.tcl`` of ``25aa12f`` applied on ``eb5b9ec`` and
the layout rebuilt from the clock tree on the same placement, the buffer stays
on ``read_addr1[3]``, the equivalence checker proves the netlist equal and gatesim
passes 24 of 24. The gates from 4 bits are therefore not the cause. They only
changed the placement and its repair so that a buffer was shared at a chain's
end. In this run's placement, every chain's last flop drives its scan-out
buffer directly, so the fixed branch of the re-stitch was not exercised here.

No race between a gated leaf and the flops it feeds, and no wrongly latched
enable, showed in the simulation without cell delays. The channel store's
``tail`` is gated in both netlists and sets the enables of the twelve entry
gates, and every run passed once the address was right.

=================================  ============  ======================  =======================
Figure                             ``eb5b9ec``   ``eb5b9ec``,            ``af7968e``
                                                 re-stitch fixed         (this run)
=================================  ============  ======================  =======================
Inferred gates, gated bits         79, 1,916     79, 1,916               84, 2,586
Cells synthesized                  51,223        51,223                  51,613
Cells placed                       not counted   57,383                  56,788
Setup, hold (flow, ps)             +21.6, +8.4   +53.5, +4.4             +9.8, +6.0
Hold cells [#h]_                   not counted   1,575 (238/792/446/99)  1,174 (283/325/417/149)
Equivalence of the final netlist   not equal     equal                   equal
Gatesim                            12 of 24      24 of 24                24 of 24
=================================  ============  ======================  =======================

.. [#h] By ``scripts/hold_cells.py``, with scan hops, flop data inputs, memory inputs
   and other in brackets.

Cells are counted by ``scripts/cell_count.py`` (memories included) and from
the flow's final report (without fill, taps and memories). Release 2.1 at 8
bits places 56,939 cells with 1,255 hold cells and a flow setup of +26.6 ps
(compact-lp-14).

Not run
-------

Only sign-off's design and gatesim checks ran, so timing, power, routing and
scan shift of the 4-bit layout are unchecked, and the flow's setup of +9.8 ps
is not sign-off's. What the 14 extra gates save was not measured.
compact-lp-06 and -07 were made with working-build settings that were never
committed (BUFx6f at the leaves, and in 06 a memory gate hung on a shared
buffer), so the rebuild at ``eb5b9ec`` has their synthesis and, most likely,
their placement, but not their clock tree. That it gives compact-lp-06's first
failing line word for word supports the same cause, but does not prove it. The
failing ``eb5b9ec`` layout was replaced by the fixed one, so its cells and hold
cells were not counted.
