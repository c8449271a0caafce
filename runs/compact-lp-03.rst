compact-lp-03: clock gates of 8 to 64 bits and the spare cells
==============================================================

Synthesis inferred 60 clock gates for 1,819 bits (banks of 8 to 64 bits), and
the flow placed 47 spare clusters (611 cells) after the scan stitch. Setup
repair after the tree ran before the HB delay cells were freed, so no port
buffer became a delay cell. Sign-off's power run (``--only power``) read the
first power figure of 2.1::

  PASS  power        4 of 4 items passed, 320 s
  figures: power_mw=76.838

=================================  ==============  =============
Figure                             2.0 (clean-06)  compact-lp-03
=================================  ==============  =============
Workload power                     78.685 mW       76.838 mW
  registers, clock pin             13.214 mW       11.826 mW
  clock tree buffers               4.741 mW        4.166 mW
  clock gates, logic               0.065, 9.673    0.106, 9.806
Hold cells                         1,278           1,800
  scan hops, flop data inputs      183, 280        269, 725
  memory inputs, other             566, 249        645, 161
Tap route, final                   127.56 um       56.31 um
Spare cells, farthest point        none            611, 14.85 um
=================================  ==============  =============

The gates took 1.39 mW off the registers' clock pins and 0.58 mW off the tree,
close to the per-bank estimate of 1.81 mW committed with the goals, but 0.34
mW short of the goal. The hold cells fell by a quarter but stayed 522 over the
bound. The review of the placement plan (design review, rows RV-1 to RV-6)
found the taps region fuller than its check said and the strip above the pair
covering the channel store's west pin channel. Only power and the placement
checks were run.
