place-01: first placement of the full design
============================================

The full RTL at ``fc5c2df`` was synthesized, floorplanned, placed with scan
stitched, and proved equal to the RTL, from a clean build folder in 75 s on 8
cores. This is the first run of the complete design through global and detailed
placement.

.. image:: place-01.png
   :width: 600

Floorplan
---------

The core is sized by the flow from the synthesized area at 53%: 16,512 um2 of
cells and memories on a core of 208.8 x 149.0 um (31,122 um2), die 211.0 x
151.3 um (1.394:1). The memories sit as planned: channel store in the
north-east corner as four columns of two (MY, R0, MY, R0), reorder pair
mirrored on the north edge, results memory beside it, sine table in the
north-west corner, configuration memory in the south-west corner and the three
feedback memories along the south edge in stage order. After placement the
utilization is 57.0% (cells, taps and memories over the core).

Scan
----

11,883 of 11,887 flops became SDFH scan flops and were stitched into eight
chains of 1,474 or 1,475 flops in clk_core and one of 86 in clk_reg. The four
flops of the two reset synchronisers (``srs_reset_sync``) are DFFASRHQN with an
asynchronous set, for which the kit has no scan twin: they stay out of the
chains, so "every flop is a scan flop" is not met for these four here (place-03
puts them in the chains).

Timing
------

Worst setup slack is -10.9 ps and TNS -19.1 ps, both in clk_core at the slow
corner, on two endpoints in the second twiddle multiplier::

   u_ifft.u_twiddle_2.ir_low[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   ... FAx1 carry chain ...
   u_ifft.u_twiddle_2.out_im[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   881.7   data arrival time
   870.8   data required time (943 - 30 uncertainty - 42.2 setup)
   -10.9   slack (VIOLATED)

That is within the target of 5% of the period (-47 ps). clk_reg has 2,520 ps
of slack, and the asynchronous reset paths 809 ps against their 943 ps bound.

Checks
------

=======================================  =============================================
Check                                    Result
=======================================  =============================================
Constraint check (flow hook)             every query matches, no unconstrained endpoint
Supply and memory checks (flow hooks)    pass at floorplan and after placement
Equivalence, synthesized netlist         proved equal
Equivalence, placed netlist (scan_en 0)  proved equal
Floorplan and scan target check          pass (outline, utilization, macros, pins,
                                         chains, layers)
Withdrawn memory check                   no fakeram7_256x256 in netlist or DEF
=======================================  =============================================

What failed on the way
----------------------

The first floorplan of the full design stopped in the memory check: place_macro
puts a memory's pins on tracks, which left the eight memories flush with the
north edge 6 nm above the core. The placement script now steps such a memory
back inside by the overshoot and one more track.

The first equivalence run of the placed netlist found the two designs different
at chan_rsp_data[0]. The RTL had been edited between synthesis and the writing of
the reference. Synthesis now works on a snapshot of the sources, from which the
reference is written too; the same netlist then proved equivalent.

A run of the flow with a constraint file that names a port wrongly
(``res_readyy``) and lacks the results' output delays stopped in the
constraint check::

   Constraint check: matches nothing: get_ports res_readyy
   Warning: There are 65 unconstrained endpoints.
   [ERROR FLW-0930] constraint check failed

Not run or not met
------------------

Sign-off's early check on the placed DEF passed lock, placement (taps),
constrained, exceptions and sdc only with port entries that the sign-off
configuration must still carry: the scan ports in functional mode, the clock
and reset ports, and the interface ports in shift mode, each with the
constraints' delays, BUFx2 driver and 5 fF load. Without them the sdc check
fails on every port that no limit names in that mode. The clock tree, routing,
hold repair, overflow and DRC are not reached in this run.

A later change of wording only: the equivalence check's result is given here in
the project's terms instead of the tool's own message. Nothing was run again for it.
