compact-lp-12: the wire of release 2.1 at its cause, and a fault of the scan re-stitch
======================================================================================

Run compact-lp-11 routed 402,447 um of wire against 2.0's 327,874 um. This run
found where the extra wire comes from and laid out 2.1's netlist of
compact-lp-11 (synthesis with inferred clock gates, no RTL change beyond ECO
1) again with the placement changed at that cause. All layouts here went
from the floorplan of compact-lp-11 through placement, or on to the GDS, in
the working build on 4 threads each (commit ``9888fef`` with the settings
named in each row). Wire is the sum of the routed wire of every net in the
layout tool's final database; on compact-lp-11 that sum read 403,036 um where
sign-off reads 402,447, and on 2.0's layout 328,394 where sign-off reads
327,874.

Where the wire went
-------------------

A net-by-net comparison of the two final layouts put most of the extra wire
on M5 to M7 and in nets of 30 to 100 um (182,103 um against 111,913), the
nets between units. The placer's own figure after detailed placement says
the same before any repair: 284,425 um for 2.0, 358,886 um for compact-lp-11,
and 289,684 um for the same netlist placed without the placement regions,
whose tap route then reads 153.4 um against the bound of 63.78 um. The
regions cost the wire: global placement keeps their members inside and every
other cell outside, so each unit that talks across a region edge stretches
its nets to it, and the control region (writer, scheduler, window fetch and
sender, west of the channel store) pulled the writer away from the engines
and from the results memory.

Trials
------

Placement alone ("placed" is the placer's wire after detailed placement; tap
route by ``scripts/tap_route.py``; setup is the placement estimate with ideal
clocks):

=========================================  ========  =========  ============
Placement                                  Placed    Tap route  Setup (ps)
=========================================  ========  =========  ============
both regions (compact-lp-11)               358,886   54.10      -22.3
no region                                  289,684   153.39     +10.0
taps region only                           314,645   58.25      -38.9
taps region only, density 0.68             308,238   58.72      +13.9
taps region on registers only              376,071   61.45      +2.6
=========================================  ========  =========  ============

A region holds its members where the plan puts them, but the cost is in the
edges it draws, not in the order. So the order was taken from the regions and
the edges dropped: after the first global placement the regions are removed
and a second, incremental global placement starts from that placement without
them. The units stay on their side of the die, since the incremental run moves
cells only as far as their nets pull them, and the nets across the old edges
shorten. Through the GDS (setup and hold from the flow's final report):

=========================================  ========  =======  =========  ==============
Relaxation                                 Placed    Routed   Tap route  Setup / hold
=========================================  ========  =======  =========  ==============
none (compact-lp-11's flow)                358,886   403,036  54.10      +26.0 / +6.9
at the placer's density, 0.62              289,812   337,938  55.13      +30.3 / +5.0
both placements at 0.66                    288,368   339,186  54.35      +22.7 / +7.0
both placements at 0.70                    284,106   332,642  53.34      +17.6 / +5.9
relaxation at 0.70                         283,908   331,707  52.01      +30.5 / +5.9
relaxation at 0.75                         280,997   328,341  51.68      +32.3 / +5.6
relaxation at 0.80                         278,864   324,345  50.60      +38.8 / +3.5
relaxation at 0.80, re-stitch fixed        278,864   323,416  50.74      +29.2 / +6.3
relaxation at 0.85                         276,551   325,062  50.39      +22.5 / +2.8
=========================================  ========  =======  =========  ==============

A timing-driven relaxation placed 303,971 um with a placement setup estimate
of -157.7 ps and was not taken further. The routing of every layout in the
table ended with no violation.

A fault of the scan re-stitch
-----------------------------

Sign-off's power run on the first layout relaxed at 0.80 stopped on the
workload, which failed in the netlist simulation on 96 words of the channel
store (``BENCH FAIL entry 16 read ...``). Sign-off's equivalence then failed
too::

  fail macros: 8 of 1337 macro inputs differ from the synthesised netlist:
  u_back.u_chan.g_memory[7].u_ram.u_macro/addr_in[4], ...

The address gate of the channel store (``_43076_``) read
``u_back.u_chan.waited[1]`` in place of ``read_addr1[4]``. Its input was
right after placement repair, where a ``load_slew`` buffer was put on the QN
of ``read_addr1[4]``, the last flop of chain 7, to drive both the gate and
the scan-out buffer. After the tree, ``flow/scan_restitch.tcl`` traced the
chain's end back from ``scan_out[7]`` through buffers to the first whose
input is the old last QN, which was that shared buffer, and moved its input
to the new last flop, taking the address gate with it. Only a layout where
repair shares a buffer between the scan-out path and logic shows it; 1.0,
1.1, 2.0 and compact-lp-11 have none, and their equivalence proofs passed.
The re-stitch now joins the new end at the highest buffer whose output serves
the scan-out path alone, and changes nothing where a chain keeps its last
flop. With that, 2.0's layout rebuilt to the same DEF (SHA-256 5bebb4db...),
and the relaxed layout passed sign-off's equivalence, gate-level simulation,
slack and power groups::

  PASS  equiv        6 of 6 items passed, 48 s
  PASS  slack        42 of 42 items passed, 180 s
  PASS  gatesim      24 of 24 items passed, 263 s
  PASS  power        4 of 4 items passed, 380 s
  figures: power_mw=76.91 period_ns=0.943 setup_slack_ns=0.040332 hold_slack_ns=0.006231

Power
-----

That layout met the wire goal but drew 76.91 mW, more than compact-lp-11's
76.563. By ``scripts/power_breakdown.py`` the registers' clock pins drew 0.21
mW more, the tree 0.14 mW and logic 0.18 mW, and hold cells 0.08 mW less: in
the denser placement the leaves serve more registers each and the tree and
the repairs differ. The register power that is left is the writer's, which
run compact-lp-13 takes up.

Hold cells in that layout: 1,378 in all (616 on memory inputs, 421 on flop
data inputs, 222 on scan hops), against 1,611 (555) in compact-lp-11. The
chain of the channel store's write data now stands closer to the memories'
pins, and more of their inputs fall short of the 50 ps hold.
