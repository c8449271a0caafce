route-05: memory clock pins on the net while the tree is built
===============================================================

route-03 and route-04 took the memories' clock pins off the clock net before
the tree was built and hung their gates on it afterwards, which is how a tree
builder that gives memories a separate, earlier tree is kept in line. This
builder does not do that: it balances every clock gate's branch against the
registers. Left on the net, each memory gate (made ICGx5 and placed at its
memory's clock pin before the tree) became a sink at the level of the register
clock gates, on nets that also carry register branches, and the builder put
one BUFx12f behind it. Everything else is as in route-03, at RTL ``1bcdd76``.

.. image:: route-05.png
   :width: 600

At the clock tree step the registers spread from 248.6 to 268.5 ps at SS and
every memory lay within 8.4 ps of their mean::

  Clock tree: clk_core registers from 248.6 to 268.5 ps, mean 256.4
  Clock tree: u_ifft.u_stage_1.g_rf_128.u_line.u_macro/rclk             247.9 ps (-8.4)
  Clock tree: u_regs.u_sine_ram.u_macro/clk                             263.5 ps (+7.2)

``make insertion`` on the routed layout:

=============================  ===========  ===========
Core clock at SS (ps)          route-03     route-05
=============================  ===========  ===========
Largest insertion delay        274.8        248.7
Mean                           230.0        235.5
Registers' spread              58.5         22.1
Memories                       220.5-261.9  226.4-243.2
Largest insertion delay, FF    169.0        148.3
=============================  ===========  ===========

Global routing left no overflow after three extra iterations (6,009 tracks
over on the first routes; tightest spot 91%, again at the stage 3 memory's
pins). Detailed routing ended with no fault, and the extracted timing needed
no ECO (setup +32.6 ps at SS, hold +6.6 ps at FF in the flow). The final
netlist has 58,756 cells against 51,985 synthesized, 3,291 of them hold cells
(1,418 after the tree, 1,873 at global route), with 20.1% LVT, 71.8% RVT and
8.1% SLVT. The floorplan, Vt and chain checks pass on the final DEF and the
scan shift run passes all nine chains of the final netlist.

Sign-off
--------

The whole sign-off run (both modes, all corners, ``--record``, 20 minutes)
passed, and ``runs/signoff.csv`` holds its figures::

  SIGNOFF PASS sandbank_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=======================================  ==========  ==========
Figure (sign-off)                        route-03    route-05
=======================================  ==========  ==========
Setup slack, func, SS (ps)               +38.8       +40.1
Hold slack, func and shift, FF (ps)      +7.6        +5.8
Mean clock latency (ps)                  221.3       227.5
Clock skew (ps)                          53.6        19.5
Port register skew (ps)                  40.2        11.2
Largest clock pin slew (ps)              36.7        41.6
Power, workload (mW)                     78.6        78.9
Static drop at the bumps, VDD (%)        2.16        2.16
Cell area (um2)                          9,231       9,265
=======================================  ==========  ==========

This is the signed-off layout. The four-state run of the RTL passes. DRC ran
on 71 of the die's 352 windows, as the sign-off draws them; the others were
not checked.
