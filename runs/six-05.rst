six-05 and six-06: release 2.2 laid out again with the mends
=============================================================

Release 2.2 takes the mends' patch after its own four (run mend-01), so its
synthesis and layout were made again from the patched RTL with 2.2's
settings, on 8 threads in the working build. six-05 had the first form of the
mend (``a87f326``), and six-06 the final one (``dac240a``), whose hold on a
configuration slot counts only cycles with the input buffer empty. Nothing
of 2.2's layout settings changed. Hold cells are counted by
``scripts/hold_cells.py`` on the final netlist, with scan hops, flop data
inputs, memory inputs and other in brackets.

==========================  =========================  =======================
Layout                      Hold cells                 Insertion, skew at SS
==========================  =========================  =======================
six-04 (before the mends)   1,168 (99/350/521/198)     271.6, 34.0 ps
six-05                      1,245 (88/547/501/109)     not read
six-06                      1,193 (97/585/415/96)      270.1, 34.7 ps
==========================  =========================  =======================

Both layouts met the bound of 1,330 and the 565 on memory inputs. The scan
hops kept the gain of the tree order, and the flop data and memory inputs
traded about 150 cells between them, within the spread that the known
weaknesses give for this count. six-05's sign-off was stopped when the mend
changed, so only its hold cells were read.

Sign-off of six-06
------------------

Sign-off of six-06 in the working build (its bench without the mends' cases)
passed every group but the goals, on the wire::

  PASS  slack        42 of 42 items passed, 367 s
  FAIL  goals
          fail wire_length_um: 3.3743e+05 (at most 3.36e+05)
  SIGNOFF FAIL sandbank_srs_six (not signed off): 28 passed; failed: goals

The wire grew by 5,981 um over six-04's, 1.8%, while synthesis added 50
cells and the hold cells 25. Trial layouts of 2.1 and 2.2 have moved the wire
by about 2% with no change of cause, and six-04 met the goal by 1.4%, so a
layout of the same settings can land on either side of it. No change at a
cause of the wire was found in the time of this change, so release 2.2 was
not issued again with the mends: its settings and patches stay as in six-04,
which builds its layout again unchanged, and it keeps the faults (known
weaknesses, section Releases 1.0 to 2.2). The sign-off was run with
``--record``, and 2.2's rows of the run table were put back to six-04's.

==============================  ===============  ===============  ===================
Figure                          six-04           six-06           Goal
==============================  ===============  ===============  ===================
Setup at SS, hold at FF (func)  +29.9, +4.3 ps   +28.7, +4.4 ps   at least 0
Setup at SS (shift)             +746.5 ps        +746.0 ps        at least 0
Workload power                  75.68 mW         76.375 mW        at most 76.5 mW
IR drop                         2.34%            2.35%            at most 3%
Wire length                     331,444 um       337,425 um       at most 336,000 um
SLVT share                      9.3%             12.7%            at most 28%
Hold cells (memory inputs)      1,168 (521)      1,193 (415)      at most 1,330 (565)
Insertion at SS, skew           271.6, 34.0 ps   270.1, 34.7 ps   at most 350, 40 ps
Spare cells, farthest point     637, 14.91 um    637, 14.94 um    565, 20 um
Tap route                       44.09 um         46.18 um         at most 63.78 um
Cells, synthesized and placed   55,234 / 60,599  55,284 / 61,099
==============================  ===============  ===============  ===================

The final DEF's SHA-256 is ``951151ac8e7f5716cb65d3d88b8a010196eb3cb402141a4dc294589ba5f77854``.
