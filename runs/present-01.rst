present-01: release 1.1 laid out again with the mends
=====================================================

Release 1.1 was ECO 1 made on 1.0's routed layout, and it carried the three
faults that run mend-01 found in the frozen RTL. Mending them by a second ECO
on that layout would have meant copying the changed cones of the input
sequencer and the register block into the routed database by hand, so 1.1
was laid out again instead: ECO 1's patch and the mends (``eco/0001``,
``eco/0005`` and the bench's ``eco/0006``) on a copy of the RTL, synthesized
as the block is and laid out with the block's settings as the flow variant
``present``, in the working build on 8 threads.

The block's floorplan sizes the die from 53% starting utilization, and the
patched netlist is 985 cells larger than ECO 1's synthesis, which would have
moved the outline and every pin. ``flow/present.mk`` therefore gives the die
and core of 1.0's layout directly (211.154 x 151.444 um, core 1.08 um
inside), where the netlist starts at 53.4%. The sign-off configuration
``signoff/sandbank_srs_present.toml`` holds 1.0's ports, pins, pin order and
outline in a frozen table against 1.0's final layout, and the hand-off's LEF
equals 1.0's byte for byte.

Results
-------

::

  PASS  frozen       4 of 4 items passed, 119 s
  PASS  slack        42 of 42 items passed, 177 s
  PASS  bench        16 of 16 items passed, 469 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS sandbank_srs_present: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run was recorded with ``--record``. The project's checks passed:
insertion (244.2 ps at SS), floorplan and chains, the withdrawn memory, the
scan shift of all nine chains, the supply points (1.0's), equivalence of the
final netlist with the patched RTL, and no path from the core reset into a
memory input::

  memory inputs checked: 1318, reached from the core reset through logic: 0

``make mend-cases-present`` fails the slots and backpressure runs on 1.1's
chain without ``0005`` and passes the other ten, as on the other releases'
chains (run compact-lp-15).

==============================  ====================  ====================
Figure                          1.1 (clean-05)        1.1 (present-01)
==============================  ====================  ====================
Setup at SS (func, shift)       +40.1, not recorded   +36.5, +587.5 ps
Hold at FF                      +5.8 ps               +0.7 ps
Insertion at SS, largest        248.7 ps              244.2 ps
Clock skew (port skew)          19.5 ps               17.5 (5.7) ps
IR drop, VDD and VSS            2.16%, 2.05%          2.17%, 2.06%
SLVT share                      8.1%                  7.5%
Wire                            340,993 um            341,843 um
Workload power                  78.9 mW               78.92 mW
Cells, synthesized and placed   51,985 / 58,746       53,197 / 59,210
Hand-off against sign-off       within 1.26 ps        within 0.14 ps
Final DEF SHA-256               ``2a462285...``       ``ed4efdde...``
==============================  ====================  ====================

The hold slack of +0.7 ps at FF is on the path from
``u_back.u_chan.write_data1[18]`` to the write data of channel store memory
4, in both modes. The block's flow repairs hold to a margin of 5 ps, and the
detailed routing after the last repair took the rest. It meets the limit,
and it is listed as a weakness of 1.1. The two mutants that survive are the
two of 1.0 (known weaknesses, section Release 1.0): the register front end's
``state == REQ`` term, and the writer's stage 3 tag stuck at 0. Sign-off
draws other mutants for the copies of 2.1 and 2.2, among which only the first
of these survives.

1.1 keeps the block's own flow, whose chains are stitched by location after
placement and not again after the tree, so 2,179 of its 3,213 hold cells sit
on scan hops (``scripts/hold_cells.py``). 1.1 has no hold-cell goal.

The layout's small picture, from ``make pictures PICTURE_VARIANT=present``,
is ``runs/present-01-layout.png``.

Not run: ``signoff run --release`` and the four-state runs in the working
build, which the clean run of this change makes.
