eco1-01: the reset of busy_set_u0 as an ECO on the routed 1.0 layout
=====================================================================

ECO 1 gives ``busy_set_u0`` in the input sequencer a synchronous reset to 0
(run fourstate-01 gives the cause). The RTL change is the patch in ``eco/``,
which make applies to a copy of the frozen RTL. The layout change is
``flow/eco1.tcl``, run by ``make eco-layout`` on a copy of the final 1.0
database as make rebuilds it, with the register list ``eco/reset_registers.txt``.
This record covers the first runs of that stage and of ECO 1's sign-off, on
the layout of clean-03 (commits ``2e15309`` to ``989c90f``).

The change
----------

In the netlist the register is six scan flops,
``u_input.busy_set_u0[0..5]$_DFFE_PP_``, whose D pins take the enable
multiplexer's output. The script finds them by name, finds the last stage of
the core reset synchroniser (``u_rst_core.stage2``) and follows its inverted
output through the buffers and inverters of the reset tree, sorting each net
by polarity. Each flop then gets an ``AND2x2_ASAP7_75t_R`` between its old D
net and its D pin, whose second input is the active-low reset net of the tree
with the nearest sink. The scan pins are not touched, so the chains stay as
they were. That is the logic the patched RTL synthesises to: the old next
state while out of reset, 0 in reset.

The first try stopped at once::

  Error: eco1.tcl, 232 ECO: no flop of u_input.busy_set_u0 in the layout

The database keeps a bus bit's brackets escaped (``busy_set_u0\[0\]``), and
the name match now allows for that. The second try ran through in under two
minutes on 8 threads, and reported::

  gate eco1_reset_u_input_busy_set_u0_0 AND2x2_ASAP7_75t_R D of u_input.busy_set_u0\[0\]$_DFFE_PP_: _055520_ and net3196 (low)
  ...
  placed eco1_reset_u_input_busy_set_u0_0 at 58.482 57.780
  ...
  no hold repair needed
  cells: 145915 before, 145930 after

Every start cell was locked while the detailed placer put the six gates into
the sites of 13 fillers taken out beside the flops, and 22 new fillers closed
the gaps left. The old D nets, the six new nets and the reset net ``net3196``
lost their wires and were routed again by the incremental global and
detailed routers, which moved two neighbouring nets as well (``_015821_``,
``_038374_``) and ended with no violation. On the layout tool's extraction the
new D paths had 201.6 ps of setup slack at SS and 56.1 ps of hold slack at FF
at worst, so the hold repair step of the script was not needed.

Sign-off of ECO 1
-----------------

``signoff/sandbank_srs_eco1.toml`` includes the block's locked limits through
``signoff/sandbank_srs_eco1.limits.toml``, takes the patched copy as its
design and the resynthesised patched RTL as ``files.synth``, and compares the
final layout with the 1.0 DEF in a ``[frozen]`` table that keeps ports, pins,
pin order, outline, placement and the clock tree. The netlist, its logic and
the base layers change by the gates, and are left out with that reason. The
targets of the change were written from its plan before the first sign-off
run: one gate a bit (at most 6 cells added), no hold buffer, no start cell
moved, resized or removed, and at most three nets a bit routed again (18).

The first whole run passed every check but ``record``, which had no row for
the new configuration. A second run with ``--record`` wrote them and gave::

  PASS  frozen       6 of 6 items passed, 120 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  slack        42 of 42 items passed, 178 s
  PASS  rtl          7 of 7 items passed, 693 s
  PASS  gatesim      24 of 24 items passed, 789 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS sandbank_srs_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals read 6 cells added (at most 6) and 15 nets routed again (at most
18), and cells removed, resized and moved were 0. Fillers, which the frozen check does
not count, are the only cells taken out.

The ECO's final netlist was also proved equal to the patched RTL by the
project's equivalence check (``make eco-equivalence``, scan held off, scan
outputs off both sides), which ended with exit status 0, the proof of
equality.

Its final netlist passed all twelve bench runs in four states with the kit's
cell models (``make fourstate-eco-final``), and the scan shift run of its
nine chains, the floorplan and Vt check and the clock insertion check passed
as for 1.0.

==================================  ================  ================
Figure                              clean-03 (1.0)    eco1-01 (1.1)
==================================  ================  ================
Setup slack, SS                     +40.1 ps          +40.1 ps
Hold slack, FF                      +5.8 ps           +5.8 ps
Clock insertion, SS / FF (largest)  248.7 / 148.3 ps  248.7 / 148.3 ps
Clock skew                          19.5 ps           19.5 ps
SLVT share                          8.1%              8.1%
IR drop, VDD / VSS                  2.16% / 2.05%     2.16% / 2.05%
Die                                 31,978 um2        31,978 um2
Placed cells                        58,740            58,746
Cell area                           9,264.86 um2      9,265.39 um2
Wire length                         340,977 um        340,993 um
Power (workload)                    78.89 mW          78.89 mW
Symbol cycles                       33,433            33,433
Read latency                        4                 4
==================================  ================  ================

The synthesized count that sign-off gives for ECO 1 (52,196 cells) is that of
the resynthesised patched RTL, which serves only as the reference of the
equivalence check. The layout is 1.0's netlist with six gates added.

Differences from 1.0
--------------------

==================================  =============================================
What                                Change
==================================  =============================================
Register whose reset changed        ``u_input.busy_set_u0`` (6 bits), reset to 0
                                    by the core reset
Cells added                         ``eco1_reset_u_input_busy_set_u0_0`` to ``_5``,
                                    ``AND2x2_ASAP7_75t_R``, one in front of each
                                    bit's D pin
Nets added                          ``eco1_reset_u_input_busy_set_u0_0_d`` to
                                    ``_5_d``
Nets routed again                   the six old D nets, the six new nets,
                                    ``net3196`` and two neighbours (15)
Fillers                             13 taken out, 22 added
==================================  =============================================

Not done: a zoomed picture of the changed area, and a four-state run of the
netlist with delays.

A later change of wording only: the equivalence check's result is given here in
the project's terms instead of the tool's own message. Nothing was run again for it.
