hold-01: why release 1.1's scan hops needed hold cells
======================================================

An analysis of release 1.1's final layout (run clean-05, commit ``4dc096f``),
made before the derivative's layout runs. ``scripts/scan_hop_report.tcl``
times every QN to SI hop of the routed layout in OpenROAD (final DEF and
SPEF, functional constraints with the scan enable free as in the layout flow,
5% derates kept) at FF and at SS, and writes for each hop the launch and
capture clock pins, their leaf drivers, the branch point of the two clock
paths, the unshared clock delay on each side, the hop length, the hold cells
on it with their delay, and the hold slack. ``scripts/scan_hop_summary.py``
reduces the tables.

Counted by ``scripts/hold_cells.py``, the 1.1 netlist has 3,740 hold cells:
2,391 on scan hops, 158 before output ports, 361 on flop data inputs, 447 on
memory inputs and 383 elsewhere. The route-05 record's 3,291 counts only the
cells that hold repair named as its own. The script also counts delay cells
that other steps added or resized, and any buffer in series with one.

What the paths show
-------------------

Of 11,874 hops, 1,879 carry hold cells (2,428 cells), and 1,861 of those join
flops on two different leaves of the clock tree. Only 18 of the 5,528 hops
within one leaf got a cell (0.3%), against 29.3% of the 6,346 hops between
leaves. 946 of the hops with cells branch one level below the root
(``clkbuf_1_0__f_clk_core``). The hops with cells are short (median 2.8 um,
2.1 um for those without), and the share with cells grows little with length.

At FF the hops with cells have a median unshared clock path of 82.7 ps on the
launch side and 99.8 ps on the capture side. On that path the 5% derate costs a
median 9.2 ps (at most 10.1 ps), and the nominal skew between the two leaves
adds a median 8.4 ps. Hops within one leaf have 2 to 3 ps of unshared path.
Without their cells, 747 hops would miss the flow's hold margin of 5 ps, 144 of
them would miss 0, and every one of them misses at FF:

================  ===========  =====================  ========================
Limit             Hops short   Derate alone covers    Nominal skew alone covers
================  ===========  =====================  ========================
FF, 0 ps          144          142                    140
FF, 5 ps margin   747          723                    714
SS, 0 ps          20           19                     20
SS, 5 ps margin   35           32                     35
================  ===========  =====================  ========================

Without the derate 24 hops would still be short, without the skew 33, and
without both none. The cause is therefore the hops between leaves, which the
chains got because they were stitched by location at placement, before the
tree had leaves. The derate on the unshared path is half of it and the skew
between leaves the other half, so the record's first guess, the derate alone,
holds only in part. On the 5,283 hops that the shift constraints time in
OpenROAD, the hold slack equals the functional one within 0.27 ps at FF, so
the mode does not matter. The other hops lose their clock in OpenROAD under
the shift constraints, because the kit's clock gate passes no edge with its
test enable held at 1 (a weakness listed in the README).

Also seen: 60% of the hops with cells would meet 5 ps on the routed layout
without them. The repair after the tree saw more skew between leaves on
estimated wires (median 13.9 ps) than the routed tree has (8.4 ps), and the
second round at global route, which added most of the cells, worked to the
5 ps margin.

Fix
---

Grouping each chain's flops by leaf would cut the leaf changes from 6,348 to
about 486, and at 1.1's rates per hop about 222 cells would be left on scan
hops. The derivative stitches its chains again by leaf once the tree is built
and before hold repair (``flow/scan_restitch.tcl``), with no change of margin,
uncertainty or derate. Runs compact-01 and compact-02 show the result: 198
and 183 hold cells on scan hops.

Not checked: the slack without hold cells subtracts only the cells' own
delays, the derate's share is worked out from the derated arrivals, and 18
scan-hop cells of the class list lie on none of the tabled hops (likely the
four hops into scan multiplexers).
