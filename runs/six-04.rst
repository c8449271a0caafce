six-04: scan hops ordered by the clock tree
===========================================

Run six-03 left release 2.2 at 1,363 hold cells against its bound of 1,330,
and 339 of them sat on scan paths, 53 more than in release 2.1. We looked at
each hop of six-03's chains on its final netlist (``scripts/scan_hop_levels.py``,
with the list that ``scripts/hold_cells.py --list`` writes) and grouped the
hops by how many tree levels up the launching and the capturing flop's clock
branches part. Hops inside one leaf took no hold cell at all. Hops between
leaves that part one to three levels up took 36 cells on 295 hops, and hops
that part four to six levels up took 283 cells on 366 hops. Such a hop sees
the 5% hold derates on two long unshared clock paths, about 13 ps at FF, and
that is more than a bare QN to SI hop has.

The chains are stitched again after the tree is built
(``flow/scan_restitch.tcl``). Each chain keeps its flops and takes them leaf by
leaf, and from 2.1 on the next leaf was the one with the nearest flop. With
``SCAN_RESTITCH_TREE``, which only ``flow/six.mk`` sets, the next leaf is the
one that parts from the chain's last leaf fewest tree levels up, and only among
those the nearest. The chains then walk the tree about as a depth-first search
does, and since the tree builder clusters its leaves by location, most hops
stay short. Releases 1.0 to 3.0 do not set the variable and keep their order.

A trial on six-03's placement gave this layout exactly (final DEF
``75b5d08a...``). Run six-04 is the flow variant ``six`` at commit ``ab925b5``
on 8 threads in the working build. Hops of release 2.2's chains, before and
after (six-03 rebuilt from its placement gave its own DEF, ``8c92e592...``):

================================  ===============  ===============
Levels up to the branch point     six-03           six-04
                                  hops / cells     hops / cells
================================  ===============  ===============
same leaf                         11,953 / 0       11,953 / 5
1                                 71 / 0           268 / 0
2                                 97 / 13          173 / 11
3                                 127 / 23         144 / 24
4                                 183 / 112        50 / 27
5                                 118 / 111        21 / 15
6                                 65 / 60          5 / 2
total                             12,614 / 319     12,614 / 84
================================  ===============  ===============

The other 20 and 15 hold cells of the scan class sit between the scan ports
and the chains' ends.

=====================  ====================  ====================  ==================
Figure                 six-03                six-04                Goal
=====================  ====================  ====================  ==================
hold cells             1,363                 1,168                 at most 1,330
scan hops              339                   99
flop data inputs       344                   350
memory inputs          511                   521                   at most 565
other                  169                   198
setup SS / hold FF     +32.2 / +6.6 ps       +29.9 / +4.3 ps       at least 0
power, workload        75.74 mW              75.68 mW              at most 76.5
wire                   329,972 um            331,444 um            at most 336,000
skew, spread of pins   33.4, 33.7 ps         34.0, 33.0 ps         at most 40
insertion at SS        271.8 ps              271.6 ps              at most 350
SLVT                   7.9%                  9.3%                  at most 28%
tap route              44.02 um              44.09 um              at most 63.78
spares, reach          637, 14.91 um         637, 14.91 um         565, 20 um
placed cells           61,055                60,599
=====================  ====================  ====================  ==================

The scan hops cost 1,472 um more wire. The worst hold path is now
``scan_in[8]`` into the register clock's chain at +4.3 ps at FF, against
its port budget, and the worst setup path runs inside the tap power. A whole
sign-off run of six-04 in the working build gave::

  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sandbank_srs_six: 30 passed; not applicable: antenna, rebuilt, levels, faults

and a second run with ``--record`` renewed 2.2's row of ``runs/signoff.csv``.
``make`` ran the project checks of 2.2 on this layout, and all passed: the
hold cells (1,168, 521 on memory inputs), insertion and skew, floorplan,
chains and Vt, six engines in the final netlist, the withdrawn memory, scan
shift of all nine chains, the four-state runs of the final netlist (12 of 12),
equivalence of the final netlist with the patched RTL, the supply points, the
spares, the tap route, the synthesis against 2.1's and the partner check. The
four-state runs of the patched RTL did not run here, since the RTL did not
change; the clean run after this one ran every part. The hold-cell bound left
``signoff/pending``, which is now empty.

The remaining hold cells are mostly on the IFFT memories' inputs and on the
data inputs of flops behind no clock gate, as in six-03. The same ordering
could serve the other releases' chains, but their layouts are signed off and
were left as they are.
