compact-lp-09: the release layout
=================================

The layout of release 2.1 takes compact-lp-04's settings (clock gates of 8 to
64 bits, BUFx8 allowed at the leaves, the memory clock lead) and the power
recovery of compact-lp-08. The recovery changed little here, and the hold
cells came out as in compact-lp-04. Sign-off (``--only power,slack``)::

  figures: power_mw=76.749 period_ns=0.943 setup_slack_ns=0.039166 hold_slack_ns=0.007108

=================================  =============  =============  =============
Figure                             compact-lp-04  compact-lp-08  compact-lp-09
=================================  =============  =============  =============
Workload power                     76.757 mW      76.662 mW      76.749 mW
Hold cells                         1,288          1,618          1,288
  memory inputs                    620            610            620
Setup at SS, hold at FF            +37.6, +3.9    +32.8, +7.0    +39.2, +7.1
Tap route, final                   47.08 um       47.15 um       47.08 um
=================================  =============  =============  =============

This layout is released rather than compact-lp-08's, whose 0.09 mW less power
cost 330 more hold cells and still missed the goal. The power goal and the
hold-cell bounds stay open in ``signoff/pending`` with their figures and
causes. The whole sign-off of this layout is run from a clean checkout in run
clean-07.
