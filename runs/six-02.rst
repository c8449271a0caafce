six-02: release 2.2's layout, and the hold cells
================================================

Run six-01 met every goal of release 2.2 but the hold cells (1,823 against
1,330), with the tap region over its cap. This run resizes the region and
changes the clock tree, at commit ``723b67a`` on 8 threads in the working
build, with the bench copy of 2.2 (``eco/0004-six-engine-bench.patch``). The
trials before it were scratch flow variants (``x_*``) on 4 threads, started
from six-01's floorplan or from the placement of the first trial. Every
setting outside the tap region and the clock tree is release 2.1's.

Tap region
----------

The region script now grows the region's box on the store's west side, first
north up to 5 um short of the results memory and then west, until the members
fill it at the placement density (``TAPS_REGION_FILL``). The box went from
106.9-118.5 x 55.5-86.0 um to 99.4-118.5 x 55.5-113.0 um, and the region's
10,178 cells fill 62% of it (six-01: 85%). After the free placement that
follows, each engine's cells lie in stripes from the channel between the
reorder pair up the store's west side to the results memory, with every
engine's tap registers by the fan-out stage.

.. image:: six-02-engines.png
   :width: 600

The tap route reads 44.47 um (six-01: 44.18, goal 63.78). The region alone
(trial ``x_region``) took the hold cells from 1,823 to 1,760: the window
fetch's table fell from 252 to 4, and the engines' done slots rose from none
to 349, so the count moved between classes rather than down.

Hold cells
----------

Most hold cells come from the repair after global routing, which pads the
ends that meet hold narrowly (1,404 cells inserted there in six-01, 700 in
release 2.1), and the ends that it pads follow the skew between the tree's
gated branches. The flop data inputs that took cells sit behind clock gates
whose branches came later than those of the registers that launch their data:
the engines' done slots behind their done gates, the window fetch's current
table (which copies the fetch buffer through an inverter) and the writer's
inferred gates. The attempts, each on the trial before it unless the table
says otherwise:

================  ==========================================  ===========  ==========================
Trial             Change                                      Tree skew    Hold cells (scan, data,
                                                                           memory, other)
================  ==========================================  ===========  ==========================
six-01            release 2.1's settings                      28.6 ps      1,823 (375, 763, 485, 200)
``x_region``      region grown to the placement density       39.1 ps      1,760 (306, 716, 559, 179)
``x_skew30``      tree built to 30 ps of skew, not 40         25.2 ps      1,526 (334, 485, 495, 212)
``x_skew20``      tree to 20 ps (25 ps gave the same tree)    18.5 ps      1,758 (487, 596, 471, 204)
``x_clone``       30 ps, tree may copy clock gates            25.2 ps      1,526, as ``x_skew30``
``x_order``       30 ps, hold repaired after power recovery   25.2 ps      1,643 (429, 464, 522, 228)
``x_chan``        30 ps, channel output clock hung higher     25.2 ps      1,502 (339, 447, 544, 172)
``x_lift3``       and gates hung one level higher             25.2 ps      no gate moved
``x_lift4``       and gates hung on earlier nearby nets       25.2 ps      1,483 (350, 423, 520, 190)
six-02            ``x_chan``'s settings, 8 threads            25.2 ps      1,502 (339, 447, 544, 172)
================  ==========================================  ===========  ==========================

* A tree built to 30 ps of skew took 234 cells off the region's trial. A
  tighter bound did not help: 20 and 25 ps gave one tree of 18.5 ps whose
  insertion reached 299 ps, and it took more cells on the scan hops.
* Power recovery shrinks cells on paths with slack before the last hold
  repair. Repairing hold after it instead inserted 870 cells against 875, so
  the recovery does not add the delay that hold repair needs.
* The channel read port's output clock step of release 3.0 took the store's
  output flops from 44 cells to none (the gate came from 291.7 to 270.6 ps).
* Clock gates hung earlier (``flow/clock_gate_lift.tcl``, commits ``a2c193b``
  and ``13b3cfc``, not kept). One tree level is 14 to 41 ps, and for every
  candidate the registers that the gate's registers feed then fell further
  short than the gate's own gained. The window fetch's table went from
  502 ps of shortfall to none while the ends that it feeds went from 185 to
  838 ps, against 20 ps of aimed slack on a first global route. Nearby nets
  of the ungated tree 2 to 40 ps earlier moved one gate of 22, and the count
  fell by 19, within the spread between trials, so the step was dropped.

six-02 keeps the region, the 30 ps tree and the channel output clock. Its
1,502 hold cells are 172 over the bound, with 544 on memory inputs under
their 565. After three attempts the bound went into ``signoff/pending`` with
this figure, and run six-03 then took the window fetch's table on. The largest classes left are the feedback memories' inputs
(323 on the IFFT's memories, 2.1: 276), whose clocks the memory clock step
could not take earlier in this tree, and the window fetch's table (116
cells).

Sign-off and project checks
---------------------------

A whole sign-off run of six-02 passed every check but the record, which had
no row for 2.2 yet: bench, coverage (100% of lines and branches), mutants,
netlist simulation, equivalence, timing, electrical, LVS, DRC, IR and the
goals. ``make`` ran every project check of 2.2: floorplan and chains, engine
count (six in the synthesized and final netlists), withdrawn memory, scan
shift of all nine chains, four-state runs of the RTL and the final netlist
(12 each), equivalence of the final netlist, supply points, spares, tap route,
insertion and the synthesis comparison passed. The hold cells failed, as
above.

======================  =====================  =====================  ==================
Figure                  six-01                 six-02                 Goal
======================  =====================  =====================  ==================
setup SS / hold FF      +37.8 / +5.7 ps        +30.0 / +7.2 ps        at least 0
power                   74.98 mW               75.69 mW               at most 76.5
clock tree power        3.97 mW                4.84 mW
wire                    330,536 um             329,983 um             at most 336,000
hold cells              1,823 (485 memory)     1,502 (544 memory)     1,330 (565)
SLVT                    8.0%                   9.5%                   at most 28%
insertion, skew (SS)    not run                270.8, 28.9 ps         350, 40 ps
IR drop                 2.31%                  2.34%                  at most 3%
tap route               44.18 um               44.47 um               at most 63.78
spares, farthest point  not run                637, 14.91 um          565, 20 um
placed cells            61,294                 60,998
======================  =====================  =====================  ==================

The 30 ps tree costs 0.87 mW of clock power, which the power goal absorbs.
Engines 4 and 5 draw 0.038 and 0.039 mW in the workload, as much as engine 3
(0.037 mW), which the comb-4 workload seldom takes, against 0.062 to
0.168 mW for engines 0 to 2.
