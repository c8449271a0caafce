compact-lp-08: BUFx6f leaves and power recovery
===============================================

The run went back to clock gates of 8 to 64 bits (the workload failed on the
final netlists of compact-lp-06 and -07 with gates from 4 bits), kept the
BUFx6f leaves of those runs, and added the flow's power recovery after repair
at global routing (``RECOVER_POWER = 50``). The flow's own helper first prints
``report_power``, which the layout tool refuses with both corners loaded::

  [ERROR STA-0103] there are several scenes: name one with -scene.
  Error: global_route.tcl, 121 STA-0103

so ``flow/compact_lp_grt_pre.tcl`` gives the stage a helper that runs the same
recovery without the report. It rebuilt 279 cones of logic and resized none on
the paths it took. Sign-off (``--only power,slack``)::

  figures: power_mw=76.662 period_ns=0.943 setup_slack_ns=0.03278 hold_slack_ns=0.007015

=================================  =============  =============
Figure                             compact-lp-04  compact-lp-08
=================================  =============  =============
Workload power                     76.757 mW      76.662 mW
Hold cells                         1,288          1,618
  scan hops, flop data inputs      165, 404       200, 637
  memory inputs, other             620, 98        610, 170
Setup at SS, hold at FF            +37.6, +3.9    +32.8, +7.0
Tap route, final                   47.08 um       47.15 um
=================================  =============  =============

Power fell by 0.10 mW and stayed 0.16 mW over the goal, while the BUFx6f
leaves cost 330 hold cells. This is the third measured attempt on power
(gates from 8 bits in compact-lp-03, smaller leaves in compact-lp-04, BUFx6f
leaves and recovery here), and what limits it is the writer: 1,284 of its
1,743 registers load on every edge without an enable, about 1.7 mW at their
clock pins (run power-01), which no synthesis setting can gate. Only an RTL
change with stage enables would reach them.
