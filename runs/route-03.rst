route-03: grid through M7, bump feed, fresh port budgets and the timing ECO
===========================================================================

This run answers route-02's sign-off at RTL ``1bcdd76``.

Grid
----

The M6 to M9 via stacks are gone. The mesh now comes down through M7 straps of
0.544 um every 5.4 um, which the deck allows, with M6 to M7 cuts at 0.078 um
and M8 to M9 cuts at 0.114 um. M8 and M9 are 1.8 um straps every 10.8 um
instead of 1.6 um every 21.6 um. The feedback and reorder memories get M5
straps every 1.35 um and M6 and M7 straps of their own every 2.7 um, which take
their clock power straight up to M8. The plan kept M7 for signals alone; the
straps take about 20% of its tracks, and M7 still carries 11% of the signal
demand at global route.

Sign-off's drop analysis is now fed where the SoC's bumps land, a 16 um pad
every 50 um for each rail, VSS half a pitch off VDD (``scripts/bump_sources.py``
writes the points). Fed over every M9 strap, the default, the drop reads lower,
so the bumps are the figure that counts.

=========================================  ============  ===========  ============
Static drop (VDD, typical corner)          route-02      first grid   route-03
=========================================  ============  ===========  ============
Feed                                       all M9        bumps        bumps
Worst drop                                 5.29%         2.96%        2.16%
Where                                      stage 3       stage 3      stage 3
=========================================  ============  ===========  ============

In all three the worst drop sits at the stage 3 feedback memory on the south
edge.

The middle column had the M7 straps every 10.8 um, 1.6 um M8 and M9 straps and
M7 straps every 5.4 um over the busy memories. Halving the M7 pitch and
widening M8 and M9 took the last 0.8 points.

Port budgets after routing
--------------------------

The constraints that the flow writes after the clock tree give each port delay
a ``-reference_pin`` chosen then (``u_back.u_writer.lostf7``). Sign-off reads
the constraints afresh on the routed layout and picks its own, and the two read
11 ps apart at the fast corner, where the flow's +7.9 ps was sign-off's::

  fail hold/func/FF: -0.003546 ns (at least 0), s_axis_tdata[21] to u_input.entry0[21]$_DFFE_PP_/D;
       30 of 24904 endpoints miss

The ECO and the final report now read the constraints again on the extracted
wires. The ECO then saw -2.8 ps at the fast corner and mended it with 247 delay
cells, 481 nets routed again and no router fault::

  ECO: extracted worst slack, setup 28.6 / 239.3 ps, hold 7.8 / -2.8 ps (slow / fast)
  ECO: 247 new cells, 481 nets routed again
  ECO: after repair, setup 28.6 / 239.3 ps, hold 21.3 / 7.9 ps (slow / fast)

Figures
-------

Global routing left no overflow after its extra iterations (6,221 tracks over
on the first routes); the tightest spot, 89%, is at the stage 3 memory's pins.
Detailed routing ended with no fault, before and after the ECO. The final
netlist has 58,501 cells against 51,985 synthesized, of which 3,345 are hold
cells (1,222 after the tree, 1,876 at global route, 247 in the ECO). Of these,
2,534 lie on the scan chains' short QN to SI hops, 443 before output ports, 273
on flop data inputs and 11 on memory inputs.
The memory clocks hang on the register tree, so the 5,700 hold buffers that
the plan set aside for the memory inputs were not needed. The Vt mix is 18.0%
LVT, 73.5% RVT and 8.5% SLVT.

Sign-off
--------

The whole sign-off run on this layout (both modes, all corners, ``--record``,
22 minutes) passed::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed    (VDD at the 60 points of power.sources)
  PASS  drc          3 of 3 items passed    (71 of the die's 352 windows)
  SIGNOFF PASS sandbank_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ==========  ==========
Figure (sign-off)                        route-02    route-03
=======================================  ==========  ==========
Setup slack, func, SS (ps)               +31.6       +38.8
Hold slack, func and shift, FF (ps)      +5.9        +7.6
Mean clock latency (ps)                  233.8       221.3
Clock skew (ps)                          24.9        53.6
Port register skew (ps)                  15.4        40.2
Largest clock pin slew (ps)              35.5        36.7
Power, workload (mW)                     78.2        78.6
Static drop, VDD (%)                     5.29 [#]_   2.16
DRC rules failed                         2           0
=======================================  ==========  ==========

.. [#] Fed over every M9 strap; route-03's figure is fed at the bumps.

``make insertion`` on the same layout reads the core clock's insertion delay
at 274.8 ps at SS (mean 230.0) and 169.0 ps at FF, under the 350 ps limit, and
the memories between 220.5 and 261.9 ps at SS. The floorplan, Vt and chain
checks pass on the final DEF, the scan shift run passes all nine chains of the
final netlist, and the four-state run passes.

The clock skew doubled from route-02, and it is the one figure that misses
the plan (40 ps). Eight memory clock gates climbed onto one upper net of the
register tree (``clknet_leaf_2_clk_core``, which also feeds 16 register clock
gates), whose wire grew to 343 um, and the registers below it
(``u_back.u_writer``) arrive 30 to 45 ps after the mean. route-04 and
route-05 tried other hookups.
