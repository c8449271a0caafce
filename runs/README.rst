Runs
====

Each run is one pass of the flow from a clean build folder at a recorded RTL
revision (``make synth cell-count place eqcheck check-floorplan``). Its figures
come from the flow's own reports. Timing before the clock tree is read on
estimated wires with ideal clocks, at the slow corner, with scan flops, clock
gates, 5% derates and the 30 ps setup uncertainty. Memory timing rests on the
typical-only views of the fake memories and is an estimate. From a clean build
folder, ``make -k ci`` took 3 min 42 s on 8 cores at place-03, of which the
flow through placement and both equivalence proofs take about 75 s.

=========  ===========  ==========  ========  ========  ==========  ========  =====  ================  =======================
Run        RTL          Stage       WNS (ps)  TNS (ps)  Hold (ps)   Overflow  DRC    Die (um)          Cells (synth / placed)
=========  ===========  ==========  ========  ========  ==========  ========  =====  ================  =======================
place-01   ``fc5c2df``  placement   -10.9     -19.1     -6.2 [#]_   not run   not    211.0 x 151.3     51,932 / 54,800
                                                                                run
place-02   ``fc5c2df``  placement   -6.9      -7.4      -4.9 [#]_   not run   not    211.0 x 151.3     51,932 / 54,871
                                                                                run
place-03   ``fc5c2df``  placement   +2.5      0.0       -4.7 [#]_   not run   not    211.0 x 151.3     51,932 / 54,751
                                                                                run
=========  ===========  ==========  ========  ========  ==========  ========  =====  ================  =======================

.. [#] Ideal clocks before the clock tree; hold is repaired after it.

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
