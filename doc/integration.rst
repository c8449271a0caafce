================================
Sandbank-SRS integration notes
================================

Sandbank-SRS is handed to the SoC as one hard block, ``sandbank_srs``, on
ASAP7. The SoC places 16 copies. Signals are routed on M2 to M7 inside the
block and reach its edges on M4 (east and west) and M5 (north and south). The
supply enters on M9 straps, and M8 and M9 carry nothing else. Two abstracts
are released. Release 1.1, of 211.154 x 151.444 um, is the release for the
present slot in the SoC floorplan. Release 2.1, of 197.964 x 141.21 um, has
the same ports for a floorplan with a smaller slot, with a new outline, new
pin positions and new views (section Release 2.0, whose abstract 2.1 keeps),
less power and spare cells for metal-only ECOs (section Release 2.1). Release
3.0 is 2.1 at 1.2 GHz and release 2.2 is 2.1 with six window engines, both on
2.1's abstract. All four carry the mends of run mend-01. Releases 1.0 and 2.0
lack them and are withdrawn, and 1.1 replaces 1.0 with the same abstract.
The figures below come from release 1.1's layout of run present-01, unless a
section of a later release says otherwise.

Hand-off views
==============

``make handoff`` builds the views of release 3.0 from its final layout into
``build/handoff/fast/``, reads them back and times them alone.
``HANDOFF_VARIANT=present`` does the same for release 1.1 into
``build/handoff/present/``, ``compact_lp`` for 2.1 and ``six`` for 2.2. By default it takes the layouts that the flow builds
in ``build/flow``, and it needs the whole sign-off run of the same layout
(``make signoff``), whose slacks it compares with.
It refuses a sign-off report whose DEF is not the one it hands off.
``HANDOFF_FLOW`` names the flow folder of another finished layout, the one
that holds its ``results`` and ``scan_chains.txt``. Logs, the reference pins
and the model constraints go to ``build/handoff_logs/``, in a folder for each
release.

=============================  ==============================================
File                           Content
=============================  ==============================================
``sandbank_srs.gds``           layout, a copy of the flow's final GDS
``sandbank_srs.lef``           abstract: die size, signal pins on M4 and M5,
                               ``VDD`` and ``VSS`` pins on the M9 straps, an
                               obstruction over the whole die on M1 to M7,
                               and the block's own M8 straps as obstructions
``sandbank_srs.v``             final netlist, logic cells only
``sandbank_srs_physical.v``    final netlist with taps, fill and decap cells
                               and the supply connections
``sandbank_srs_SS.lib``        timing model at SS, 0.63 V, 100 C
``sandbank_srs_FF.lib``        timing model at FF, 0.77 V, 0 C
``sandbank_srs.spef``          parasitics of the final layout, for both
                               corners
``func.sdc``, ``shift.sdc``    constraints of the two modes, stand-alone
``pin_order.txt``              order of the west and east pins
``scan_chains.txt``            scan chains, flop by flop
=============================  ==============================================

Every view is rebuilt by ``make handoff`` from the final database, and the
final database by each release's flow (``make final-present``,
``final-compact-lp``, ``final-fast`` and ``final-six``), which ``make signoff``
runs with each release's sign-off. The GDS, the logical netlist and the scan chains are copies of
the flow's output. The abstract and the physical netlist are written from the
final database, and the SPEF is extracted from the final DEF with the kit's
rules and the platform's via resistances, as sign-off extracts. The kit has a
single extraction model, so one SPEF serves both corners.

Each timing model is written in a session of its own with only its corner's
Liberty loaded. With both corners in one session, the fast model would take
the slow clock-to-output and hide hold misses at the top. The models are
written from the functional constraints without ``set_driving_cell``, since
the writer would otherwise count the clock port's driver into every arc. The
scan enable is left free, as in the layout flow, so the scan ports have arcs
at the core clock too.

The constraints in ``build/handoff`` read no other file. The project's own
constraints take each port budget's reference from a procedure of the sign-off
command (``at_mean_arrival``, see Port timing). The hand-off copies name the
register clock pin that this procedure picks on the final layout with both
corners loaded (``scripts/reference_pins.tcl`` and
``scripts/standalone_sdc.py``), in shift mode with the registers behind clock
gates timed as below. They also declare the clocks propagated and
hold ``scan_en`` at 0 in the functional mode.

``make handoff`` fails where a port of the final layout is missing from the
LEF or from either timing model, or where the LEF's outline differs from the
die (``scripts/check_handoff.py``). It then times the views alone: a plain
OpenSTA session for each mode and corner reads the kit's Liberty and the
hand-off netlist, SPEF and constraints, and its worst slacks must lie within
2 ps of the sign-off run's (``scripts/compare_slack.py``). On the views of
1.1 in run present-01:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   36.54       36.54          0.00
func    SS      hold    9.68        9.68           0.00
func    FF      setup   269.72      269.86         -0.14
func    FF      hold    0.72        0.72           0.00
shift   SS      setup   587.48      587.48         0.00
shift   SS      hold    9.68        9.68           0.00
shift   FF      setup   780.24      780.24         0.00
shift   FF      hold    0.72        0.72           0.00
======  ======  ======  ==========  =============  ==========

In shift mode ``scan_en`` holds every clock gate's test enable at 1, and
OpenSTA passes no clock edge through the kit's clock gate view in that state,
so a plain session leaves the registers behind the gates untimed (sign-off
times them). A top that times the block flat in shift mode with the kit's
Liberty has the same blind spot. With the 85 inferred gates of 2.1's first
layouts the views read 23.42 and 8.42 ps of shift hold at SS and FF, against
sign-off's 19.34 and 5.45 ps (run clean-08). The check
(``scripts/handoff_sta.tcl``) and the pick of the reference pins therefore
move the shift mode's constant on ``scan_en`` from the port to every load of
its buffer tree except the gates' test enables, which stay free as the
functional enables do (``scripts/scan_enable_gates.tcl``). The gates then pass
the clock and their registers are timed. With the gated registers left out of
the pick, 2.1's views read the shift hold at SS from ``scan_in[8]`` 2.04 ps
above sign-off (run compact-lp-15). The hand-off's own ``shift.sdc`` still
holds the port, so a top that reads it as it stands keeps the blind spot and
should do the same.

The timing models leave out path exceptions with ``-through`` or ``-to``
(the clock-to-clock bounds of the register crossing), and the writer warns
that a model may then be tighter than the layout. These arcs were read from
the models of 1.1 in run present-01, each the larger of rise and fall at the
smallest input slew and load:

=======================================  =============  =============
Arc                                      SS (ps)        FF (ps)
=======================================  =============  =============
``clk_core`` to ``res_valid``            423.7          231.6
``clk_core`` to ``chan_rsp_data[0]``     393.9          210.4
``chan_req_addr[3]`` setup, hold         -38.7, 123.2   -46.8, 93.4
``clk_reg`` to ``reg_ack``               214.2          105.0
``reg_req`` setup, hold                  59.6, -4.7     23.5, 6.0
``clk_core`` tree delay, late            233.9          145.5
``clk_core`` minimum period              910.2          526.4
=======================================  =============  =============

Not checked: the models against flat timing of the block inside a top, and
pin access to the abstract in a top-level router.

Clocks and resets
=================

The SoC provides two clocks that are asynchronous to each other, and an
active-low reset for each.

==============  ==============  ===========  ===================================
Port            Mode func       Mode shift   Notes
==============  ==============  ===========  ===================================
``clk_core``    943 ps          10 ns        all units but the register front
                                             end, pin at the middle of the south
                                             edge
``clk_reg``     5 ns            10 ns        register front end only
``rst_core_n``  at least 8      held high    core reset
                ``clk_core``
                cycles
``rst_reg_n``   at least 8      held high    register front-end reset
                ``clk_reg``
                cycles
==============  ==============  ===========  ===================================

Both clocks must run during either reset. The SoC may assert a reset
asynchronously. The block releases it through its own two-flop synchroniser,
so the route from the reset pin is bounded by one core period and has no hold
check. Each domain can be reset alone, and the two resets need no order:
either may be asserted or released first, or both together. What a reset
clears, and what the ports do in and after it, is given in the Sandbank-SRS
specification, section Resets, and in the Sandbank-SRS interface, section
Resets.

The specification caps the insertion delay of ``clk_core`` at 350 ps at SS, to
keep the block in step with its front-end and beamforming-weight neighbours.
In 1.1's layout (run present-01, ``make insertion-present``) the largest was
244.2 ps at SS, with a mean of 232.9 ps over the registers and 224.1 to
240.7 ps at the memories, and 146.3 ps at FF (mean 138.2 ps). A neighbour
balances against these figures, and the SS figure leaves 105.8 ps of the
350 ps cap. The models carry the tree
as clock tree delays of ``clk_core``, and their arcs count from the clock pin,
so a top timed with propagated clocks sees the block's tree in every arc.

Port timing
===========

Each port has a budget for the logic outside the block, in ps of the cycle.
Minimum delays are 0. The functional constraints load every output with 5 fF
and drive every input with ``BUFx2_ASAP7_75t_R``.

=====================  ==========  =======  ========
Ports                  Clock       In (ps)  Out (ps)
=====================  ==========  =======  ========
West, ``s_axis_*``     clk_core    380      380
East, ``chan_*``       clk_core    425      470
North, ``res_*``       clk_core    380      380
South, ``reg_*``       clk_reg     2,250    2,250
``scan_*``, func       either      300      300
``scan_*``, shift      either      3,000    3,000
=====================  ==========  =======  ========

The budgets count from the mean clock arrival at the block's registers, not
from the clock pin. The constraints pick the register nearest that mean as
the reference pin of every port delay (``at_mean_arrival``). For example, the
north port may use 380 ps from the clock edge as it reaches the block's
registers, about 235 ps after the ``clk_core`` pin at SS. A neighbour whose
flops are clocked at that mean arrival then gets exactly the budget, and the
block's insertion drops out. Scan chains 0 to 7 are timed on ``clk_core``
and chain 8 on ``clk_reg``.

Pins
====

=====  =============================  ====  =====  ==========================
Edge   Ports                          Pins  Layer  Place (um along the edge)
=====  =============================  ====  =====  ==========================
West   ``s_axis_*``                   51    M4     70.8 to 80.4, 0.192 apart
East   ``chan_*``                     268   M4     13.7 to 52.1, 0.144 apart
North  ``res_*``                      66    M5     107.4 to 119.9
South  ``reg_*``, ``clk_reg``,        81    M5     19.8 to 31.4
       ``rst_reg_n``
South  ``clk_core``, ``rst_core_n``,  21    M5     105.6 to 110.3
       ``scan_*``
=====  =============================  ====  =====  ==========================

The pin order file lists the west and east pins from south to north, one
port or bit range a line, and a range ``[a:b]`` runs from bit a to bit b. The
west edge holds ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``,
``s_axis_tuser[0:15]`` and ``s_axis_tdata[0:31]`` at mid-edge. The east edge
holds the channel port below the channel store, ``chan_rsp_data[0:255]``
last. The layout places the north and south pins from the same script, and
the LEF gives their exact places.

Power
=====

``VDD`` and ``VSS`` are pins on the M9 straps, 1.8 um wide and running the
full height of the die, 20 for ``VDD`` and 21 for ``VSS``, a pair every
10.8 um. The sign-off's drop analysis feeds the grid where the SoC's bumps
land, as written by ``scripts/bump_sources.py``:

====================  =====================================================
Assumption            Value
====================  =====================================================
bump pitch            50 um in x and y, for each rail
offset                ``VSS`` half a pitch from ``VDD`` in x and in y
pad                   16 um square, on the M9 strap of its rail nearest to
                      the bump's place
feed points           every 4 um along the strap under the pad
====================  =====================================================

With these bumps the static drop inside the block was 2.17% on ``VDD`` and
2.06% on ``VSS`` (1.1's sign-off, run present-01), against the specification's
3% per rail, which is 72% of that limit. Where the SoC shares the 3% between
its levels, the block needs 2.17% of it from the bumps down. The drop of the SoC's
bumps and package comes on top, so a coarser bump pitch or a different offset
needs a new analysis. The memories' power in that analysis rests on the
specification's estimates (1.5 mW per 256x64 macro, 1.0 mW per other macro),
so the drop is an estimate too.

Scan
====

Every flop is a scan flop, and the clock gates open while ``scan_en`` is high.
``scan_en`` must be 0 in functional operation. In shift mode the tester holds
it at 1, drives both clocks at 100 MHz and holds both resets high.

==============  ========  ====================================  ===================
Chain           Clock     Ports                                 Flops (present-01)
==============  ========  ====================================  ===================
0 and 4         clk_core  ``scan_in[n]``, ``scan_out[n]``       1,476 each
1 to 3, 5 to 7  clk_core  ``scan_in[n]``, ``scan_out[n]``       1,477 each
8               clk_reg   ``scan_in[8]``, ``scan_out[8]``       88
==============  ========  ====================================  ===================

No chain crosses a clock, and no chain has a lockup latch. Each flop drives
the next one's scan input from its inverted output, so the data inverts from
flop to flop. ``scan_chains.txt`` lists every chain from its input to its
output, and the tester's patterns must follow that order and polarity. The
layout stitches the chains by place, so the order changes with every layout.

Register port
=============

The register port on the south edge is a four-phase request and acknowledge
handshake in ``clk_reg``, with a 12-bit word address and 32-bit data. The SoC
drives ``reg_write``, ``reg_addr`` and ``reg_wdata``, raises ``reg_req`` and
keeps all three stable while ``reg_req`` is high. After a read, ``reg_rdata`` is
valid while ``reg_ack`` is high. The SoC then drops ``reg_req``, the block
drops ``reg_ack``, and a new request may follow only once ``reg_ack`` is low.
The time to the acknowledge is not fixed, because it includes two
synchroniser passes each way and the wait of the register addressed. The
register map and its waits are given in the Sandbank-SRS interface, sections
Register port and Registers, and the protocols of the other ports in its
sections Sample input, Result port and Channel read port.

Release 1.1
===========

Release 1.1 is the frozen 1.0 RTL with ECO 1's reset of ``busy_set_u0`` and
the mends, laid out again on 1.0's die, core and pins (Sandbank-SRS release
1.1 notes). A top that holds 1.0 or the first issue of 1.1 takes 1.1 without
a change of floorplan, pin access or supply bumps.

=============================  ==============================================
View                           Against 1.0 and 1.1's first issue
=============================  ==============================================
``sandbank_srs.lef``           the same, byte for byte
``pin_order.txt``              the same
``func.sdc``, ``shift.sdc``    the same constraints, with the reference pins
                               of the new layout
``scan_chains.txt``            nine chains of new lengths and order (section
                               Scan)
GDS, netlists, SPEF, timing    new
models
=============================  ==============================================

In four-state simulation the frozen 1.0 RTL stalls at the first group start
of every bench run, and the RTL of 1.1 passes all twelve runs to their end
(runs fourstate-01 and present-01). The data ports ``res_data``,
``chan_rsp_data`` and ``reg_rdata`` stay unknown until first loaded, which
the Sandbank-SRS interface, section Unknown values, describes.

Release 2.0
===========

Release 2.0 is withdrawn, and release 2.1 keeps its abstract, which this
section describes. 2.0 carried release 1.1's function, ports and constraints
into a smaller slot (Sandbank-SRS release 2.0 notes). It suits an SoC floorplan whose
slot for the block is at most 28,000 um2, and it does not fit the present
slot's pin positions. A top that keeps 1.1's slot keeps 1.1.

=============================  ==============================================
Item                           2.0 (run clean-06)
=============================  ==============================================
Outline                        197.964 x 141.21 um, 27,954 um2 (1.1: 211.154
                               x 151.444 um)
Pin sides, east and west       as 1.1
order, pitches, layers
Pin positions                  new, from the derivative's floorplan (table
                               below, and the LEF)
Constraints of both modes      as 1.1 (the stand-alone copies name their own
                               reference pins)
Scan chains                    nine, of 1,474, 1,475 (seven) and 88 flops as
                               in 1.1, in a new order
Views                          all new: GDS, LEF, netlists, SPEF, SS and FF
                               timing models
=============================  ==============================================

=====  =============================  ====  =====  ==========================
Edge   Ports                          Pins  Layer  Place (um along the edge)
=====  =============================  ====  =====  ==========================
West   ``s_axis_*``                   51    M4     65.7 to 75.4, 0.192 apart
East   ``chan_*``                     268   M4     8.7 to 47.3, 0.144 apart
North  ``res_*``                      66    M5     94.3 to 106.9
South  ``reg_*``, ``clk_reg``,        81    M5     19.8 to 31.4
       ``rst_reg_n``
South  ``clk_core``, ``rst_core_n``,  21    M5     99.0 to 103.7
       ``scan_*``
=====  =============================  ====  =====  ==========================

The drop estimate of 2.0 assumes the SoC's bumps at the same 50 um pitch and
16 um pads as for 1.1, counted from the 2.0 die's own lower left corner:
``VDD`` at 25 um from the corner in x and y, ``VSS`` at the corner. On this
die that gives 12 bumps of each rail, and the static drop inside the
block was 2.48% on ``VDD`` and 1.91% on ``VSS``. With the two phases swapped
(``VSS`` at 25 um, ``VDD`` at the corner) it was 2.66% and 2.13% (run
compact-02). Another offset or pitch needs a new estimate, which the
derivative's own configuration and ``scripts/bump_sources.py`` give from its
final DEF.

``make handoff`` read the 2.0 views back and timed them alone in run
clean-06, as for 1.1:

======  ======  ======  ==========  =============  ==========
Mode    Corner  Check   Views (ps)  Sign-off (ps)  Difference
======  ======  ======  ==========  =============  ==========
func    SS      setup   37.22       37.22          0.00
func    SS      hold    15.83       15.83          0.00
func    FF      setup   248.40      249.68         -1.28
func    FF      hold    5.97        5.97           0.00
shift   SS      setup   703.68      703.68         0.00
shift   SS      hold    15.83       15.83          0.00
shift   FF      setup   832.40      832.40         0.00
shift   FF      hold    5.97        5.97           0.00
======  ======  ======  ==========  =============  ==========

In 2.0 the shift-mode hold at FF agrees, because its worst hold path does not
start behind a clock gate. The blind spot of plain OpenSTA in shift mode
(section Hand-off views) stays.


Release 2.1
===========

Release 2.1 is a drop-in for release 2.0's slot (Sandbank-SRS release 2.1
notes). It carries the same function at the ports, the same ports and the
same constraints, and its LEF is
2.0's byte for byte: the outline, the pin shapes, layers and order, the M8
straps and the M9 supply pins do not change, so a top that holds 2.0 takes
2.1 without a change of floorplan, routing or supply bumps. ``make handoff``
fails if the LEF differs from one written from 2.0's final layout by the same
script. The GDS, both netlists, the SPEF, the timing models and the scan
chains are new, and the stand-alone constraints name new reference pins. The
spare list is a new view.

=============================  ==============================================
Item                           2.1 against 2.0
=============================  ==============================================
LEF, outline, pins             the same, byte for byte
Constraints of both modes      the same (the stand-alone copies name their
                               own reference pins)
Supply bumps assumed           the same (section Release 2.0)
Scan chains                    nine, of the same lengths, in a new order
GDS, netlists, SPEF, timing    new
models
``spares.txt``                 new: the spare cells of the final layout
=============================  ==============================================

``make handoff HANDOFF_VARIANT=compact_lp`` read the 2.1 views of run
compact-lp-15 back and timed them alone, with the check's shift mode timing
the registers behind the clock gates (section Hand-off views). The worst
slacks of the views equal sign-off's within 1.65 ps. Hold at FF is 5.42 ps in
both modes in both, and hold at SS reads 17.89 ps in the views against
16.24 ps at sign-off, on the path from ``scan_in[8]``: sign-off picks each
port budget's reference pin at each corner on its own, while the stand-alone
constraints name one pin for both corners. The spare list and the LEF
comparison came from the same run.

The function at the ports is 1.1's, but the netlist is not a copy of 1.1's
logic: an RTL patch for 2.1 alone gives the result writer's pipeline
stage enables, so registers that 1.1 loads in every cycle hold while their
stage is idle (Sandbank-SRS release 2.1 notes). A top that compares 2.1's
netlist with 1.1's RTL in a logic equivalence check must take 2.1's patched
RTL instead; the memories' pins differ in the cycles when a memory does not
write.

Spare cells
-----------

The block carries spare cells for metal-only ECOs in clusters on a grid of 9
by 7 over the core, so that every point of the standard-cell area has a
cluster within 20 um (the specification, section Spare cells). Each cluster
holds two NAND2x1, two NOR2x1, two INVx1, two BUFx2, an AOI21x1, an OAI21x1,
an AO22x1, an XOR2x1 and a DFFHQNx1, all RVT, with a TIEHI and a TIELO that
tie every input. Outputs are open. ``spares.txt`` lists each spare cell with
its name (prefix ``spare_``), cell, position in um and orientation.

A metal-only ECO takes its gates from that list. For each new gate the
nearest free spare of the right kind is chosen, its inputs are taken off the
cluster's tie net and joined to the signals, and its output drives the loads
that the old driver gives up. A two-input multiplexer is the cluster's AO22
with the cluster's inverter on the select. A new register bit is the
cluster's DFFHQN, whose clock pin is already on a leaf of the ``clk_core``
tree, so only its D and QN are wired. Every cell stays where it is, so the
base layers of the GDS do not change, and only the touched nets are routed
again. The GDS metal and via layers, both netlists, the SPEF and the timing
models then change, while the LEF, the pins and the scan chains stay. A spare
that an ECO has used counts as in use in the next list. In the channel
store's east pin channel a point can lie up to 64 um from a cluster, so an ECO
on a memory input there takes its gates from the cluster at the channel's
mouth.

Release 3.0
===========

Release 3.0 runs the core clock at 833 ps (1.2 GHz) for the SoC's higher
speed grade (Sandbank-SRS release 3.0 notes). It fits the same slot as 2.1
and 2.0: its LEF is 2.1's byte for byte, so the outline, pin shapes, layers
and order, the M8 straps and the M9 supply pins, and the supply bumps do not
change. ``make handoff`` fails if the LEF differs from one written from 2.1's
final layout by the same script. The function at the ports is 2.1's, the
mends included. The GDS,
both netlists, the SPEF, the timing models, the scan chains, the spare list
and both modes' stand-alone constraints are new, and the models and
constraints are written from the grade's constraints at 833 ps.

Release 3.0 was issued again with the mends of run mend-01. Its ports, pins
and abstract did not change, and every hand-off file is new. The second
issue's views were read back equal to its final layout, its LEF equals 2.1's
byte for byte, and timed alone they are within 0.16 ps of sign-off's worst
slacks in both modes at SS and FF (runs clean-13 and clean-14).

The register clock stays at 200 MHz and the shift clocks at 100 MHz. The
core clock's port budgets are the specification's shares of the period, so
a neighbour on the same faster clock gets the same share of its cycle.

=====================  ==========  ===========  ============
Ports                  Clock       In (ps)      Out (ps)
=====================  ==========  ===========  ============
West, ``s_axis_*``     clk_core    335.7        335.7
East, ``chan_*``       clk_core    375.4        415.3
North, ``res_*``       clk_core    335.7        335.7
South, ``reg_*``       clk_reg     2,250        2,250
``scan_*``, func       either      300          300
``scan_*``, shift      either      3,000        3,000
=====================  ==========  ===========  ============

As for 2.1, the budgets count from the mean clock arrival at the block's
registers, about 235 ps after the ``clk_core`` pin at SS. The asynchronous
resets and the register port's crossings are bounded by 833 ps in both
modes. In shift mode the functional ports keep the block's budgets of 425 ps
in and 470 ps out.

At 833 ps sign-off gives 82.44 mW for one instance in the comb-4 workload
(the specification's memory estimates included, run fast-03), so the SoC's
sixteen instances draw about 1.32 W, against 1.20 W for sixteen of 2.1 at
1.06 GHz. In the first issue 6.88 mW of the difference came from the clock
alone and 1.38 mW from the closure (release 3.0 notes, section Power by
class). The IR drop is 2.57% of the supply on the worse rail at 2.0's supply
points. 3.0 is not a
low-power part for 2.1's slot at 1.06 GHz. Run there, with the parts that
follow the clock scaled by 833/943, its larger and faster cells would draw
about 76.4 mW against 2.1's 75.21 mW, so 2.1 stays the part for that grade.

The comb-4 workload symbol takes 33,433 cycles, 27.9 us of the 33.3 us
symbol at 833 ps, and the read latency stays at 4 cycles.

Release 2.2
===========

Release 2.2 carries six window engines in place of four, at 1.06 GHz, for
2.1's slot (Sandbank-SRS release 2.2 notes). It fits that slot unchanged: its
LEF is 2.1's byte for byte, so the outline, the pin shapes, layers and order,
the M8 straps and the M9 supply pins and the supply bumps stay, and
``make handoff HANDOFF_VARIANT=six`` fails if the LEF differs from one
written from 2.1's final layout by the same script. The clock and the port
budgets are 2.1's (section Release 2.1): the block's constraints at 943 ps in
both modes, with the budgets counted from the mean register clock arrival.
The GDS, both netlists, the SPEF, the timing models, the scan chains, the
spare list and the stand-alone constraints are new.

``make handoff HANDOFF_VARIANT=six`` read the 2.2 views of run six-06 back
and timed them alone from the block's stand-alone constraints (run six-07).
Their worst slacks equal sign-off's within 0.32 ps, and setup at SS is
28.70 ps and hold at FF 4.38 ps in both. The largest difference is the hold
at SS on the path from ``scan_in[8]``, 16.44 ps in the views against
16.76 ps at sign-off, since the stand-alone constraints name one reference
pin for both corners.
3.0 stays the default of ``make handoff``.

What software gains
-------------------

``INFO`` reads 6 in bits 11:8, and software can tell the parts apart by it.
With six engines every full group of the specification's scheduling table
(section Scheduling) is served at any readout start: comb-2 groups of 8
users and comb-4 groups of 12 users with windows of 32 to 63 taps. Four
engines serve the comb-4 group only up to 42 taps at every readout start, and
at 43 taps only at a few. So on 2.2 software may keep windows of 44 to 63
taps for a full comb-4 group, with no readout start chosen for the purpose,
no shorter window and no group split in two. A group whose windows overlap
more engines than six at some readout position still loses a window and sets
``STATUS.LOST``, as on 2.1 with more than four. The comb-4 workload symbol
takes 33,433 cycles and the read latency stays at 4 cycles, as on 2.1.

Power
-----

Sign-off gives 75.68 mW for one instance in the comb-4 workload (the
specification's memory estimates included, run six-04), so the SoC's sixteen
instances draw about 1.21 W, against 1.20 W for sixteen of 2.1. Engines 4 and 5
stay idle in that workload, which needs at most four engines, and draw about
0.04 mW each. Of the 0.47 mW over 2.1, 0.35 mW is the clock tree, built to a
tighter skew. The IR drop is 2.34% of the supply on the worse rail at 2.0's
supply points.
