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
(section Status). Release 3.0 is the 1.2 GHz speed grade of 2.1 for the same
slot: 2.1's function and abstract with the core clock at 833 ps, the port
budgets as shares of the period, and its LEF equal to 2.1's. It is signed off
and meets its goals: setup +23.7 ps at SS, 83.47 mW against 85.0, 321,763 um
of wire and 1,205 hold cells against 1,278. 2.1 stays the part for 1.06 GHz.

![Final layout of release 3.0, run clean-10: standard cells coloured by unit, memories labelled by function, pin groups on the edges, supply straps left out](runs/layout-small-3.0.png)

Release 2.1's layout (run clean-09) is in `runs/layout-small.png`. 3.0 keeps
its floorplan, placement regions and clock structure, and differs in the cells
that synthesis and repair chose for 833 ps.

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
team. The release notes of 1.0, 1.1, 2.0, 2.1 and 3.0 stand beside them, and `runs/`
holds every run with its record.

## Targets and results

The figures of 3.0 come from run clean-10, which rebuilt all five releases
from a clean checkout of commit `1a8b33e` with `make signoff`; they equal
those of run fast-02 in the working build. The figures of 2.1 come from run
clean-09 (commit `c7c69dc`), and clean-10 rebuilt 1.0, 1.1, 2.0 and 2.1 byte
for byte and signed them off again. Timing is sign-off's, on extracted
parasitics in both modes; memory paths rest on the memories' typical-only
views and are estimates. The figures of 2.0 and 1.1 are in the release notes
of 2.1 and 2.0.

| Target (specification) | Limit | 3.0 (clean-10, `1a8b33e`) | 2.1 (clean-09, `c7c69dc`) |
|---|---|---|---|
| Clock (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty) | 943 ps; 833 ps for 3.0 | setup slack +23.7 ps (func), +624.5 ps (shift) | setup slack +34.8 ps (func), +766.3 ps (shift) |
| Hold at FF (8 ps uncertainty) | 0 ps | +5.6 ps (both modes) | +5.7 ps (both modes) |
| Port budgets, core clock | 380/425/470 ps; 3.0: the same shares of 833 ps, 335.7/375.4/415.3 ps | met, worst port path +36.2 ps | met |
| Clock insertion delay at SS | 350 ps | 264.9 ps largest, 245.2 ps mean (FF: 153.8 ps) | 259.4 ps largest, 237.8 ps mean (FF: 150.3 ps) |
| Clock skew (plan's target) | 40 ps | 29.6 ps (port skew 12.6 ps); spread of every clock pin 34.6 ps | 27.8 ps (port skew 12.4 ps) |
| SLVT share of cells | 28% | 17.0% | 8.8% |
| Static IR drop per rail | 3% | 2.58% on the worse rail, at 2.0's supply points | 2.31% on the worse rail, at 2.0's supply points |
| Signal layers | M1 to M7 | M2 to M7, none on M8 and M9; M7 also carries supply straps | M2 to M7, none on M8 and M9; M7 also carries supply straps |
| Outline | 1.4:1; die at most 28,000 um2 (2.0's to 3.0's goal) | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.1's byte for byte | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.0's byte for byte |
| Starting utilization | 53% for 1.0 and 1.1; 2.0's to 3.0's follow from the outline | 60.7% (66.7% final) | 60.7% (66.0% final) |
| Workload power (goals of 2.1 and 3.0) | 76.5 mW; 85.0 mW at 833 ps | 83.47 mW | 75.21 mW |
| Wire length (goal, spares included) | 327,874 um | 321,763 um | 318,492 um |
| Hold cells in the final netlist (`scripts/hold_cells.py`) | 1,278 in all, under 566 on memory inputs | 1,205; 460 on memory inputs, 307 on scan hops | 1,255; 476 on memory inputs, 286 on scan hops |
| Spare cells (goal) | at least 565, a cluster within 20 um | 637 in 49 clusters, farthest point 14.83 um | 637 in 49 clusters, farthest point 14.79 um |
| Tap route (goal, `scripts/tap_route.py`) | 63.78 um | 41.22 um | 42.71 um |
| Cells (synthesized, without hold cells) | about 50,000, at most 100,000 | 52,485 (the grade's synthesis at 833 ps, 70 inferred clock gates); 58,452 placed | 51,459 (70 inferred clock gates); 56,939 placed |
| Withdrawn 256x256 memory (memory release) | none | none in the final netlist or GDS | none in the final netlist or GDS |
| Throughput (memory release): symbol cycles, comb-4, 128 segments | 35,348 | 33,433 (bench at 833 ps, workload run), 27.9 us | 33,433 (bench, workload run), 31.5 us |
| Read latency (memory release) | 4 cycles | 4 at most (bench, reads run) | 4 at most (bench, reads run) |
| DRC, LVS, routing | clean | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% |
| Mutants (all, control) | 26/30, 14/20 | 29/30, 20/20 | 29/30, 20/20 (two proved to change no output) |
| Four-state bench runs to their end (project check) | all 12 | 12 of 12 at 833 ps on the patched RTL and on the final netlist | 12 of 12 on the patched RTL and on the final netlist |
| Scan shift of every chain (project check) | all 9 | 9 of 9 on the final netlist | 9 of 9 on the final netlist |
| Hand-off views' worst slacks against sign-off's (project check) | 2 ps | worst slacks within 0.66 ps in both modes at SS and FF (clean-10); LEF equal to 2.1's | worst slacks within 0.55 ps in both modes at SS and FF (clean-09); LEF equal to 2.0's |

Workload power by class, from sign-off's power of each instance
(`scripts/power_breakdown.py`, runs power-01, clean-09 and clean-10). The
middle column scales 2.1's figures that follow the clock by 943/833, which is
what 2.1's netlist would draw at 833 ps.

| Class | 3.0 (mW) | 2.1 at 833 ps (mW) | 2.1 (mW) |
|---|---|---|---|
| Memories, Liberty | 29.26 | 29.25 | 25.84 |
| Memories, the specification's estimate | 21.00 | 21.00 | 21.00 |
| Registers, internal (mostly the clock pin) | 11.99 | 11.82 | 10.44 |
| Registers, switching | 1.89 | 1.79 | 1.58 |
| Clock tree buffers | 5.38 | 4.96 | 4.38 |
| Clock gates | 0.15 | 0.14 | 0.12 |
| Logic | 11.33 | 10.75 | 9.50 |
| Hold cells | 0.27 | 0.26 | 0.23 |
| Leakage, all cells | 2.20 | 2.14 | 2.14 |
| Total | 83.47 | 82.09 | 75.21 |

The worst path of each class in 3.0's final layout at 833 ps, read by the
layout tool on the layout's own extraction at SS (`make fast-timing
FAST_TIMING_STAGE=6_final`, run clean-10); sign-off's extraction reads 6.9 ps
more slack on the worst of them.

| Class | Worst path | Slack |
|---|---|---|
| Register to register, logic | `u_ifft.u_stage_4.position[4]` to `u_stage_4.out_im[20]`, 657 ps through 18 cells | +16.8 ps |
| Register to register, led by clock skew | `u_ifft.u_stage_4.out_im[2]` to `u_twiddle_2.ir_low[26]`, 642 ps through 17 cells, launch clock 55 ps after the capture clock with the derates | +35.1 ps |
| Input port | `s_axis_tvalid` to `u_input.entry1[38]`, 361 ps through 9 cells | +36.2 ps |
| Output port | `u_back.u_chan` to `chan_req_ready` | +123.4 ps |
| Into a memory | the writer to `u_results` write data bit 46 | +61.4 ps |
| Out of a memory (10% derate) | the sine table to `u_regs.x_rdata[28]` | +313.7 ps |
| Clock-gate enable | `u_back.u_power.fan_power[0]` to engine 1's accumulate gate | +89.5 ps |

Release 1.1's ECO goals (6 cells added, none moved, resized or removed, at
most 18 nets routed again, and 1.0's pins, pin order, outline, placement and
clock tree unchanged) were met with 6, 0, 0, 0 and 15 nets (run clean-05).

## Changes in 3.0

Release 3.0 keeps 2.1's RTL with its two patches, its bench, abstract and
layout settings, and runs the core clock at 833 ps (runs fast-01 and fast-02;
specification, section 1.2 GHz grade):

- Its own constraints in both modes, `constraints/fast/func.sdc` and
  `shift.sdc`, which take the period and the core ports' shares of it from
  `constraints/fast/grade.tcl`. The block's constraints at 943 ps stay as
  they are, and the modes of 1.0 to 2.1 moved from the shared sign-off
  settings into a file of their own.
- Its own patched copy and design file (`make fast-source`), whose bench runs
  take `+period_ns=0.833`, so sign-off's workload power is measured at 833 ps,
  and its own synthesis at 833 ps with 2.1's clock gates (`make fast-synth`).
- The flow variant `fast` (`flow/fast.mk`) with 2.1's settings. Synthesized
  for 833 ps and repaired after the tree, the baseline met setup with no RTL
  change (run fast-01). One step was added after the clock tree: the channel
  read port's output clock gate is hung one level higher
  (`flow/channel_output_clock.tcl`), since the tree builder had clocked the
  east output flops after the bank flops that launch their data, which took
  139 hold cells (run fast-02).
- `make fast-timing` gives a stage's endpoint slack histogram and the
  endpoints under a bound by unit and cause (`scripts/endpoint_slack.tcl`,
  `scripts/endpoint_summary.py`), and the grade's clock check also bounds the
  spread of every clock pin at 40 ps.
- The hand-off builds 3.0's views by default, with timing models at 833 ps and
  stand-alone constraints written from the grade's, and compares its LEF with
  one written from 2.1's final layout.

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

Release 3.0 is **signed off**. In run clean-10 (a clean checkout of
`1a8b33e`) its whole sign-off run gave SIGNOFF PASS with 30
checks passed and every goal met, and its project checks passed: the clock
insertion and skew, floorplan and chains, Vt share (17.0% SLVT), the withdrawn
memory, the scan shift of all nine chains, the four-state runs of the patched
RTL and of the final netlist at 833 ps, the equivalence of the final netlist
with the patched RTL, the hold cells (1,205 against 1,278, 460 on memory
inputs), the supply points, the spares and the tap route. `signoff run
--release` on 3.0 gave SIGNOFF PASS with 30 checks passed and
named no bar. Its hand-off found its LEF equal to 2.1's byte for byte and
its views within 0.66 ps of sign-off's worst slacks. Its run-table row was recorded from the working build (run
fast-02) before the clean run, which cannot record.

Release 2.1 is **signed off**. In run clean-09 (a clean checkout of
`c7c69dc`) its whole sign-off run gave SIGNOFF PASS with 29 checks passed and
every goal met, and its project checks passed, the hold-cell bound too:
1,255 hold cells against 1,278, 476 of them on memory inputs. `signoff run
--release` on 2.1 gave SIGNOFF PASS with 30 checks passed and named no bar. Its hand-off found its LEF equal to 2.0's byte for byte and its views within 0.55 ps of sign-off's worst slacks.

Releases 1.0, 1.1 and 2.0 are **signed off**. In runs clean-06, clean-08,
clean-09 and clean-10 `make signoff` rebuilt all three from a clean checkout
(clean-08 on to the same final DEFs), and each whole sign-off run gave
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
| `make ci` | the test command: model tests, the bench through sign-off (lock, design, bench, coverage and mutants), the ECO patch applied to a copy with the ECO configuration's lock and design checks and its four-state bench runs, synthesis, cell count, the flow through placement, equivalence of the synthesized and placed netlists with the RTL, early sign-off on the placed layout, and the floorplan and scan check; then the same for 2.0, 2.1 and 3.0: each one's lock and design checks, its flow through placement (3.0's synthesized at 833 ps), early sign-off, the placed netlist's equivalence with the patched RTL, and its floorplan and scan check |
| `make synth`, `make place` | synthesis, and the flow through global and detailed placement |
| `make route`, `make final` | clock tree and routing, then the timing ECO, fill, GDS and SPEF of the final layout |
| `make eco-source`, `make eco-layout` | the ECO patch applied to a copy of the RTL and bench in `build/eco1/src`, and the ECO stage on the final 1.0 database with its final report and GDS (flow variant `eco1`) |
| `make place-compact`, `make final-compact` | the compact derivative (release 2.0, flow variant `compact`) through placement, and on to its final layout |
| `make lp-synth`, `make place-compact-lp`, `make final-compact-lp` | release 2.1 (flow variant `compact_lp`): its synthesis, its flow through placement, and on to its final layout |
| `make fast-synth`, `make place-fast`, `make grt-fast`, `make final-fast` | release 3.0 (flow variant `fast`): its synthesis at 833 ps, its flow through placement, through global routing, and on to its final layout |
| `make writer-proof` | the unit proof of 2.1's writer patch against the writer before it (`formal/`, about 4 minutes; not part of `make signoff`) |
| `make fast-timing` | 3.0's endpoint setup slack at SS for a stage (`FAST_TIMING_STAGE=3_place`, `4_cts`, `5_1_grt` or `6_final`), with the endpoints under `FAST_TIMING_BELOW` ps by unit and cause |
| `make signoff` | the flow to GDS, ECO 1 on it, the flows of 2.0, 2.1 and 3.0 to GDS, the whole sign-off run of each of the five configurations and the project's own checks on each final layout; every part runs, and any failure not listed in `signoff/pending` fails it |
| `make handoff` | after `make signoff`: the views of release 3.0 in `build/handoff/fast/`, with its spare list and its LEF compared with 2.1's, read back against the layout and timed alone against sign-off; `HANDOFF_VARIANT=compact_lp` gives 2.1's (LEF compared with 2.0's), `compact` 2.0's, `eco1` 1.1's and `base` 1.0's |
| `make pictures` | the small and the routed picture of the final layout of 2.1 (`PICTURE_VARIANT=fast` for 3.0, `compact` for 2.0, `eco1` for 1.1, `base` for 1.0) |

`.ci/run` installs what it uses and runs `make ci`. The model and script tests
in `make test` skip one test, the scan shift run of a netlist, unless `make
scan-shift` sets `SCAN_SHIFT_NETLIST`. `make signoff` runs the scan shift of
the final netlists in its parts `scan-shift-final`, `scan-shift-eco` and
`scan-shift-compact`, `scan-shift-compact-lp` and `scan-shift-fast`. From a
clean checkout, `make signoff` took 106 minutes on 8 cores in run
clean-10, most of it in the five sign-off runs, and 71 minutes for four in
clean-09. `.ci/run` (which calls `make ci`) took 17 min 14 s on its
8 cores from a fresh clone of `a9949ef` with an empty HOME, beside the release
run and hand-offs of run clean-10, with 3.0's synthesis, placement, early
sign-off and equivalence added. Before 3.0 it took 13 min 1 s from a fresh
clone of `ee1cd45` beside run clean-07, and 14 min 7 s from one of `c7c69dc`
with 4 cores beside clean-09.

## Hand-off

`make handoff` writes, for release 3.0, the GDS, the LEF abstract (M1 to M7 blocked, the M8
straps as obstructions, supply pins on M9), timing models at SS and FF, each
written in a session of its own, the logical and physical netlists, the SPEF,
stand-alone constraints of both modes, the east and west pin order and the
scan chains. It fails where a port of the layout is missing from the LEF or
from a timing model, or where the LEF's outline differs from the die, and
where a plain STA session on the views misses sign-off's worst slacks by more
than 2 ps. The integration notes, section Hand-off views, describe each view
and how it is rebuilt, section Release 1.1 which views changed from 1.0, and
section Release 2.0 the new abstract, its pin positions and the supply bumps
it assumed, section Release 2.1 the drop-in for 2.0 and the spare cells, and
section Release 3.0 the speed grade's clock, port budgets and power. For 3.0
the timing models and stand-alone constraints come from the grade's
constraints at 833 ps, and the hand-off also writes `spares.txt` and fails
unless its LEF equals one written from 2.1's final layout byte for byte (for
2.1, from 2.0's).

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
- 3.0's hold cells meet their bound by 73 (1,205 against 1,278), after one
  change at their cause (run fast-02); two changes to the hold repair itself
  gave more cells, not fewer. The step that hangs the channel output clock
  gate higher finds the gate by its instance name and stops the flow if the
  name changes.
- 3.0 keeps +23.7 ps of setup at SS, most of its near-critical endpoints in
  the twiddle multipliers, the writer's rotation and the conjugate
  multiplier, whose paths hold 640 to 680 ps of logic. The RTL patch that
  pipelines the twiddle multipliers was tested on the bench but is not
  applied, since no placed path called for it (run fast-01); applied, it
  adds 773 flops and lowers line coverage to 99.92%, and two of its mutants
  survive.
- The classes of `make fast-timing` follow a rule of thumb: skew counts with
  the 5% derates taken out, and wire where it takes more than the shortfall
  and a quarter of the path. The layout tool's timing of 3.0's final layout
  reads 6.9 ps less setup slack than sign-off's.
- 3.0's power stands 1.53 mW under its bound of 85.0 mW, and 1.38 mW of it is
  the closure's cost over 2.1 scaled to 833 ps.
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
- 2.1's function at the ports rests on the bench and on a unit proof of the
  writer's patch. The patch makes registers hold where 1.1's load values that
  nothing reads, so the netlist is not equivalent to 1.1's RTL where the
  memories' pins are compared: the equivalence checker finds the results
  memory's write data different while it does not write (run compact-lp-13).
  The netlist is proved equal to 2.1's own patched RTL, and `make
  writer-proof` proves the patched writer equal to the writer before it by
  induction, with the memory's write data compared under its write enable and
  the channel pair and retired slot under their strobes (`formal/README.rst`,
  run proof-01). The partner half of the channel data is left out for an
  odd-antenna job whose index had no even-antenna job since a reset of eight
  cycles or more, where the two writers differ by reading of the RTL; whether
  the core issues such a job was not shown.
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
