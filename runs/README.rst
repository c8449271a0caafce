Runs
====

Each run is one pass of the flow from a clean build folder at a recorded RTL
revision: ``make synth cell-count place equivalence check-floorplan`` through
placement, and ``make final`` on to the GDS. Placement runs give the flow's own
figures. Timing before the clock tree is read on estimated wires with ideal
clocks, at the slow corner, with scan flops, clock gates, 5% derates and the
30 ps setup uncertainty. Routed runs give sign-off's figures where a sign-off
run was made (setup at SS, hold at FF, on extracted wires in both modes), and
the flow's global route estimates otherwise. Memory timing rests on the
typical-only views of the fake memories and is an estimate. From a clean build
folder, ``make -k ci`` took 3 min 42 s on 8 cores at place-03, of which the
flow through placement and both equivalence proofs take about 75 s; the flow
from the clock tree to the GDS takes about two minutes more, and a whole
sign-off run 22 minutes.

=========  ===========  ==========  ========  ========  ==========  ========  =====  ================  =======================
Run        RTL          Stage       WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Die (um)          Cells (synth / final)
=========  ===========  ==========  ========  ========  ==========  ========  =====  ================  =======================
place-01   ``fc5c2df``  placement   -10.9     -19.1     -6.2 [#]_   not run   not    211.0 x 151.3     51,932 / 54,800
                                                                                run
place-02   ``fc5c2df``  placement   -6.9      -7.4      -4.9 [#]_   not run   not    211.0 x 151.3     51,932 / 54,871
                                                                                run
place-03   ``fc5c2df``  placement   +2.5      0.0       -4.7 [#]_   not run   not    211.0 x 151.3     51,932 / 54,751
                                                                                run
route-01   ``fc5c2df``  detailed    +20.4     0.0       +5.0 [#]_   0         9      211.0 x 151.3     51,932 / not written
                        route
route-02   ``fc5c2df``  GDS         +31.6     0.0       +5.9        0         0      211.0 x 151.3     51,932 / 58,318
route-03   ``1bcdd76``  GDS, ECO    +38.8     0.0       +7.6        0         0      211.0 x 151.3     51,985 / 58,485 [#]_
route-05   ``1bcdd76``  GDS         +40.1     0.0       +5.8        0         0      211.0 x 151.3     51,985 / 58,740 [#]_
=========  ===========  ==========  ========  ========  ==========  ========  =====  ================  =======================

.. [#] Ideal clocks before the clock tree; hold is repaired after it.
.. [#] The flow's global route estimates; detailed routing left faults that stopped extraction.
.. [#] Of which 3,345 hold cells. Cell area 9,231 um2, utilization 58.1% (cells, taps and memories over the core).
.. [#] Of which 3,291 hold cells. Cell area 9,265 um2, utilization 58.2%.

route-05 is the signed-off layout (``SIGNOFF PASS``, run record
``route-05.rst``), as route-03 was before it with twice the clock skew.
route-02's sign-off run failed on the grid's via stacks, the drop and the scan
ports' budgets. route-04 (three hookups of the memory clock gates) was judged
on the flow's figures alone and not kept.

Cells by unit
-------------

The first synthesis of the full design (run place-01) was repeated with the
five units kept apart, which the table counts. Kept borders stop some sharing
across units, so the total is 3% above the flat netlist's 51,932 cells, which
is the figure to compare with the 50,000 of the requirements. The plan's
estimates are those of the architecture's size table, grouped by unit.

======================  ========  ======  ===========  ================
Unit                    Cells     Flops   Area (um2)   Plan (cells)
======================  ========  ======  ===========  ================
``srs_ifft``            24,810    4,120   5,461.5      25,000
``srs_back``            20,359    6,043   9,093.2      13,000
``srs_input``           5,906     1,108   836.8        6,000
``srs_regs``            2,271     526     1,010.0      3,000 (with the
``srs_reg_frontend``    266       86      39.4         front end)
top level               21        4
total                   53,633    11,887
======================  ========  ======  ===========  ================

Area counts the memories inside each unit (channel store and results in
``srs_back``, reorder and feedback in ``srs_ifft``, configuration and sine table
in ``srs_regs``). The back end is 57% over its estimate. The flat netlist is
17.5% LVT, 71.6% RVT and 10.9% SLVT by cell count, within the 28% SLVT share.
