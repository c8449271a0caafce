hold-02: why release 2.0 has more hold cells on memory inputs
==============================================================

An analysis of the final layouts of release 2.0 and release 1.1 from run
clean-06 (commit ``747ee96``), with a trial of a fix on a copy of 2.0's placed
database. ``scripts/memory_hold_report.tcl`` times every memory input of a
routed layout in OpenROAD the way sign-off does (the corner's libraries,
sign-off's extracted SPEF, the functional constraints with ``scan_en`` at 0,
propagated clocks and on-chip variation). For each input it writes the
launching flop, the clock arrival at that flop and at the memory clock pin,
the tree level where the two clock paths part, the unshared clock delay on
each side, the reconvergence credit, the library hold time, the uncertainty,
the data path delay, the hold cells on the timed path and those in the buffer
chain ahead of the pin, and the slack. ``scripts/memory_hold_summary.py``
reduces the tables by memory, pin group and cause. On both layouts the
script's worst hold slack equals sign-off's (5.97 ps on 2.0, 5.77 ps on 1.1),
and so does the tightest memory input (``wd_in[13]`` of channel memory 3,
15.68 ps on 2.0).

Of the 1,318 memory inputs, 224 are tied (the register files' write masks,
two write data bits of the stage 1 line and 24 write data bits of each reorder
bank) and have no hold path. The other 1,094 are grouped by pin: address
(``addr_in``, ``raddr_in``, ``waddr_in``), write enable (``we_in``,
``wen_in``), data (``wd_in``, ``wdata_in``) and chip enable (``ce_in``, and
the register files' ``ren_in``).

How the cells are counted
-------------------------

``scripts/hold_cells.py`` classes a hold chain by the loads at its end and
passes only buffers on the way, so a chain that ends at an inverter in front
of the memories counts as "other". Traced back from the pins, 2.0 has 700
hold cells ahead of memory inputs (566 in the class, 134 classed other) and
1.1 has 547 (447 and 100). In 1.1, 89 of the reorder pair's cells stand
before inverters that feed both banks, while in 2.0 every one of its chains
ends at the memory pins, so the class count of the reorder pair rose by 74
while its cells fell by 15. The true growth is therefore 153 cells, not 119,
and it lies mostly in the channel store.

============================  ===============  ===============  ===============
Unit (cells: class / all)     1.1              2.0              2.0 with the fix
============================  ===============  ===============  ===============
Channel store (8 memories)    40 / 50          62 / 196         54 / 127
Results memory                72 / 72          108 / 108        59 / 59
Configuration memory          62 / 62          72 / 72          63 / 63
Reorder pair                  23 / 112         97 / 97          122 / 124
Stage 1, 2, 3 lines           76, 78, 93       82, 81, 59       81, 85, 59
Sine table                    3 / 3            5 / 5            1 / 1
Total                         447 / 547        566 / 700        524 / 599
============================  ===============  ===============  ===============

What the paths show
-------------------

Every memory input needs 50 ps of hold at every corner, and the layout flow's
repair adds the 8 ps uncertainty and its 5 ps margin, so a data path must be
63 ps long before any clock difference counts. That binds at FF alone: without
their cells 732 inputs of 2.0 (440 of 1.1) miss the margin at FF and none at
SS. Each input's shortfall is split against the margin into three nominal
parts: (a) the requirement less the data path (the data path's own derate
included), (b) the skew, the memory clock's arrival after the launching
flop's on the unshared part of the tree, and (c) the derate on that unshared
part. Each hold cell goes to the input that needs it most and is shared out
over the positive parts of that input's shortfall:

====================================  ===========  ===========  ================
Cause (cells: class, all ahead)       1.1          2.0          2.0 with the fix
====================================  ===========  ===========  ================
Short path against requirement (a)    150, 151     224, 225     268, 270
Memory clock after the flop's (b)     95, 124      141, 212     18, 30
Derate on the unshared clock (c)      177, 228     188, 246     198, 242
Not short as routed                   25, 44       13, 17       41, 57
====================================  ===========  ===========  ================

From 1.1 to 2.0 the requirement part grew by 74 cells and the skew part by 88
(46 in the class), while the derate part grew by 18. The medians over the
inputs that miss the margin show where (nominal data path, skew and derate in
ps at FF, launching flop to pin in um):

====================  ==========================  ==========================
Unit                  1.1                         2.0
====================  ==========================  ==========================
Channel store         72.8, 0.5, 9.7, 44 um       77.3, 11.6, 7.0, 50 um
Results memory        62.6, 4.5, 4.8, 27 um       54.7, 7.3, 4.7, 15 um
Configuration memory  59.1, 4.0, 5.1, 10 um       59.1, 5.8, 4.4, 9 um
Reorder pair          72.0, 5.7, 9.8, 62 um       58.1, 7.6, 7.3, 29 um
Stage 3 line          59.3, 8.9, 7.6, 13 um       55.0, 0.2, 6.8, 13 um
====================  ==========================  ==========================

In the channel store, 1.1's write data ran about 80 um to the memories through
two buffers that repair had added, 147 ps in all, and needed no hold cell.
In 2.0 the memories stand closer to the write pipeline, an INVx8 drives
each bit to all eight, and the path without its cells is 91 ps. The memory
clock also moved from before the launching flop to after it. The same input,
``wd_in[0]`` of channel memory 0, at FF::

  1.1  launch clock 127.3 ps, memory clock 146.6 ps, reconvergence 5.4 ps, data 146.8 ps, no hold cell
  2.0  launch clock 122.5 ps, memory clock 151.1 ps, reconvergence 9.9 ps, data 140.0 ps with 3 cells of 49.3 ps

Taken nominal, with the derates off (the insertion lists of clean-06), the
eight memories arrived 1.4 to 9.3 ps before their launching flops in 1.1 and
arrive 0.3 to 7.4 ps after them in 2.0. The results memory lost 8 ps of data
path (its writer flops sit 15 um from the pins against 27 um) and gained 2.8
ps of skew. The stage 3 line went the other way, from 8.9 ps of skew to 0.2
ps, and saved 34 cells. A typical short input in 2.0::

  u_back.u_writer.u_results.u_macro/wd_in[5] at FF
   122.9   u_back.u_writer.result8[5]$_DFF_P_/CLK (clkbuf_leaf_95, level 6)
    43.5   QN, then 8.4 through OAI21x1, then 22.1 and 29.0 through hold6186 and hold7156
   148.9   memory clk (clkbuf_leaf_24, then the ICGx5, then clkbuf_0__012864_, level 7)
    50.0   library hold time, with 8.0 uncertainty and -13.5 reconvergence
    32.9   slack, -17.7 without the two hold cells

How the memory clocks hang on the tree
--------------------------------------

``flow/cts_pre.tcl`` puts each memory's ICGx5 at its clock pin and leaves the
pins on the clock net, so the tree builder balances the memories with the
registers. In 2.0 each RAM's path runs from the root through four or five
tree buffers, then a buffer that drives nothing but the memory's gate, the
gate, and a BUFx12f that the builder put between the gate and the pin (level
7 or 8). The three register files hang their gate on a shared buffer and have
one BUFx12f behind it for each of their two clock pins (level 6). The
launching flops sit at level 6 or 7, the channel store's behind its own clock
gate ``u_issue_gate``. No memory shares a leaf with any of its launching flops
in either release, and the two clock paths part at level 2 to 4 in 1.1 and 2
to 5 in 2.0. The builder brings each memory near the registers' mean, while
the launching flops are among the earlier registers (the channel store's at
136.8 ps nominal at FF against 137.1 to 144.2 ps for its memories). Bank 1
of the reorder pair hangs deepest, at level 8 on a branch of its own that
parts from its address and enable flops at level 2, which costs 14.4 ps of
skew and 10.3 ps of derate on those pins.

The 2.0 floorplan thus changed the hold cells in two ways. Memories closer
together and to their pipelines shortened the data paths (the requirement
part), and the tree the builder made for the new placement clocks several
memories later than their launching flops (the skew part). The launching flops
did not move to other leaves in a way that matters: the derate part changed
little.

Fix
---

Memory inputs have over 200 ps of setup slack at SS in 2.0 (210 ps at the
results memory, the least), and a memory's read access of 218 ps keeps the
paths behind it clear of hold, so a memory can be clocked earlier than the
registers at no cost in timing. ``flow/memory_clock_lead.tcl`` does that after the tree
is built and before hold repair. For each memory it takes out the buffer with
no other load above its clock gate, one at a time, and then the buffers behind
the gate, so that the ICGx5 drives its pins as planned. Each step is timed on
the placement estimate and kept only if the memory comes out earlier than
before and no earlier than 35 ps before the latest register at SS, which keeps
5 ps of the plan's 40 ps skew in reserve for routing. Margin, uncertainty and
derate are unchanged. It is to be sourced from ``flow/compact_cts_post.tcl``
between ``scan_restitch.tcl`` and ``cts_post.tcl``, and listed in the
Makefile's ``COMPACT_CTS_FILES``. Neither change is made yet.

The trial ran the compact flow from 2.0's ``3_place.odb`` (clean-06) in a
scratch build folder on 4 cores, with the script in the clock tree hook, and
then ``make do-gds``. The same folder without the script gave 2.0's final DEF
byte for byte. Each of the 13 RAMs lost its tap buffer, and four of them the
buffer behind the gate as well, which clocks them 8 to 14 ps earlier at FF
(nominal). The register files kept their clocks, since their gate shares its
tap. A first trial, which took out the buffers behind every gate without
checking that the memory came out earlier, clocked the register files 18 ps
later and left 544 cells on memory inputs, so the script now keeps a step
only where the memory comes out earlier. ``signoff run --only timing`` on the
trial passed all eight groups that it ran.

====================================  ===================  ==================
Figure                                2.0 (clean-06)       2.0 with the fix
====================================  ===================  ==================
Hold cells (``hold_cells.py``)        1,278                1,120
Memory inputs, scan hops              566, 183             524, 187
Flop data inputs, other               280, 249             248, 161
All hold cells ahead of memory pins   700                  599
Inputs short of the margin, no cells  732                  498
Setup at SS, hold at FF (sign-off)    +37.2 ps, +6.0 ps    +53.6 ps, +5.5 ps
Clock skew, port skew (sign-off)      21.6 ps, 7.0 ps      20.6 ps, 6.0 ps
Memory clocks at SS, at FF (nominal)  224.6 to 243.8 ps,   214.0 to 226.9 ps,
                                      132.8 to 145.3 ps    125.3 to 135.7 ps
Insertion and skew of all sinks, SS   248.4 ps, 24.8 ps    249.0 ps, 35.0 ps
====================================  ===================  ==================

The fix saves 158 hold cells in all, 101 of them ahead of memory inputs and
42 in the class. The skew part falls from 212 cells to 30. The results memory
drops from 108 to 59 cells and the channel store from 196 to 127, while the
reorder pair rises from 97 to 124. The repair after global routing added 34
of its cells on bank 0's data, so that 25 of those inputs carry two cells
where the routed layout needs one. That repair first sizes every cell for
setup, and its estimate puts the memory clocks 5 to 11 ps later than routed,
in 2.0 as in the trial. At the clock shifts the trial reached, a simple model
(one delay cell for each 30 ps of shortfall at FF) expected 222 fewer cells
ahead of memory inputs, so the repair on estimated wires takes back more than
half of the gain.

What is left is mostly the requirement against short paths (270 cells) and
the derate on unshared clock paths (242). The line memories are already the
earliest sinks (224.6 ps at SS, against 248.4 ps for the latest register), so
the skew target leaves them under 15 ps of lead. The model gives about 137 of
554 cells for a lead of 20 ps at FF on every memory, about 35 ps at SS, which
would break the 40 ps target. Hanging the gates on the leaf of their
launching flops would put the gate and its buffer below that leaf and, by this record's
estimate, clock the memory 15 to 30 ps after them, and placing the launching
flops at the pins would shorten paths that are already 9 to 15 um long, so
neither helps.
A tree of the memories' own left up to 54 ps of skew (runs route-01 to
route-04).

Not checked: the trial layout had no full sign-off run, no equivalence proof
(the script only moves clock gate inputs up their own clock net and removes
clock buffers), and no power, wire length or DRC beyond the router's. The
slack without hold cells subtracts only the cells' own delays, the nominal
parts are worked out from the derated arrivals with the 5% derates, and the
reorder pair's increase under the fix was not traced beyond the repair's log.

Commands, from the project root with ``B`` the clean-06 build folder::

  python3 scripts/hold_cells.py $B/flow/results/asap7/sandbank_srs/eco1/6_final.v \
    --synth $B/synth/sandbank_srs.v --platform $B/platform/asap7 --list eco1_hold_cells.txt
  PLATFORM_DIR=$B/platform/asap7 MACRO_NAMES="fakeram_256x64 fakeram7_128x64 fakeram7_256x32 \
    fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46" CORNER=FF \
    LAYOUT_DEF=$B/signoff/compact/layout/final.def LAYOUT_SPEF=$B/signoff/compact/parasitics/FF.spef \
    LAYOUT_SDC=constraints/func.sdc HOLD_LIST=$B/compact/hold_cells.txt MEMORY_CSV=memory_compact_FF.csv \
    openroad -no_splash -exit scripts/memory_hold_report.tcl
  python3 scripts/memory_hold_summary.py \
    --release 1.1 memory_eco1_FF.csv memory_eco1_SS.csv eco1_hold_cells.txt \
    --release 2.0 memory_compact_FF.csv memory_compact_SS.csv $B/compact/hold_cells.txt

The same report runs at SS with ``CORNER=SS`` (sign-off reads one SPEF at
every corner) and on 1.1 with ``$B/signoff/eco1``. Each session takes about
90 s. The trial copied ``results/asap7/sandbank_srs/compact`` up to
``3_place.odb`` into a scratch build folder, set ``POST_CTS_TCL`` to a hook
that sources ``scan_restitch.tcl``, ``memory_clock_lead.tcl`` and
``cts_post.tcl``, and ran the flow's ``do-cts do-route do-finish do-gds`` on
``flow/compact.mk`` with ``NUM_CORES=4`` (about 85 s to the GDS).
