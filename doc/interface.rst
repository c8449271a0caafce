======================
Sandbank-SRS interface
======================

Sandbank-SRS has four edges of ports. Samples come in from the west on an
AXI4-Stream, per-user results leave to the north on a valid/ready port, the
beamforming-weight block reads channel coefficients from the east, and the SoC
reaches the registers through a four-phase request/acknowledge port on the
south edge. All ports except the register port are synchronous to
``clk_core``. The register port is synchronous to ``clk_reg``, which is
asynchronous to ``clk_core``. The port budgets are given in the
specification, section Timing budgets.

A transfer on a valid/ready port takes place at a rising ``clk_core`` edge at
which both valid and ready are high. Bits marked reserved are ignored on
input and driven 0 on output.

This document describes releases 1.1, 2.1, 3.0 and 2.2. Release 3.0 runs the
core clock at 833 ps where the table below gives 943 ps, and release 2.2 has
six window engines (register ``INFO``), so it loses fewer of a group's
overlapping windows. In all else they behave alike at the ports.

Ports
=====

==================  ===  =====  =====  ========================================
Port                Dir  Width  Clock  Meaning
==================  ===  =====  =====  ========================================
``clk_core``        in   1             core clock, 943 ps
``clk_reg``         in   1             register clock, 5 ns
``rst_core_n``      in   1             core reset, active low
``rst_reg_n``       in   1             register front-end reset, active low
``s_axis_tvalid``   in   1      core   sample valid
``s_axis_tready``   out  1      core   sample ready
``s_axis_tdata``    in   32     core   sample, [15:0] I, [31:16] Q, two's
                                       complement
``s_axis_tuser``    in   16     core   transform tag, see Sample input
``s_axis_tlast``    in   1      core   expected on beat 255 of a transform
``chan_req_valid``  in   1      core   read request valid
``chan_req_ready``  out  1      core   read request ready
``chan_req_addr``   in   9      core   [8] depth bank, [7:0] word
``chan_rsp_valid``  out  1      core   read data valid
``chan_rsp_data``   out  256    core   channel entry, see Channel read port
``res_valid``       out  1      core   result valid
``res_ready``       in   1      core   result ready
``res_data``        out  64     core   result word
``reg_req``         in   1      reg    four-phase request
``reg_ack``         out  1      reg    four-phase acknowledge
``reg_write``       in   1      reg    1 write, 0 read
``reg_addr``        in   12     reg    word address
``reg_wdata``       in   32     reg    write data
``reg_rdata``       out  32     reg    read data, valid while ``reg_ack`` is
                                       high after a read
``scan_en``         in   1             scan shift enable
``scan_in``         in   9             chains 0 to 7 on ``clk_core``, chain 8
                                       on ``clk_reg``
``scan_out``        out  9             chain outputs, stitched by the flow
==================  ===  =====  =====  ========================================

``scan_en`` must be 0 in functional operation. The scan chains and their
order are set by the layout, not by the RTL, which ties ``scan_out`` low.

Sample input
============

The symbol buffer sends one transform at a time as 256 beats of one antenna
of one segment of one group. The block accepts one beat per cycle.

========  ===================================================================
TUSER     Field
========  ===================================================================
[2:0]     antenna a
[5:3]     segment s
[11:6]    group, the index u0 of the group's first user
[12]      symbol start, set on the first group of a symbol
[15:13]   reserved
========  ===================================================================

Framing
-------

* A transform is exactly 256 accepted beats, k = 0 to 255, counted by the
  block. TUSER is sampled on beat 0 of each transform, and the TUSER of the
  other beats is ignored. Its group field is used only at a group start, and
  the expected successor is decided by (s, a) alone.
* TLAST is checked only. TLAST high on a beat other than 255, or low on beat
  255, sets ``STATUS.FRAMING``, and the beat is processed as usual.
* Within a group, transforms come segment-major and antenna-minor, (s, a) =
  (0, 0), (0, 1) to (0, 7), (1, 0) to (S-1, 7). Every group has all 8
  antennas. S is set by the group's MSC (see the specification, section
  Configuration).
* A transform with s = 0 and a = 0 is a group start, whatever came before it.
  If the previous group had not reached (S-1, 7), that group is abandoned. It
  produces no result word and sets no busy bits, and ``STATUS.FRAMING`` is
  set. Its transforms already accepted are still processed.
* A transform that is neither a group start nor the expected successor
  (including s >= S, or any transform while no group is open) is consumed at
  full rate and discarded without being transformed, and ``STATUS.FRAMING``
  is set. The rest of that group is discarded too, up to the next group
  start.

Flow control
------------

Outside reset, ``s_axis_tready`` is low only in two cases, and a source that
sends the transforms of a symbol back to back meets neither inside a group.

* At a group start, while the block picks the slot, reads the configuration
  of the group and waits for busy users. With no busy user, ``s_axis_tready``
  is low for 5 cycles plus one per configuration word read, at most 17 cycles
  at a group of 12 words. The wait for busy users lasts until their results
  have been taken on the north port and has no bound of its own. Beats pass a
  two-entry input buffer, so ``s_axis_tready`` can fall after beat 0 or beat 1
  of the group start has been transferred.
* During a flush. An idle cycle is a cycle at a transform boundary in which
  the sequencer takes no beat from its input buffer. After 32 idle cycles, if
  a transform has entered the IFFT since the last flush, the block feeds 256
  zero beats into the IFFT to push the last transform out, and
  ``s_axis_tready`` is low for those 256 cycles (see the specification,
  section IFFT). The cycles of a group start from its slot pick to the end of
  its busy check are not idle cycles and never start a flush, so a gap of
  fewer than 32 cycles at the port before a group start causes no flush. They
  pause the count without clearing it. A group start's wait for busy users is
  idle, so that wait lets the flush run, and after a gap of 31 cycles the
  flush starts in its first cycle. The idle cycles are counted behind the
  input buffer, so after a gap of exactly 32 cycles the flush starts with
  beat 0 of the next transform already transferred.

TDATA may take any 16-bit value in I and Q. Beats past the segment's occupied
length M are consumed and their product is forced to zero.

Result port
===========

The north port carries one 64-bit result word per user and group, whose
fields are given in the specification, section Result word.

* Once ``res_valid`` is high, it stays high and ``res_data`` stays stable
  until the transfer, except in a core reset.
* Every user of a completed group gives exactly one result word. A word is
  offered only once both the user's result and its last channel column have
  been written, and the transfer clears the user's busy and unsent bits.
* The results of one user come in the order of its groups. Across users, the
  sender picks the lowest user index that is waiting when it starts to fetch a
  word, so words of different users need not come in the order in which
  their groups ended.
* ``res_ready`` may stay low for any time, and the engines do not wait for it.
  Finished results stay in the block, and only a group start whose users are
  still waiting stalls the input.

Channel read port
=================

A read is accepted at edge c when ``chan_req_valid`` and ``chan_req_ready``
are high. ``chan_rsp_valid`` is high in the cycle after edge c+3, for one
cycle, with the entry on ``chan_rsp_data``, and the reader samples both at
edge c+4. The latency is exactly 4, and the port has no response back-pressure.
Reads can be accepted at every edge. Outside a response cycle the data is
undefined.

================  ===========================================================
Address bits      Meaning
================  ===========================================================
[8]               depth bank
[7:0]             word
[8:0]             entry e = user * 8 + segment
================  ===========================================================

=============  ==============================================================
Data bits      Meaning
=============  ==============================================================
[64c+63:64c]   column c (0 to 3) = {antenna 2c+1, antenna 2c}
[32b+31:32b]   antenna b (0 to 7), the coefficient {Q[15:0], I[15:0]}
=============  ==============================================================

``chan_req_ready`` is low in reset and for one cycle whenever a channel write
has waited 16 cycles for a cycle without an accepted read. While writes are
pending and a read is offered at every edge, one edge in 17 refuses it. The
content of an entry that has never been written is undefined, and the
specification, section Channel coefficient, gives the value of a written one.

Register port
=============

The register port is a four-phase handshake in ``clk_reg``:

1. The SoC drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It keeps all three stable while ``reg_req`` is high.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high. After a write it is
   undefined.
3. The SoC drops ``reg_req``.
4. The block drops ``reg_ack``. The SoC may raise ``reg_req`` again only
   after it has seen ``reg_ack`` low.

The time from request to acknowledge is not fixed. It includes two
synchroniser passes in each direction and the waits of the register in
question, which are listed with the registers below. At the rated clocks an
access without a wait (CTRL, STATUS, INFO, ROW, a CONFIG low half and the
unlisted addresses) raises ``reg_ack`` at the fifth rising ``clk_reg`` edge
after ``reg_req`` rises, and the SoC samples it high at the sixth.

Crossing
--------

The front end on ``clk_reg`` captures the write flag, address and write data in
its own flops when it takes a request, and raises an internal request. Only
this request (into ``clk_core``) and the core's acknowledge (into ``clk_reg``)
cross, each through a two-flop synchroniser. The core captures the held address
and data with an enable taken from its synchronised request, and the front end
captures the read data, which the core holds while its acknowledge is high,
with an enable taken from the synchronised acknowledge. No data bit is
synchronised on its own, and two reads of a changing value return one whole
value each (design review case DR-6). The internal handshake is four-phase too.
The front end drops ``reg_ack`` only after the core's acknowledge has fallen,
so a new request cannot meet the tail of the old one.

Registers
=========

Registers are 32 bits wide at 12-bit word addresses. Addresses not listed
below ignore writes and read 0, and so do the unused bits of listed
registers. Reset values are those after a core reset.

==============  ========  ======  =============================================
Address         Name      Access  Wait
==============  ========  ======  =============================================
0x000           CTRL      rw      none
0x001           STATUS    r, w1c  none
0x002           INFO      r       none
0x100 to 0x1FF  CONFIG    rw      free macro cycle, slot not in use (see
                                  CONFIG)
0x200 to 0x2FF  SINE      rw      a cycle without an accepted beat
0x300 to 0x30F  ROW       rw      none
==============  ========  ======  =============================================

CTRL
----

======  ===============  =====  ===============================================
Bits    Field            Reset  Meaning
======  ===============  =====  ===============================================
0       NEXT_SLOT        0      slot taken at the next group start with the
                                symbol-start flag
15:8    READOUT_START    0      readout start tap n0, sampled for each
                                transform when the sequencer takes its beat 0
                                (see Ordering)
======  ===============  =====  ===============================================

STATUS
------

Each flag is set by its event and cleared by writing 1 to its bit. A flag set
by an event in the cycle of a clearing write stays set.

======  ===========  =====  ===================================================
Bits    Field        Reset  Set when
======  ===========  =====  ===================================================
0       FRAMING      0      TLAST misplaced, a group abandoned, or a transform
                            out of order discarded
1       LOST         0      a window found no free engine
2       CONFIG       0      a group had no LAST within 12 words, or reached
                            past user 63
======  ===========  =====  ===================================================

INFO
----

======  ============  ==========  =============================================
Bits    Field         Reset       Meaning
======  ============  ==========  =============================================
0       ACTIVE_SLOT   0           slot of the current symbol
11:8    N_ENGINES     parameter   number of window engines, 3 to 6
16      INFLIGHT0     0           slot 0 has transforms in flight
17      INFLIGHT1     0           slot 1 has transforms in flight
======  ============  ==========  =============================================

CONFIG
------

Address 0x100 + 2*w + h reaches half h of configuration word w, where
w = slot*64 + user (0 to 127), h = 0 for bits 31:0 and h = 1 for bits 63:32.
The word's fields are given in the specification, section Configuration.

* A write to a low half stores the data in a holding register and completes
  at once.
* A write to a high half writes {wdata, holding register} to word w of the
  macro. It waits while w's slot is in use and then for a cycle in which no
  pipeline reader uses the macro.
* A read returns the addressed half from the macro. It waits for a cycle in
  which no pipeline reader uses the macro.

A slot is in use while either of these holds:

* It has transforms in flight (INFO bits 16 and 17). A transform is in flight
  from the cycle after the sequencer takes its beat 0 from the input buffer
  until it retires in the writer.
* The group at the input holds it. A group holds its slot from the cycle
  after its group start picks the slot until the sequencer takes beat 0 of
  its last transform, (S-1, 7). The hold ends earlier at the next group start,
  which then holds the slot that it picks, and at a transform of the group
  that is discarded as out of order. It also ends once the input buffer has
  stayed empty for 8,192 cycles, so that a write never waits for good on an
  input that has stopped inside a group, and it holds again from the next
  beat that arrives. A beat waiting in the buffer, such as a group start in
  its wait for busy users, keeps the hold. INFO does not show the hold.

A group therefore measures all its transforms on the configuration that it
read at its start, also when the input pauses inside the group, unless the
pause lasts 8,192 cycles (specification, section Input sequencer).

Software writes the low half and then the high half of each word. The holding
register is shared by all words, and a high half pairs with the last low half
written at any CONFIG address. The macro is not reset, and the holding
register is undefined after a core reset.

SINE
----

Address 0x200 + i reaches table word i (0 to 255), {C_i (31:16), S_i (15:0)}.
The standard contents are given in the specification, section Sine table.
Reads and writes wait for a cycle in which the sequence generator does not
read the table. It reads on each accepted beat, and the wait is bounded by the
longest group (16,384 beats) plus its group start. Between groups and between
symbols the access completes in a few cycles. The table is not reset.

ROW
---

Row r (0 to 7) holds 24 two-bit codes e = 0 to 23.

==========  ===================  =================================
Address     Bits                 Content
==========  ===================  =================================
0x300 + 2r  [2e+1:2e]            code of entry e, for e = 0 to 15
0x301 + 2r  [2(e-16)+1:2(e-16)]  code of entry e, for e = 16 to 23
0x301 + 2r  [31:16]              reads 0
==========  ===================  =================================

Code 0, 1, 2 and 3 stand for the phases -3, -1, 1 and 3 times pi/4. ROW
accesses complete at once. The rows are undefined after a core reset, and
software loads them before the first group that uses them.

Resets
======

Both clocks run during reset, and each reset must last at least 8 cycles of
its own clock. The specification, section Resets, gives what each reset
clears. At the ports:

* No transfer is accepted on the sample input or the channel read port at a
  ``clk_core`` edge at which ``rst_core_n`` is low, nor at the first three
  edges after it rises (the reset synchroniser's release and the ready
  flops' load). Transfers can be accepted from the fourth edge.
* ``res_valid`` and ``chan_rsp_valid`` fall at the first ``clk_core`` edge in
  reset. A result word or read response still offered at that edge is
  transferred there, and one not yet taken by then is lost.
* A read accepted less than 4 cycles before a core reset may get no response.
* ``reg_ack`` is low from the first ``clk_reg`` edge at which ``rst_reg_n`` is
  low, and does not rise again before a new request.

A register access cut by a reset has these outcomes:

==================  ==========================================================
Reset               Outcome
==================  ==========================================================
core alone          The access is dropped in the core. If ``reg_req`` is still
                    high when the core leaves reset, the core serves the
                    access as new and ``reg_ack`` rises as usual. A write cut
                    this way can take effect twice, with the same data.
front end alone     ``reg_ack`` and the internal request drop. The core drops
                    the access if it has not yet performed it. The front end
                    takes a new request only once the core's acknowledge is
                    low, and a late acknowledge cannot answer it. The SoC sees
                    no acknowledge and must repeat the access, which may or
                    may not have taken effect.
both                Both sides restart idle. The access may or may not have
                    taken effect.
==================  ==========================================================

A request raised at the first ``clk_reg`` edge after ``rst_reg_n`` has risen
is served normally, once the core is out of reset and its acknowledge of any
cut access has fallen.

Unknown values
--------------

The data ports are defined only while their valid or acknowledge says so. In
four-state simulation from power-up, ``res_data``, ``chan_rsp_data`` and
``reg_rdata`` are unknown until they are first loaded, because their flops
have no reset. A read of a channel entry that was never written returns an
undefined ``chan_rsp_data`` with ``chan_rsp_valid`` high, and so does a register
read of a configuration word, sine table word or ROW register that was never
written. The control outputs (``s_axis_tready``, ``chan_req_ready``,
``chan_rsp_valid``, ``res_valid`` and ``reg_ack``) are known from the first edge
of their clock in reset.

Ordering
========

Where two requests meet on one address or resource, the outcome is as
follows.

Channel read and write on one entry
  The order is free. A read accepted while the writer updates a column of the
  same entry returns either the old or the new value of that column. Each
  column is written whole, and no column mixes the two.

Channel read while its user is sounded again
  A user's entries hold one whole sounding from the transfer of its result
  word until the start of its next group. The next group cannot start before
  that transfer, because the user's busy bit holds it back. Outside this
  interval a read can return columns and segments of two soundings.

Register access to the active configuration slot
  A CONFIG write waits while its slot is in use (section CONFIG). For the slot
  of the current symbol the wait ends when the slot's last transform retires
  after the input has moved to the other slot, at most one symbol plus the
  drain after the move, and it does not end while the input keeps using the
  slot, unless the input buffer stays empty for 8,192 cycles. CONFIG reads
  wait only for a free macro cycle, not for the slot, and return the stored
  word.

CONFIG write and a group start's configuration reads
  A high-half write that reaches the macro in the cycle in which a group start
  picks that slot, or earlier, is read by the group. A later one waits until
  the group no longer holds the slot. A group start never reads some words of
  its slot from before a write and some from after it.

SINE access during a symbol
  The access waits for a cycle without an accepted beat, at most the longest
  group plus its group start, and then completes. The generator does not wait
  for the register port. A write changes the sequence of every beat read after
  it, so software loads the table before traffic and leaves it alone.

Slot switch during a symbol's drain
  ``CTRL.NEXT_SLOT`` may be written at any time and takes effect at the next
  group start with the symbol-start flag. Each transform carries its slot to
  the writer, so transforms of the previous symbol still in the pipeline use
  their own slot to the end, and ``INFO.ACTIVE_SLOT`` changes at that group
  start. A CTRL write in the cycle in which a group start picks its slot is
  taken by that group start or the next one, and the order is free.

Readout start change
  ``CTRL.READOUT_START`` is sampled for each transform when the sequencer
  takes its beat 0 from the input buffer, which for a group start follows its
  configuration reads and its wait for busy users, and can follow a flush. A
  write applies to every transform whose beat 0 is taken after it. The
  transforms of one group may then use different start taps, and each is
  scheduled with its own. For a beat 0 taken in the cycle of the write, the
  order is free.

ROW rewrite while in use
  Forbidden to software. A row rewritten while a group in flight uses it
  gives an undefined result for that group.

Group start and a result transfer
  A group start waits while any of its users is busy. If the result transfer
  that clears the last busy bit and the group start's check meet in one
  cycle, the order is free, and the group starts in that cycle or the
  next.

STATUS event and clearing write
  The event wins, and the flag stays set.
