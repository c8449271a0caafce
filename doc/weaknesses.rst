=============================
Sandbank-SRS known weaknesses
=============================

Releases 1.1, 2.1 and 3.0 of Sandbank-SRS meet every limit of the
specification and every goal of their own. Release 2.2 meets every limit and
misses its wire goal by 0.42%, which stands in ``signoff/pending`` (section
Release 2.2). Releases 1.0 and 2.0 are withdrawn (section Withdrawn
releases), and their sections stay for the weaknesses that the later
releases share. What follows is what the checks leave uncertain, show only in
part or meet by a small margin, listed under the release that brought it,
each with the run that shows it. A weakness stands in every later release
unless it says otherwise.

Withdrawn releases
==================

Releases 1.0 and 2.0 carry three faults of the frozen RTL that releases 1.1,
2.1, 3.0 and 2.2 mend (run mend-01), and 1.0 also the unreset
``busy_set_u0`` that 1.1 mends. Neither is signed off any longer, and they
must not be used. Release 1.1 takes 1.0's place in the present slot with the
same abstract, and release 2.1 takes 2.0's in the smaller slot with a LEF
equal to 2.0's.

- A CONFIG high-half write waits only while its slot has transforms in
  flight, so the rest of a group can be measured with a new window start
  while its first transforms used the old one, and a write can land between
  a group start's configuration reads.
- A group start's slot pick and configuration reads count as idle cycles, so
  a gap of 15 to 31 cycles at the port before a group start can start a flush
  of 256 cycles.
- The enables of the configuration and sine-table memories take the core
  reset through logic, so a write presented at the edge where the reset
  asserts can leave the word partly written.

The mends
=========

These hold for every release that takes the mends: 1.1, 2.1, 3.0 and 2.2.

- A group lets go of its configuration slot once the input buffer has stayed
  empty for 8,192 cycles. A full comb-2 symbol leaves 6,676 cycles of gaps at
  943 ps and 11,348 at 833 ps, and a lighter symbol more, so a source that
  pauses that long inside a group, while software rewrites the group's slot,
  gets a group measured on two configurations (run mend-01, design review
  case MR-6).
- The mends' bench cases lengthen the slots and backpressure runs, and
  sign-off notes the bench's runs at 44 to 51 s in all, over the 40 s past
  which its gate-level and mutant checks slow down (run mend-01).
- ``make mend-cases`` shows that the two bench runs with the mends' cases
  fail on each release's chain without the RTL mend. The third mend, the
  memory enables in reset, cannot be shown in simulation without delays and
  rests on the reset path report of each final netlist
  (``scripts/reset_memory_paths.tcl``).

Release 1.0
===========

- The SNR reads low at high SNR, because sidelobes of a partial last segment
  and of comb-4 cyclic shifts that fall between taps reach the noise parts.
  In the comb-2 case a true 30 dB reads about 26.5 dB, which misses the case
  generator's 3 dB check. That check stays in as an expected failure of the
  model tests. The reference model shows the bias, and no run record does.
  The specification, section Result word, gives the range.
- Two mutants survive the bench. A better test was sought for each, and none
  follows from the specification. The register front end's read data capture
  without its REQ term (``rtl/srs_reg_frontend.sv``, line 73) changes nothing
  at the result, channel and register ports, edge for edge, in any of the
  twelve runs (run probe-03). The writer's stage 3 transform tag stuck at 0
  (``rtl/srs_back_writer.sv``, line 406) gives the same result words in the
  same order in all twelve runs, at most 3 cycles later, and ends the
  workload's symbol at 33,436 cycles against 33,433 (run probe-01). The
  specification bounds no result latency. The bench keeps the reasoning next
  to the runs concerned. Both survive in 1.1 (run present-01). Sign-off
  draws other mutants for 2.1, 3.0 and 2.2, among which the first is the one
  survivor.
- Three engines would come nearest the 50,000-cell estimate (50,728 cells),
  but would not serve a full comb-4 group at every readout start, so
  ``N_ENGINES`` is 4 (run place-01, specification, section Size).
- The sign-off's DRC runs the flow's KLayout deck on a sample of the die's
  windows of 10 um, which it draws: 71 of 352 for 1.0 and 1.1, and 60 of 300
  for 2.0. The other windows of a run are not checked. Sixteen more draws on
  the same layout passed too, and the seventeen reached about 216 of the
  windows, so about 39% of the die was checked by no run (run drc-01).
- M7 carries supply straps besides signals, where the plan kept it for
  signals alone, because a via stack from the M8 mesh down to M6 broke the M7
  width and V6 spacing rules (run route-02). The straps take about 20% of
  M7's tracks (specification, section Clock, power and scan).
- The timing models leave out path exceptions with ``-through`` or ``-to``
  (the clock-to-clock bounds of the register crossing), so they can be
  tighter than the layout there (models of run clean-05, integration notes,
  section Hand-off views).
- In shift mode, OpenSTA with the kit's clock gate view passes no clock edge
  through a gate whose test enable is held at 1, so a plain STA session on
  the hand-off views leaves the registers behind clock gates untimed. On
  clean-03 it read 7.03 ps of hold slack at FF where sign-off, which times
  them, read 5.77 ps, and on 2.1 in clean-08 4.08 ps more than sign-off at
  SS. The hand-off check now leaves the gates' test enables free in shift
  mode and times those registers (integration notes, section Hand-off
  views), but the hand-off's ``shift.sdc`` still holds ``scan_en`` at the
  port. The same blind spot leaves about half of the scan hops untimed in
  OpenROAD under the shift constraints (run hold-01), so the layout flow
  repairs shift-mode hold with the scan enable left free instead.
- The scan shift simulation runs the final netlist without delays (every
  clean run from clean-01 on).
- In four-state simulation of the 1.0 RTL every bench run stalls at its
  first group start, because ``busy_set_u0`` has no reset (run
  fourstate-01). Release 1.1 removes this one.

Release 1.1
===========

- The hold slack at FF is +0.7 ps in both modes, from
  ``u_back.u_chan.write_data1[18]`` to the write data of channel store memory
  4 (run present-01). The block's flow repairs hold to 5 ps, and the routing
  after its last repair took the rest. A later layout of 1.1 can miss hold
  there, and only sign-off shows it.
- 1.1 keeps the block's own flow, whose chains are stitched by location after
  placement and not again after the tree, so 2,179 of its 3,213 hold cells
  sit on scan hops (run present-01). 1.1 has no hold-cell goal, and the cells
  cost area and leakage only.
- Four-state simulation of the final netlist does not show the ECO's fix.
  The 1.0 netlist passes all twelve bench runs in four states with the kit's
  cell models too, because its shifter gives 0 for zero busy bits whatever
  the select (run fourstate-01). Only the RTL runs tell the releases apart.
- Unknowns that no bench run reaches stay as they are, each forbidden by the
  specification or allowed by the interface (run fourstate-01): a group on
  configuration words that were never written, a short sequence on a ROW
  register that was never written, traffic before the sine table is loaded,
  port data while its valid is low, and an unknown ``scan_en``.

Release 2.0
===========

- The placement does not follow its plan everywhere (run compact-02). The
  IFFT's last stages also fill the south-east corner under the channel
  store, and the window engines, scheduler and writer settle north-west to
  north centre, drawn by the configuration reads and the results memory, so
  the reorder pair's taps travel about 100 um to the engines. 2.0 has no
  placement region, and 2.1 steers its units with one.
- The floorplan was reviewed after its first routed trial (run compact-01),
  not before it, and the fixes went into compact-02.
- The drop estimate assumes the SoC's bumps at a 50 um pitch counted from
  the die's lower left corner, with VDD 25 um from it, in both phases. The
  swapped phase read 2.66% on VDD, also within 3% (run compact-02). Other
  offsets were not estimated (integration notes, section Release 2.0).
- 2.0 has more hold cells on memory inputs than 1.1 (566 against 447, runs
  clean-05 and clean-06), and its power stands 0.2 mW under its bound of
  78.9 mW (run clean-06).

Release 2.1
===========

- The hold cells meet their bound by 148: 1,130 against 1,278 (run
  compact-lp-15), of which 500 on memory inputs against 565. The layout with
  the mends and the nearest-flop re-stitch had 1,332, and ordering the chains
  by the clock tree, as in 3.0 and 2.2, took the scan hops from 295 to 89.
  Between trial layouts that differed only slightly the count moved by 200
  to 500 (run compact-lp-14), so a later layout change can put it over again.
  Of the fall from 1,674 in compact-lp-13, the merged delay cells account
  for about 130 cells and lower the count, not the delay that the paths need.
- The chains' order by the clock tree has the weaknesses that section
  Release 2.2 gives for it: it is decided on the tree as built, and it makes
  the scan hops longer.
- 2.1's hand-off views read the hold at SS from ``scan_in[8]`` 1.65 ps more
  optimistic than sign-off in both modes (run compact-lp-15), inside the
  hand-off check's 2 ps. The stand-alone constraints name one reference pin
  a port budget for both corners, while sign-off picks one at each corner.
  Hold at FF, the tighter corner, agrees exactly.
- The list of banks that keep their multiplexers comes from run power-01's
  estimate on 2.0's layout and workload activity, and it was not estimated
  again on 2.1's. The tree of BUFx12f alone draws about 1.0 mW more than with
  BUFx8 at the leaves on the same trial layout (run compact-lp-14).
- The function at the ports rests on the bench and on a unit proof of the
  writer's patch. The patch makes registers hold where 1.1's load values that
  nothing reads, so the netlist is not equivalent to 1.1's RTL where the
  memories' pins are compared: the equivalence checker finds the results
  memory's write data different while it does not write (run compact-lp-13).
  The netlist is proved equal to 2.1's own patched RTL, and ``make
  writer-proof`` proves the patched writer equal to the writer before it by
  induction, with the memory's write data compared under its write enable
  and the channel pair and retired slot under their strobes (run proof-01).
  The partner half of the channel data is left out for an odd-antenna job
  whose index had no even-antenna job since a reset of eight cycles or more,
  where the two writers differ by reading of the RTL. A check bound into the
  writer found no such job in any bench run of 2.1, 3.0 and 2.2, nor in a
  random search at the ports (run partner-01, ``make partner-check``), but
  no proof covers every input. This holds for 3.0 too, which has 2.1's RTL.
- Clock gates inferred from 4 bits on made the workload fail on the final
  netlist in sign-off's simulation without cell delays (runs compact-lp-06
  and -07). Run gates-4bit-01 traced that to the old scan re-stitch, which
  moved a shared repair buffer onto a chain's new end and so rewired bit 3
  of the channel store's read address, and found gates from 4 bits passing
  on today's flow. Only the design and gate-level simulation checks ran on
  that layout, and 2.1 keeps gates from 8 bits on.
- The relaxed placement's densities (0.80 to 0.90) and first placements
  (0.62 to 0.70) moved the wire by about 2% from one trial to the next, so
  the density of 0.85 is the best of those trials, not a value shown to be
  optimal (run compact-lp-13).
- The writer spans the die from its rotation multipliers beside the engines
  in the south-east to its pipeline beside the results memory in the north,
  and the IFFT spreads over the west and centre rather than along the south
  edge (final layout of run clean-09).

Release 3.0
===========

- The hold cells meet their bound by 97: 1,181 against 1,278 (run fast-03,
  layout fast-05). The mends' first layout had 1,307, and ordering the scan
  chains by the clock tree took the scan hops from 320 to 95. Between two
  layouts of nearly the same RTL the flop data and memory inputs moved by
  157 cells, so a later layout change can put the count over again. The step
  that hangs the channel output clock gate higher finds the gate by its
  instance name and stops the flow if the name changes.
- The clock pins of the issued layout spread over 39.3 ps at SS against the
  40 ps target (run fast-03), where the layout before the mends had 34.6 ps.
  ``make signoff`` checks the spread, and a later layout can go over it.
- Setup at SS has a small margin, and most of its near-critical endpoints
  are in the twiddle multipliers, the writer's rotation and the conjugate
  multiplier, whose paths hold 640 to 680 ps of logic. The RTL patch that
  pipelines the twiddle multipliers was tested on the bench but is not
  applied, since no placed path called for it (run fast-01). Applied, it adds 773 flops and lowers line coverage to
  99.92%, and two of its mutants survive. A later change that slows these
  paths takes that patch.
- The classes of ``make fast-timing`` follow a rule of thumb: skew counts
  with the 5% derates taken out, and wire where it takes more than the
  shortfall and a quarter of the path. The layout tool's timing of the final
  layout reads 6.9 ps less setup slack than sign-off's (run clean-10).
- The power stands 2.56 mW under its bound of 85.0 mW (run fast-03), and
  about 1.4 mW of 3.0's power is the closure's cost over 2.1 scaled to
  833 ps (runs power-01 and clean-10).
- 3.0's bench reaches 99.92% of lines and 99.90% of branches (run
  clean-13). The branch not taken is the register sequencer's return to idle
  when the synchronised request falls in its read-data cycle (``srs_regs``,
  state ``RDATA``), which the benches of 1.1, 2.1 and 2.2 take at 943 ps.
  No 3.0 run cuts a register read in that one cycle, so a fault there would
  be seen by no bench run of 3.0.

Release 2.2
===========

- The wire misses 2.2's goal by 1,425 um, 337,425 um against 336,000 um
  (runs six-06 and six-07), and the goal stands open in ``signoff/pending``,
  so 2.2 is not signed off. The layout before the mends met it with
  331,444 um. The mends add 50 cells on the west side, and the placement's
  wire grew by 2.3% over the whole die, not at their nets. A denser relaxed
  placement, a taps region under the placement density and a tree built to
  40 ps of skew each routed no shorter within the hold-cell bound.
- The hold cells meet their bound by 137: 1,193 against 1,330 (run six-06),
  of which 415 on memory inputs against 565. Hold repair after global routing
  pads the ends that meet hold narrowly, and which ends those are follows the
  skew between the tree's branches, so the count moved from 1,168 to 1,823
  between 2.2's layouts. The scan chains' order by the clock tree took the
  scan paths from 339 to 99 cells, and the IFFT memories' inputs and the data
  inputs of flops behind no clock gate are now most of the rest.
- The scan chains' order by the clock tree is decided on the tree as built,
  before the gate step and hold repair. A later tree whose leaves part
  higher up would again put hold cells on the hops between them, and only
  the hold-cell count of ``make signoff`` shows it. The order also made the
  hops 1,472 um longer. The worst hold slack fell from +6.6 to +4.3 ps at
  FF, on the path from ``scan_in[8]`` to the first flop of the register
  clock's chain (run six-04).
- The gate step of 2.2 keeps the table's registers within the full 40 ps of
  skew on the placement estimate, with nothing kept back for routing, and the
  final layout spreads its clock pins over 34.7 ps (run six-06). A later layout whose routed
  tree spreads wider than its estimate can fail the skew check of
  ``make signoff``, which is the guard that stands behind it. The step finds
  its gates by instance name and stops the flow if a name changes.
- The tree is built to 30 ps of skew for 2.2 alone, which costs about
  0.9 mW of clock power against 2.2's baseline (runs six-01 and six-03). The
  power meets its bound by 0.12 mW (run six-06), so a later layout can miss
  it.
- Synthesis added 3,775 cells and 736 flops to 2.1's (run six-01), above the
  2,000 to 2,800 cells that the plan expected, because 2.1's synthesis builds
  each engine of 1,288 to 1,303 cells and the scheduler's and writer's
  selection among six engines adds about 1,000 more. The wire goal's basis
  counted about 3,000 added cells, so at 2.1's mean wire per cell it leaves
  about 3,600 um less than the cells that were added would take.
- The writer's stuck stage 3 tag, a listed survivor at four engines, changes
  the results at six, and only the ``burst`` case catches it, through one of
  its four groups; a change of the writer's pick timing by a cycle could let
  it pass again (run probe-04). The case also relies on an even number of
  transforms since the reset before it.
- The writer's partner check (run partner-01) found no odd-antenna job
  without its even partner in any bench run of 2.1, 3.0 and 2.2, nor in a
  random search at the ports, but that is not a proof for all inputs, and it
  rests on the window table being fetched before each readout, which only the
  search saw.
