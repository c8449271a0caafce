route-02: memory pin edges on M5 tracks, first GDS and whole sign-off
======================================================================

route-01 left nine router faults at the stage 1 feedback memory's pins, where
the nearest M5 track ran 33 nm inside the memory. A first fix put each
memory's pin column (12 nm in from its edge) on an M5 track. That centred the
V4 vias on the pins, whose M4 enclosures then reached the supply stripes in
every memory, and detailed routing ended with 297 faults::

  Violations left: 163 Metal Spacing on M4, 71 Short on M4, 45 Lef58EolKeepOut on M4, ...

The macro placement now puts the pin edge itself on an M5 track, as it
happened to lie at the stage 2 memory, which had routed clean. The vias then
stand on the pins' outer half, away from the stripes, and detailed routing
ends with no fault. The clock trunk (the pin's net and the root buffer's net
to the first branches near the centre) got double width and spacing on M4 to
M7. The run reached GDS at RTL ``fc5c2df``.

Sign-off
--------

The whole sign-off run on this layout failed on eight checks. Setup, hold,
clocks, electrical, routing, LVS, equivalence and crossings passed::

  setup_slack_func_SS_ns=0.031629  hold_slack_func_FF_ns=0.005946
  clock_latency_ns=0.2338  clock_skew_ns=0.0249  port_skew_ns=0.0154  clock_slew_ps=35.5
  FAIL  drc   rule/M7.W.2: 56 of 'Max. horizontal width of M7 : 640nm' ...
              rule/V6.S.1-2-3: 864 of 'Min. spacing between V6 : 45nm' ...
  FAIL  ir    drop/VDD: 5.2877 % (at most 3), 37 mV at u_ifft.u_stage_3.g_rf_32.u_line.u_macro
  FAIL  sdc   input_delay/func: scan_in[0] ... [-0.2338, 0.06618] ns against the mean clock arrival at SS

Both DRC rules come from the grid's via stacks from M6 to M9: the stack's M7
pad is as wide as the M9 strap (1.6 um), and its V6 cuts stand closer than the
deck's 45 nm. The drop sat on the south edge around the three feedback
memories, which draw their clock power every cycle (about 6.7 mW each, against
78 mW for the block), and reached them sideways over 0.288 um M6 straps from
via stacks 21.6 um apart; the rest of the die stayed under 1.2%. The scan
ports in functional mode were timed from the ideal clock edge, not from the
registers' mean arrival. ``rtl`` failed on one register of the fetch unit
because the RTL changed (``1bcdd76``) while the run was going, and the bench's
``test=regs`` runs failed on the bench's own new case, which also stopped
coverage and gate simulation. ``record`` had no row yet.

The fixes went into route-03.
