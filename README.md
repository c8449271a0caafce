# Sandbank-SRS

Sandbank-SRS is the uplink sounding reference signal processor of a 5G
base-station SoC. It takes the comb subcarriers of LTE and NR sounding symbols
from the symbol buffer, one antenna and one 256-subcarrier segment at a time,
correlates them with each user group's base sequence, transforms them into the
delay domain with a 256-point pipelined IFFT, and measures every user's window
of delay taps. For each user it returns a timing advance, a power and an SNR
north to the scheduler, and it keeps a wideband channel coefficient per user,
antenna and segment in a channel store that the beamforming-weight block reads
from the east edge. The block is one flat level, `sandbank_srs`, on ASAP7 at
1.06 GHz (943 ps), with 16 SRAM macros and about 52,000 synthesized cells.
Release 1.1 is release 1.0 with one functional ECO on its routed layout, which
resets the input sequencer's `busy_set_u0`. Release 2.0 is 1.1's function on a
die 12.6% smaller, for a smaller slot in the SoC floorplan, with a floorplan
of its own and scan chains stitched again by clock tree leaf. Release 1.1
remains the release for the present slot. Release 2.1 is laid out again on
2.0's abstract with inferred clock gates, stage enables in the result
writer's pipeline, the back end placed by the data flow and spare cells for
metal-only ECOs. It is signed off and meets its goals: 75.21 mW against 76.5,
318,492 um of wire against 327,874 and 1,255 hold cells against 1,278
(section Status).

![Final layout of release 2.1, run clean-09: standard cells coloured by unit, memories labelled by function, pin groups on the edges, supply straps left out](runs/layout-small.png)

Data enter on the west edge: the input sequencer with the sequence generator
(red), then the IFFT over the west and centre with its three feedback
memories on the south edge (orange). The back end (blue) starts in the channel
between the two reorder memories on the south edge, where the tap power and the
window engines stand, with the writer's rotation multipliers just west of the
pair, and runs up the west side of the channel store, past the scheduler and the window fetch in
the centre, to the writer's pipeline by the results memory in the north. The store's read
pipeline (green) stands below its eight memories in the north-east, with its
output flops by the east pins. The documents
under `doc/` describe the design: the Sandbank-SRS specification (with the
floorplans of 1.0 and of 2.0, and clocking), the interface (ports, registers
and every ordering rule), the design review (faults found in the plans, their
fixes and the tests that cover them) and the integration notes for the SoC
team. The release notes of 1.0, 1.1, 2.0 and 2.1 stand beside them, and `runs/`
holds every run with its record.

## Targets and results

The figures of 2.1 come from run clean-09, which rebuilt all four releases
from a clean checkout of commit `c7c69dc` with `make signoff`; they equal
those of run compact-lp-14 in the working build. The figures of 2.0 come
from run clean-06 (commit `747ee96`), and clean-09 rebuilt 1.0, 1.1 and 2.0
byte for byte and signed them off again. Timing is sign-off's, on
extracted parasitics in both modes; memory paths rest on the memories'
typical-only views and are estimates. The die area of 2.0 read 27,955 um2 here
before a later change of wording only; sign-off reports 27,954 um2, and
nothing was run again for it. Release 1.1's figures are in the release notes
of 2.0.

| Target (specification) | Limit | 2.1 (clean-09, `c7c69dc`) | 2.0 (clean-06, `747ee96`) |
|---|---|---|---|
| Clock (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty) | 943 ps | setup slack +34.8 ps (func), +766.3 ps (shift) | setup slack +37.2 ps (func), +703.7 ps (shift) |
| Hold at FF (8 ps uncertainty) | 0 ps | +5.7 ps (both modes) | +6.0 ps (both modes) |
| Clock insertion delay at SS | 350 ps | 259.4 ps largest, 237.8 ps mean (FF: 150.3 ps) | 248.4 ps largest, 233.0 ps mean (FF: 145.3 ps) |
| Clock skew (plan's target) | 40 ps | 27.8 ps (port skew 12.4 ps) | 21.6 ps (port skew 7.0 ps) |
| SLVT share of cells | 28% | 8.8% | 10.4% |
| Static IR drop per rail | 3% | 2.31% on the worse rail, at 2.0's supply points | 2.48% (VDD), 1.91% (VSS); 2.66% and 2.13% with the bump phases swapped |
| Signal layers | M1 to M7 | M2 to M7, none on M8 and M9; M7 also carries supply straps | M2 to M7, none on M8 and M9; M7 also carries supply straps |
| Outline | 1.4:1; die at most 28,000 um2 (2.0's and 2.1's goal) | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.0's byte for byte | 197.964 x 141.21 um (1.402:1), 27,954 um2 |
| Starting utilization | 53% for 1.0 and 1.1; 2.0's and 2.1's follow from the outline | 60.7% (66.0% final) | 60.7% (65.9% final) |
| Workload power (2.1's goal; 2.0's was 78.9 mW) | 76.5 mW | 75.21 mW | 78.68 mW |
| Wire length (2.1's goal, spares included; 2.0's was 340,993 um) | 327,874 um | 318,492 um | 327,874 um |
| Hold cells in the final netlist (`scripts/hold_cells.py`; 2.0's bound was 1,645) | 1,278 in all, under 566 on memory inputs | 1,255; 476 on memory inputs, 286 on scan hops | 1,278 (566 on memory inputs, 183 on scan hops) |
| Spare cells (2.1's goal) | at least 565, a cluster within 20 um | 637 in 49 clusters, farthest point 14.79 um | none |
| Tap route (2.1's goal, `scripts/tap_route.py`) | half of 2.0's, 63.78 um | 42.71 um | 127.56 um |
| Cells (synthesized, without hold cells) | about 50,000, at most 100,000 | 51,459 (2.1's own synthesis of the RTL with both patches, 70 inferred clock gates); 56,939 placed | 52,196 (the patched RTL's synthesis); 56,500 placed |
| Withdrawn 256x256 memory (memory release) | none | none in the final netlist or GDS | none in the final netlist or GDS |
| Throughput (memory release): symbol cycles, comb-4, 128 segments | 35,348 | 33,433 (bench, workload run) | 33,433 (bench, workload run) |
| Read latency (memory release) | 4 cycles | 4 at most (bench, reads run) | 4 at most (bench, reads run) |
| DRC, LVS, routing | clean | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults | no DRC marker beyond the stock block's rules (60 of 300 windows), LVS clean, 0 router faults |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% |
| Mutants (all, control) | 26/30, 14/20 | 29/30, 20/20 (two proved to change no output) | 29/30, 19/20 |
| Four-state bench runs to their end (project check) | all 12 | 12 of 12 on the patched RTL and on the final netlist | 12 of 12 on the patched RTL and on the final netlist |
| Scan shift of every chain (project check) | all 9 | 9 of 9 on the final netlist | 9 of 9 on the final netlist |
| Hand-off views' worst slacks against sign-off's (project check) | 2 ps | worst slacks within 0.55 ps in both modes at SS and FF (clean-09); LEF equal to 2.0's | worst slacks within 1.28 ps in both modes at SS and FF |

Workload power by class, from sign-off's power of each instance
(`scripts/power_breakdown.py`, runs power-01 and clean-09):

| Class | 2.1 (mW) | 2.0 (mW) |
|---|---|---|
| Memories, Liberty | 25.84 | 25.84 |
| Memories, the specification's estimate | 21.00 | 21.00 |
| Registers, internal (mostly the clock pin) | 10.44 | 13.21 |
| Registers, switching | 1.58 | 1.71 |
| Clock tree buffers | 4.38 | 4.74 |
| Clock gates | 0.12 | 0.07 |
| Logic | 9.50 | 9.67 |
| Hold cells | 0.23 | 0.30 |
| Leakage, all cells | 2.14 | 2.14 |
| Total | 75.21 | 78.69 |

Release 1.1's ECO goals (6 cells added, none moved, resized or removed, at
most 18 nets routed again, and 1.0's pins, pin order, outline, placement and
clock tree unchanged) were met with 6, 0, 0, 0 and 15 nets (run clean-05).

## Changes in 2.1

Release 2.1 keeps 2.0's bench, constraints and abstract, and its function at
the ports (runs power-01, hold-02 and compact-lp-01 to -14; specification,
section Power-recovered derivative):

- Its own patched copy, design file and synthesis (`make lp-source`, `make
  lp-synth`), with clock gates inferred for banks of 8 to 64 bits that load
  through an enable, and the back end's units built apart and written flat
  under their names. ECO 1's patch is now named, so 1.1 and 2.0 do not move.
  Banks whose estimate is a loss and banks that capture an input port through
  no logic keep their multiplexers (`scripts/gate_exceptions.py`, run
  compact-lp-14), so 70 gates are inferred.
- A second RTL patch for 2.1 alone, `eco/0002-writer-stage-enables.patch`:
  each stage of the result writer's pipeline loads only with a job in the
  stage before, so that synthesis gates its 1,284 flops that loaded on every
  edge. The writer's clock-pin power fell from 1.74 to 0.21 mW (run
  compact-lp-13).
- The reorder pair stands 42 um apart with the tap power and engines between
  its read pins. A placement region holds them there in the first global
  placement (`flow/placement_regions.tcl`), and a free incremental placement
  at a density of 0.85 then relaxes the wire (`flow/compact_lp_place_post.tcl`,
  run compact-lp-12). A second region holds the channel read port's output
  flops beside their pins (run compact-lp-14). The tap route fell from 127.56
  to 42.71 um.
- After the tree, the memory clocks are taken ahead of their launching flops
  within the skew plan (`flow/memory_clock_lead.tcl`, run hold-02), setup
  repair runs before the delay cells are freed, and the flow recovers power
  after global routing. Each run of hold cells in series then becomes the
  fewest delay cells with at least its delay (`flow/merge_delay_cells.tcl`,
  run compact-lp-14). The tree is built of the block's BUFx12f; with BUFx8 at
  the leaves as well (runs compact-lp-11 to -13) its skew and the hold cells
  on flop data inputs rose.
- 637 spare cells in 49 clusters (`flow/spare_cells.tcl`), exempted from the
  chain check only while tied and open, and listed in the hand-off.
- Every tied test enable of a clock gate goes to `scan_en` after the floorplan
  (`flow/gate_test_enable.tcl`).
- The scan re-stitch after the tree (shared with 2.0) joins a chain's new end
  below any repair buffer that also drives logic; it had rewired a channel
  store address gate in a trial layout (run compact-lp-12). For 2.1 it also
  takes the leaves and the flops of each leaf in the order of the nearest
  flop, which shortened the scan hops from 34.3 to 22.3 mm and the wire by
  about 10,000 um (run compact-lp-14). 2.0's final DEF is unchanged by both.

## Changes in 2.0

Release 2.0 keeps 1.1's RTL, bench, constraints, pin sides, east and west pin
order and pitches, and changes the layout only (runs hold-01, compact-01 and
compact-02):

- The die is set directly to 197.964 x 141.21 um by `flow/compact.mk`, a flow
  variant on top of the block's settings, and the starting utilization of
  60.7% follows from it.
- `flow/compact_macro_place.tcl` puts the reorder pair on the south edge where
  the IFFT ends, the feedback memories between it and the configuration
  memory, and the channel store and results memory as in 1.1.
  `flow/compact_pins.tcl` places the pins from that floorplan at 1.1's
  pitches. The plan is in the specification, section Compact derivative
  floorplan, and its review in the design review (CR-1 to CR-10).
- `flow/scan_restitch.tcl` stitches each chain again once the clock tree is
  built and before hold repair, taking its flops leaf by leaf. In 1.1, 1,861
  of the 1,879 scan hops with hold cells joined two leaves, which cost them
  the derate on up to 100 ps of unshared clock path and the skew between the
  leaves (run hold-01). The hold cells fell from 3,740 to 1,278.
- `signoff/sandbank_srs_compact.toml` signs the derivative off with its own
  supply points, written by `scripts/bump_sources.py` from its final DEF, and
  its goals for die area, power and wire length. The supply points of 1.0 and
  1.1 moved from the shared settings into their own configurations, unchanged.

## Changes since 1.0

Release 1.1 resets `busy_set_u0` to 0 with the core reset. In four-state
simulation of the 1.0 RTL the result sender's shift by that register made the
whole busy mask unknown, and every bench run stalled at its first group
start (run fourstate-01). The RTL change is `eco/0001-reset-busy-set-u0.patch`,
which make applies to a copy of the frozen RTL. On the layout,
`flow/eco1.tcl` puts an `AND2x2` with the active-low core reset in front of
each of the six D pins, in free sites beside the flops, and routes only the
touched nets again (run eco1-01). The sign-off configuration
`signoff/sandbank_srs_eco1.toml` holds the change to its plan with a frozen
table and goals. All twelve bench runs now pass in four states on the patched
RTL. The GDS, both netlists, the SPEF and the timing models change, and the
LEF, constraints, pin order and scan chains stay as in 1.0 (integration
notes, section Release 1.1).

## Status

Release 2.1 is **signed off**. In run clean-09 (a clean checkout of
`c7c69dc`) its whole sign-off run gave SIGNOFF PASS with 29 checks passed and
every goal met, and its project checks passed, the hold-cell bound too:
1,255 hold cells against 1,278, 476 of them on memory inputs. `signoff run
--release` on 2.1 gave SIGNOFF PASS with 30 checks passed and named no bar. Its hand-off found its LEF equal to 2.0's byte for byte and its views within 0.55 ps of sign-off's worst slacks.

Releases 1.0, 1.1 and 2.0 are **signed off**. In runs clean-06, clean-08 and
clean-09 `make signoff` rebuilt all three from a clean checkout (clean-08 and
clean-09 to the same final DEFs), and each whole sign-off run gave
SIGNOFF PASS in both modes at every corner, together with the project's own
checks of each: clock insertion delay, floorplan, Vt share and scan chains on
the final layout, the withdrawn memory in the final netlist and GDS, the scan
shift simulation of all nine chains, the four-state runs (1.0: the 400 cycles
after reset; 1.1 and 2.0: every bench run to its end on the patched RTL and on
the final netlist), the equivalence of the final netlists of 1.1 and 2.0 with
the patched RTL, and for 2.0 its hold-cell bound and its supply points. The
final DEFs of 1.0 and 1.1 equal clean-05's byte for byte. `signoff run
--release` on the derivative's configuration gave SIGNOFF PASS and named no
bar.

The limits were locked again at RTL freeze (a die of at most 32,000 um2, and
100,000 cells as the ceiling itself), and the limits of ECO 1 and of the
derivative include them unchanged. The derivative departs on purpose from the
block's 53% starting utilization, which its slot's outline sets instead (the
specification, section Compact derivative floorplan, and design review case
CR-1). Nothing is open: `signoff/pending` has no row, and there is no
`tb/pending`.

The RTL is frozen at commit `1bcdd76`. At freeze the synthesized standard
cells take 7,609 um2 and the 16 memories 8,713 um2; at 53% starting
utilization and 1.4:1 this gives 1.0's core of 208.98 x 149.04 um and die of
211.15 x 151.44 um (the rows' 0.27 um pitch makes the die 1.394:1).
## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence tools, with the version of each and
the step it runs), OpenROAD and OpenSTA, KLayout's Python module, the ASAP7 kit
and OpenROAD-flow-scripts as installed in `$FLOW_HOME`, Python 3 with NumPy and
pytest, and the machine's `signoff` command, which is the project's sign-off.
Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench through sign-off (lock, design, bench, coverage and mutants), the ECO patch applied to a copy with the ECO configuration's lock and design checks and its four-state bench runs, synthesis, cell count, the flow through placement, equivalence of the synthesized and placed netlists with the RTL, early sign-off on the placed layout, and the floorplan and scan check; then the same for 2.0 and for 2.1: each one's lock and design checks, its flow through placement, early sign-off, the placed netlist's equivalence with the patched RTL, and its floorplan and scan check |
| `make synth`, `make place` | synthesis, and the flow through global and detailed placement |
| `make route`, `make final` | clock tree and routing, then the timing ECO, fill, GDS and SPEF of the final layout |
| `make eco-source`, `make eco-layout` | the ECO patch applied to a copy of the RTL and bench in `build/eco1/src`, and the ECO stage on the final 1.0 database with its final report and GDS (flow variant `eco1`) |
| `make place-compact`, `make final-compact` | the compact derivative (release 2.0, flow variant `compact`) through placement, and on to its final layout |
| `make lp-synth`, `make place-compact-lp`, `make final-compact-lp` | release 2.1 (flow variant `compact_lp`): its synthesis, its flow through placement, and on to its final layout |
| `make signoff` | the flow to GDS, ECO 1 on it, 2.0's and 2.1's flows to GDS, the whole sign-off run of each of the four configurations and the project's own checks on each final layout; every part runs, and any failure not listed in `signoff/pending` fails it |
| `make handoff` | after `make signoff`: the views of release 2.1 in `build/handoff/compact_lp/`, with its spare list and its LEF compared with 2.0's, read back against the layout and timed alone against sign-off; `HANDOFF_VARIANT=compact` gives 2.0's, `eco1` 1.1's and `base` 1.0's |
| `make pictures` | the small and the routed picture of the final layout of 2.1 (`PICTURE_VARIANT=compact` for 2.0, `eco1` for 1.1, `base` for 1.0) |

`.ci/run` installs what it uses and runs `make ci`. The model and script tests
in `make test` skip one test, the scan shift run of a netlist, unless `make
scan-shift` sets `SCAN_SHIFT_NETLIST`. `make signoff` runs the scan shift of
the final netlists in its parts `scan-shift-final`, `scan-shift-eco` and
`scan-shift-compact` and `scan-shift-compact-lp`. From a clean checkout,
`make signoff` took 71 minutes on 8 cores in run clean-09, most of it in the
four sign-off runs. `.ci/run` (which calls `make ci`) took 13 min 1 s from a
fresh clone of `ee1cd45` with an empty HOME beside run clean-07. Beside
clean-08 and clean-09, with `make ci` given 4 cores in place of 8, it took
18 min 6 s from a fresh clone of `673dc93` and 14 min 7 s from one of
`c7c69dc`.

## Hand-off

`make handoff` writes, for release 2.1, the GDS, the LEF abstract (M1 to M7 blocked, the M8
straps as obstructions, supply pins on M9), timing models at SS and FF, each
written in a session of its own, the logical and physical netlists, the SPEF,
stand-alone constraints of both modes, the east and west pin order and the
scan chains. It fails where a port of the layout is missing from the LEF or
from a timing model, or where the LEF's outline differs from the die, and
where a plain STA session on the views misses sign-off's worst slacks by more
than 2 ps. The integration notes, section Hand-off views, describe each view
and how it is rebuilt, section Release 1.1 which views changed from 1.0, and
section Release 2.0 the new abstract, its pin positions and the supply bumps
it assumed, and section Release 2.1 the drop-in for 2.0 and the spare cells.
For 2.1 the hand-off also writes `spares.txt` and fails unless its LEF equals
one written from 2.0's final layout byte for byte.
## Known weaknesses

- The SNR reads low at high SNR, because sidelobes of a partial last segment
  and of comb-4 cyclic shifts that fall between taps reach the noise parts. In
  the comb-2 case a true 30 dB reads about 26.5 dB, which misses the case
  generator's 3 dB check; that check stays in as an expected failure of the
  model tests. The specification, section Result word, gives the range.
- Two mutants survive the bench: the register front end's read data capture
  without its REQ term (`rtl/srs_reg_frontend.sv`, line 73) and the writer's
  stage 3 transform tag stuck at 0 (`rtl/srs_back_writer.sv`, line 406). A
  better test was sought for each and none follows from the specification.
  The first changes nothing at the result, channel and register ports, edge
  for edge, in any of the twelve runs (run probe-03). The second gives the
  same result words in the same order in all twelve runs, at most 3 cycles
  later, and ends the workload's symbol at 33,436 cycles against 33,433 (run
  probe-01). The specification bounds no result latency. The bench keeps the
  reasoning next to the runs concerned.
- Three engines would come nearest the 50,000-cell estimate (50,728 cells),
  but would not serve a full comb-4 group at every readout start, so
  `N_ENGINES` is 4 (specification, section Size).
- The sign-off's DRC runs the flow's KLayout deck on a sample of the die's
  windows of 10 um, which it draws: 71 of 352 for 1.0 and 1.1, 60 of 300 for
  2.0. The other windows of a run are not checked. Sixteen more draws on the same layout passed too, and the
  seventeen reached about 216 of the windows, so about 39% of the die was
  checked by no run (run drc-01).
- M7 carries supply straps besides signals, where the plan kept it for signals
  alone, because a via stack from the M8 mesh down to M6 broke the M7 width
  and V6 spacing rules (run route-02). The straps take about 20% of M7's
  tracks (specification, section Clock, power and scan).
- The timing models leave out path exceptions with `-through` or `-to` (the
  clock-to-clock bounds of the register crossing), so they can be tighter than
  the layout there.
- 2.0's placement does not follow its plan everywhere (run compact-02). The
  IFFT's last stages also fill the south-east corner under the channel store,
  and the window engines, scheduler and writer settle north-west to north
  centre, drawn by the configuration reads and the results memory, so the
  reorder pair's taps travel about 100 um to the engines. 2.0 has no placement
  region; 2.1 steers its units with one (section Changes in 2.1).
- 2.0's floorplan was reviewed after its first routed trial (run compact-01),
  not before it, and the fixes went into compact-02.
- 2.0's drop estimate assumes the SoC's bumps at a 50 um pitch counted from the
  2.0 die's lower left corner, in both phases (integration notes, section
  Release 2.0). Other offsets were not estimated.
- 2.0 has more hold cells on memory inputs than 1.1 (566 against 447), and its
  power stands 0.2 mW under its bound of 78.9 mW.
- In shift mode, OpenSTA with the kit's clock gate view passes no clock edge
  through a gate whose test enable is held at 1, so a plain STA session on the
  hand-off views leaves the registers behind clock gates untimed. On clean-03
  it read 7.03 ps of hold slack at FF where sign-off, which times them, read
  5.77 ps, and on 2.1 in clean-08 4.08 ps more than sign-off at SS. The
  hand-off check now leaves the gates' test enables free in shift mode and
  times those registers (integration notes, section Hand-off views), but the
  hand-off's `shift.sdc` still holds `scan_en` at the port. The same blind spot leaves about half of the scan hops untimed in
  OpenROAD under the shift constraints (run hold-01), so the layout flow
  repairs shift-mode hold with the scan enable left free instead.
- The scan shift simulation runs the final netlist without delays.
- Four-state simulation of the final netlist does not show the ECO's fix: the
  1.0 netlist passes all twelve bench runs in four states with the kit's cell
  models too, because its shifter gives 0 for zero busy bits whatever the
  select (run fourstate-01). Only the RTL runs tell the releases apart.
- Unknowns that no bench run reaches stay as they are, each forbidden by the
  specification or allowed by the interface (run fourstate-01): a group on
  configuration words that were never written, a short sequence on a ROW
  register that was never written, traffic before the sine table is loaded,
  port data while its valid is low, and an unknown `scan_en`.
- 2.1's hold cells meet their bound by 23 (1,255 against 1,278). Between
  trial layouts that differed only slightly the count moved by 200 to 500
  (run compact-lp-14), so a later layout change can put it over again. Of the
  fall from 1,674, the merged delay cells account for about 130 cells (131
  runs merged in the kept layout) and lower the count, not the delay that the
  paths need; the rest came from fewer gated leaves and ungated port banks.
- The nearest-flop re-stitch of 2.1 puts its leaves in another order than
  the column course, and its scan hops took about 70 hold cells more than
  with the old order on the same placement (run compact-lp-14).
- The list of banks that keep their multiplexers in 2.1 comes from run
  power-01's estimate on 2.0's layout and workload activity; it was not
  estimated again on 2.1's. 2.1's tree of BUFx12f alone draws about 0.9 mW
  more than with BUFx8 at the leaves.
- 2.1's function at the ports rests on the bench only. The writer's patch
  makes registers hold where 1.1's load values that nothing reads, so the
  netlist is not equivalent to 1.1's RTL where the memories' pins are
  compared: the equivalence checker finds the results memory's write data
  different while
  it does not write (run compact-lp-13). The netlist is proved equal to 2.1's
  own patched RTL.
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
- In 2.1 the writer spans the die from its rotation multipliers beside the
  engines in the south-east to its pipeline beside the results memory in the
  north, and the IFFT spreads over the west and centre rather than along the
  south edge.
