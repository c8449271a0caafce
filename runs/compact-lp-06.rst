compact-lp-06 and compact-lp-07: gates from 4 bits, BUFx6f leaves
=================================================================

Both runs took clock gates from 4 bits on (79 gates for 1,916 bits) to gate
the small banks as well, and let the tree builder use BUFx6f. Run
compact-lp-06 also let the memory clock lead hang a memory's gate one level
higher on a buffer shared with other sinks. It moved five channel-store
memories by 22 to 24 ps at SS, and the memory-input hold cells fell to 510.
Sign-off's power run then failed, because the workload failed on the final
netlist, in the simulation without cell delays that gives the activity::

  ERROR power        0 of 1 items passed, 282 s
        error run: the workload test=workload fails on the final netlist: BENCH FAIL entry 3 read
        0000ffedffeeffff..., expected fff6000d0011fffd... (91 errors)

The channel entries came back as their neighbours' words. The placed
netlist is equivalent to the patched RTL (equivalence checker), and setup and
hold passed
(+56.4 ps, +6.5 ps). Run compact-lp-07 took the shared-buffer step back out,
and the workload failed again on the same entries, so the shared-buffer step
is not the cause. What the two runs share against compact-lp-04 is the gates
from 4 bits on. Which registers took the wrong word in that simulation was not
found then, and the runs are not used.

Added after run compact-lp-12: that run met the same symptom (channel store
entries read back wrong in the workload on the final netlist) and traced it to
a fault of the scan re-stitch after the clock tree, which moved a repair
buffer shared by a chain's end and a channel store address gate; only the
placed netlist had been proved equal here, before the re-stitch. That fault
is the likely cause of these two failures as well, but the runs were not
repeated to show it.

=================================  =============  =============  =============
Figure                             compact-lp-04  compact-lp-06  compact-lp-07
=================================  =============  =============  =============
Clock gates, gated bits            60, 1,819      79, 1,916      79, 1,916
Hold cells                         1,288          1,570          1,384
  scan hops, flop data inputs      165, 404       282, 592       275, 543
  memory inputs, other             620, 98        510, 186       473, 92
Setup at SS, hold at FF            +37.6, +3.9    +56.4, +6.5    +33.0, +7.4
Workload on the final netlist      passed         failed         failed
=================================  =============  =============  =============
