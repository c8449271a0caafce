compact-lp-01 and compact-lp-02: the first placements of release 2.1
====================================================================

The first placement of release 2.1 (flow variant ``compact_lp``, synthesis
with clock gates inferred from 4 bits on) held the back end's registers in
placement regions between the reorder pair and the writer, as 2.0's flat
netlist names only its registers by unit. Global placement treated each region
as a fence: it kept every other cell out and placed only the members inside,
so the regions stood half empty while the IFFT was pushed west and north. The
setup slack at placement fell from -7.3 ps (the same netlist without regions)
to -134.1 ps, on the reorder unit's bank select, whose fan-out now spread over
a 60 um region.

Run compact-lp-02 therefore built the reorder unit, the tap power, the
engines, the writer, the scheduler, the window fetch and the sender apart in
synthesis and wrote them flat under their names (51,341 cells against 50,219,
0.4% more area), set the reorder pair 34 um apart with the taps between them,
sized the regions to their members, and removed the regions after global
placement. It went on to the GDS without spares to see the hold cells and the
wires. The tap route fell to 53.2 um (2.0: 127.6 um).

=================================  ==============  ==============
Figure                             compact-lp-01   compact-lp-02
=================================  ==============  ==============
Setup at placement (flow, SS)      -134.1 ps       -117.6 ps
Tap route, placed                  not measured    52.8 um
Hold cells (``hold_cells.py``)     not routed      2,337
  scan hops, output ports          not routed      428, 311
  flop data inputs, memory inputs  not routed      769, 557
=================================  ==============  ==============

The hold cells came from two causes. Setup repair after the tree, run with
the HB delay cells already freed, sized the output port buffers down to HB1
cells (311). And 347 inferred gates of about 5 bits each made 347 new clock
leaves, and every gated register lost the multiplexer in front of its D, so a
copy from one register to another became a short path between two leaves
(769 cells on flop data inputs). The next run takes gates from 8 to 64 bits
(60 gates), repairs setup before the delay cells are freed, and adds the spare
cells. Neither run had a sign-off run.
