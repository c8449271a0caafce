route-01: clock trees, repair and the first routed layout
=========================================================

This run takes place-03's flow on through the clock tree, global and detailed
routing. Both clocks get trees of BUFx12f in LVT, with clock wires estimated on
M5 and a skew bound of 40 ps. The root buffer stands at the ``clk_core`` pin on
the south edge and drives the first branches near the centre, which makes the
trunk. Each memory has a clock gate of its own that drives nothing but its
clock pins. Those pins leave the clock net while the tree is built and go back
on their gates afterwards, and each gate is then hung on the register tree.
After the tree the constraints are read again, so the port budgets follow the
registers' mean arrival, and setup and hold are repaired at both corners, with
the HB delay cells let through for hold.

Memory clocks
-------------

With the gates as synthesized (ICGx1) and hung on the leaf net of the register
tree that the builder gave them, the memories were clocked 154 to 290 ps after
the registers' mean arrival of 253 ps at the slow corner. A memory's clock pin
is 25 fF, and a register file has two, which ICGx1 drives slowly. The gates
are now ICGx5, and each climbs the tree, one buffer at a time, while its memory
is more than 15 ps later than the registers. That took two or three levels and
left every memory within 27 ps of the registers (from -26.6 to +14.9 ps).

First route
-----------

Global routing needed three extra iterations (5,408 tracks over on its first
routes) and then left no overflow; the tightest spot was 93% full, at the third
feedback memory's pins. Setup after repair at global route was +20.4 ps and
hold +5.0 ps, with 3,588 hold buffers in all. Detailed routing left nine faults,
all on M4 at the pins of the stage 1 feedback memory::

  Violations left: 5 Metal Spacing on M4, 3 Lef58SpacingEndOfLine on M4, 1 Short on M4.
  violation type: Short
      srcs: net:_012326_ net:VDD
      bbox = (34.5390, 6.9120) - (34.5750, 6.9360) on Layer M4

The short stopped extraction (``RCX-0577``), so this run made no GDS. The
memories' pins are 24 nm squares at the pin edge, some of them in line with a
supply stripe of the memory 24 nm further in. The M5 tracks crossed the stage 1
memory's pin edge 15 nm outside and 33 nm inside it, and where the
router dropped a V4 via on the inner track, its M4 enclosure reached the
stripe. Taking the memory grid's M5 straps off that memory cleared one of the
three nets and no more, and letting wires leave the tracks left six faults. The
fix is in route-02.
