place-02: soft keep-outs over the memory pin channels
=====================================================

place-01 let global placement fill the 5 um channels in front of the memories'
pins with logic, which leaves the hold buffers that the memory inputs will need
(about five an input at every corner) no room beside the pins. This run puts a
soft placement blockage over each pin channel: global placement keeps logic out
of it, while repair may still place buffers there. Eleven channels are blocked
(the channel store's shared channels count once). Everything else is as in
place-01, at the same RTL (``fc5c2df``).

.. image:: place-02.png
   :width: 600

========================================  ============  ============
Figure                                    place-01      place-02
========================================  ============  ============
Worst setup slack, slow corner (ps)       -10.9         -6.9
Total negative slack (ps)                 -19.1         -7.4
Worst hold slack, ideal clocks (ps)       -6.2          -4.9
Placed instances (with taps, memories)    59,859        59,930
Placed utilization                        57.0%         57.0%
========================================  ============  ============

The worst path is still in the IFFT's second twiddle multiplier
(``u_ifft.u_twiddle_2.rr_low[5]`` to ``u_ifft.u_twiddle_2.out_re[20]``), a
carry chain of FAx1 cells that ends 6.9 ps late against 943 ps less the 30 ps
uncertainty and the flop's setup. Paths into and out of the memories were not
looked at separately. The placed netlist proved equivalent to the RTL again,
and the floorplan check, which now also requires a placement blockage over
every memory's pin channel, passes.
