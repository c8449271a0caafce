compact-lp-15: release 2.1 laid out again with the mends
========================================================

Release 2.1 now takes the mends of run mend-01 after its own two patches
(``eco/0005-slot-hold-idle-gap-reset.patch`` and the bench's
``eco/0006-slot-hold-gap-bench.patch``), so its synthesis and layout were made
again from the patched RTL, in the working build on 8 threads. Release 3.0's
copy is now 2.1's, with the same four patches in the same order, so 3.0's
RTL, synthesis and layout do not change.

Hold cells
----------

With 2.1's settings unchanged the first layout left 1,332 hold cells against
the bound of 1,278 (``scripts/hold_cells.py``)::

  scan hops                    295
  flop data inputs             389
  memory inputs                488
  other                        160
  total                       1332
  FAIL 1332 hold cells, over 1278

The scan hops had taken 286 cells in clean-09, and they are the same hops
between clock leaves whose branches part high in the tree that releases 3.0
and 2.2 answer by ordering the chains by the tree (runs six-04 and fast-03).
``flow/compact_lp.mk`` now sets ``SCAN_RESTITCH_TREE``, which 3.0 and 2.2
already set, and the layout was made again from the placement::

  scan hops                     89
  flop data inputs             397
  memory inputs                500
  other                        144
  total                       1130
  pass 1130 hold cells, at most 1278
  pass 500 hold cells on memory inputs, at most 565

Sign-off
--------

``signoff run signoff/sandbank_srs_compact_lp.toml --record`` on the second
layout::

  PASS  goals        6 of 6 items passed, 0 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS sandbank_srs_compact_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench reached 100% of lines and branches, 29 of 30 mutants and 20 of 20
control mutants were killed, and the workload with gaps took 35,291 cycles.
The project's checks passed: insertion, floorplan and chains, spares, tap
route, supply points, hold cells, and no path from the core reset into a
memory input::

  memory inputs checked: 1318, reached from the core reset through logic: 0

``make mend-cases-compact-lp`` runs the bench on 2.1's chain with the bench
patch but without ``0005``: the slots and backpressure runs fail, the first
lines being::

  FAIL  +test=backpressure  ... gaps: 3 flushes before the end of the workload symbol
  FAIL  +test=slots  ... pause: high half acknowledged at edge 59451, before beat 0 of (1, 7) at edge 61106

and the ten other runs pass. Run with ``MEND_CASES_DROP=nothing``, which keeps
the mend, the same check fails because both runs pass.

The layout's small picture, from ``make pictures``, is
``runs/compact-lp-15-layout.png``.

==============================  ====================  ====================  ==================
Figure                          clean-09              compact-lp-15         Goal or limit
==============================  ====================  ====================  ==================
Setup at SS, hold at FF (func)  +34.8, +5.7 ps        +32.4, +5.4 ps        at least 0
Setup at SS (shift)             +766.3 ps             +756.2 ps             at least 0
Workload power                  75.21 mW              75.32 mW              at most 76.5 mW
Wire, spares included           318,492 um            315,884 um            at most 327,874 um
Hold cells (memory inputs)      1,255 (476)           1,130 (500)           at most 1,278 (565)
Scan hops' hold cells           286                   89
Insertion at SS, largest        259.4 ps              255.3 ps              at most 350 ps
Clock skew (port skew)          27.8 (12.4) ps        24.5 (10.7) ps        at most 40 ps
SLVT share                      8.8%                  9.1%                  at most 28%
IR drop, worse rail             2.31%                 2.33%                 at most 3%
Spares, farthest point          637, 14.79 um         637, 14.89 um         565, 20 um
Tap route                       42.71 um              43.49 um              at most 63.78 um
Cells, synthesized and placed   51,459 / 56,939       51,516 / 56,822
Final DEF SHA-256               ``8f818fc8...``       ``31c6f714...``
==============================  ====================  ====================  ==================
