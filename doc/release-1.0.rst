=========================
Sandbank-SRS release 1.0
=========================

Release 1.0 is withdrawn and must not be used. It carries the input
sequencer's unreset ``busy_set_u0``, which release 1.1 mends, and three faults
of the frozen RTL that releases 1.1, 2.1, 3.0 and 2.2 mend (run mend-01): a
CONFIG write can change a group's window start between its transforms, a gap
of 15 to 31 cycles before a group start can start a flush, and the core
reset can leave a configuration or sine-table word partly written. Release
1.1 takes its place in the present slot with the same abstract. These notes
describe 1.0 as it was issued. ``make signoff`` no longer signs it off, and
its final layout is still built as the abstract that 1.1 keeps.

Release 1.0 hands over the signed-off ``sandbank_srs`` block: the uplink
sounding reference signal processor on ASAP7 at 1.06 GHz, with 16 SRAM macros
and 51,969 synthesized cells, on the memory release without the 256x256
shape.

Release commit
==============

The release commit is ``0e5776b``, with the RTL frozen at ``1bcdd76``.
Run clean-03 cloned it into an empty folder, linked
``build`` to an empty folder and ran, on 8 cores:

========================================  ============================================
Command                                   Verdict
========================================  ============================================
``make signoff``                          exit 0: SIGNOFF PASS (29 passed; not
                                          applicable: frozen, antenna, rebuilt, levels,
                                          faults), and every project check passed
``signoff run --release``                 SIGNOFF PASS, no bar named
``make handoff``                          exit 0: views read back against the layout,
                                          worst slacks within 1.26 ps of sign-off's
========================================  ============================================

Later commits change documents and run records only, and no figure.

Limits and size at RTL freeze
=============================

The limits were locked again at RTL freeze, with a die of at most
32,000 um2 and 100,000 cells as the ceiling itself, and the limits of ECO 1
and of the later derivatives include them unchanged. At freeze the
synthesized standard cells take 7,609 um2 and the 16 memories 8,713 um2. At
53% starting utilization and 1.4:1 this gives a core of 208.98 x 149.04 um
and a die of 211.15 x 151.44 um, which the rows' 0.27 um pitch makes
1.394:1.

Hand-off files
==============

``make handoff`` writes these into ``build/handoff/`` from the final layout.
The Sandbank-SRS integration notes, section Hand-off views, describe each
and how it is rebuilt.

=============================  ==============================================
File                           Content
=============================  ==============================================
``sandbank_srs.gds``           layout
``sandbank_srs.lef``           abstract, M1 to M7 blocked, M8 straps as
                               obstructions, supply pins on M9
``sandbank_srs.v``             final netlist, logic cells
``sandbank_srs_physical.v``    final netlist with physical cells and supplies
``sandbank_srs_SS.lib``        timing model at SS, 0.63 V, 100 C
``sandbank_srs_FF.lib``        timing model at FF, 0.77 V, 0 C
``sandbank_srs.spef``          parasitics of the final layout
``func.sdc``, ``shift.sdc``    stand-alone constraints of both modes
``pin_order.txt``              west and east pin order
``scan_chains.txt``            the nine scan chains, flop by flop
=============================  ==============================================

Results of the memory release
=============================

The final netlist and the GDS hold no instance of ``fakeram7_256x256``
(``make signoff``, part ``withdrawn-final``). In the same sign-off run the
bench measured 33,433 cycles for the comb-4 symbol of 128 segments, against
35,348, and a channel read latency of 4 cycles at most, against 4.

Open items
==========

No item of the sign-off is open, so the project keeps no
``signoff/pending``. The known weaknesses of 1.0 are listed in the
Sandbank-SRS known weaknesses, section Release 1.0.
