=========================
Sandbank-SRS release 1.1
=========================

Release 1.1 is release 1.0 of ``sandbank_srs`` with one functional ECO. The
register ``busy_set_u0`` of the input sequencer, which had no reset, is reset
to 0 by the core reset. In four-state simulation of the 1.0 RTL every bench run
stalled at its first group start, because the result sender shifts its busy
mask by that register on every cycle (run fourstate-01). Nothing else in the
design changed.

The change was made as an ECO on the routed 1.0 layout (``flow/eco1.tcl``,
run eco1-01): six ``AND2x2`` gates with the active-low core reset, one in
front of each bit's D pin, placed in free sites beside the flops, with only
the touched nets routed again. Pins, pin order, outline, placement of
every 1.0 cell and the clock tree are unchanged, as the sign-off's frozen check
shows. The 1.0 RTL and bench stay frozen. The RTL change is
``eco/0001-reset-busy-set-u0.patch``, applied by make to a copy, and ``make
signoff`` rebuilds both releases from one checkout. The sign-off
configuration ``signoff/sandbank_srs_eco1.toml`` holds the change to its plan
with a frozen table and goals: 6 cells added, none moved, resized or
removed, at most 18 nets routed again, and 1.0's pins, pin order, outline,
placement and clock tree unchanged.

Release commit
==============

The release commit is ``4dc096f``. Run clean-05 cloned it into an empty
folder, linked ``build`` to an empty folder and ran, on 8 cores:

========================================  ============================================
Command                                   Verdict
========================================  ============================================
``make signoff``                          exit 0 after 45 minutes: SIGNOFF PASS for
                                          release 1.0 (29 passed) and for ECO 1 (30
                                          passed, with its frozen table and goals),
                                          and every project check of both passed
``signoff run --release`` on ECO 1        SIGNOFF PASS, no bar named
``make handoff``, and with                exit 0: the views of 1.1 and of 1.0 read back
``HANDOFF_VARIANT=base``                  against their layouts, worst slacks within
                                          1.26 ps of sign-off's
========================================  ============================================

Run clean-04, at the commit before, passed both sign-off runs but failed the
ECO's insertion check, whose folder did not yet exist. Run clean-05 is the
release run. Later commits change documents and run records only, and no
figure.

Hand-off files
==============

``make handoff`` writes the views of 1.1 into ``build/handoff/eco1/`` from the
ECO's final layout, and ``make handoff HANDOFF_VARIANT=base`` those of 1.0
into ``build/handoff/base/``. The files are the same as in 1.0. Of them, the
SoC team must take again:

=============================  ==============================================
File                           Change from 1.0
=============================  ==============================================
``sandbank_srs.gds``           six gates, their wires and fill
``sandbank_srs.v``             six gates and six nets
``sandbank_srs_physical.v``    the same, and the fill around the gates
``sandbank_srs.spef``          the 15 nets routed again
``sandbank_srs_SS.lib``,       area 0.525 um2 larger, ``res_ready`` setup
``sandbank_srs_FF.lib``        and hold up to 0.23 ps apart, other arcs
                               0.01 ps or less
=============================  ==============================================

The LEF, both constraint files, the pin order and the scan chains are the same
as 1.0's, byte for byte.

Results
=======

Timing, clock, drop, area and bench figures equal those of 1.0, since the
ECO touched six D paths that have over 200 ps of setup slack: setup +40.1 ps
at SS, hold +5.8 ps at FF, clock insertion 248.7 ps at SS, skew 19.5 ps, IR
drop 2.16% and 2.05%, die 31,978 um2, 8.1% SLVT, 58,746 placed cells (six
more than 1.0), 340,993 um of wire, 78.9 mW on the workload, 33,433 symbol
cycles and a read latency of 4. The ECO added 6 cells and routed 15 nets
again, within its goals of 6 and 18, and moved, resized or removed no cell of
1.0 (run clean-05). Its final netlist is equal to the patched RTL (sign-off's equivalence
checks and the project's equivalence proof). All twelve bench runs pass in
four states on the patched RTL and on the final netlist. The final netlist and
GDS hold no instance of the withdrawn ``fakeram7_256x256``.

Open items
==========

No sign-off item is open in either configuration, and the project keeps no
``signoff/pending`` or ``tb/pending``. The weaknesses of 1.0 stand, except
the four-state stall of the RTL, which this release removes. They and the two
that come with 1.1 are listed in the Sandbank-SRS known weaknesses, sections
Release 1.0 and Release 1.1.
