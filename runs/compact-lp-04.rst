compact-lp-04: the taps region sized on its free area, smaller leaves, memory clocks ahead
==========================================================================================

Three changes went into the run. The taps region's fill is now taken over its
area less the pin channels' blockages, and the region grew to 64% full (the
reorder pair 42 um apart, the strip above the pair stopped 8 um short of the
channel store's west pin channel, 30 um up the store's west side). The tree
builder may use BUFx8 as well as BUFx12f. And ``flow/memory_clock_lead.tcl``
takes memory clocks earlier after the tree (run hold-02), within the skew plan
and 20 ps of input setup slack. It took the buffer behind the gate out on 7 of
the 16 memories, each by about 4 ps at SS::

  Memory clocks: latest register 280.9 ps at SS, memory clocks kept at 247.5 ps or later
  Memory clocks: u_back.u_writer.u_results.u_macro   266.4 ->  262.8 ps at SS, worst input hold   -4.6 ->    0.0 ps
  Memory clocks: 7 of 16 memories clocked earlier

Sign-off (``--only power,slack``)::

  PASS  slack        42 of 42 items passed, 336 s
  PASS  power        4 of 4 items passed, 481 s
  figures: power_mw=76.757 period_ns=0.943 setup_slack_ns=0.037631 hold_slack_ns=0.003895

=================================  =============  =============
Figure                             compact-lp-03  compact-lp-04
=================================  =============  =============
Workload power                     76.838 mW      76.757 mW
  clock tree buffers               4.166 mW       3.948 mW
Hold cells                         1,800          1,288
  scan hops, flop data inputs      269, 725       165, 404
  memory inputs, other             645, 161       620, 98
Tap route, final                   56.31 um       47.08 um
Setup at SS, hold at FF            not run        +37.6, +3.9 ps
First routes over, after passes    not recorded   11,927, 0
=================================  =============  =============

The hold cells came within 10 of the bound, but memory inputs rose to 620.
Three register files clock last (279 ps against the latest register's 281 ps)
and keep short paths from their butterflies, and the lead did not move them,
since their gate shares its buffer with other sinks. Power was 0.26 mW over
the goal. A rerun with the lead allowed to hang a gate on a shared buffer
(compact-lp-05) made the same decisions and the same layout.
