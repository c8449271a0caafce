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
1.06 GHz (943 ps), with 16 SRAM macros and 51,969 synthesized cells.

![Final layout of run clean-03: standard cells coloured by unit, memories labelled by function, pin groups on the edges, supply straps left out](runs/layout-small.png)

Data enter on the west edge and cross the die eastwards: the input sequencer
with the sequence generator (red), the IFFT along the south with its feedback
memories (orange), the window engines and result writer in the north (blue),
and the channel store's read pipeline (green) beside its eight memories at the
east edge. The documents under `doc/` describe the design: the Sandbank-SRS
specification (with floorplan and clocking), the interface (ports, registers
and every ordering rule), the design review (faults found in the plan, their
fixes and the tests that cover them) and the integration notes for the SoC
team. The release notes of 1.0 stand beside them, and `runs/` holds every run
with its record.

## Targets and results

Every figure comes from run clean-03: a clean checkout of commit `0e5776b`
(RTL frozen at `1bcdd76`), `make signoff` from an empty build folder on 8
cores, then `signoff run --release` and `make handoff` on the same layout.
Timing is sign-off's, on extracted parasitics in both modes; memory paths rest
on the memories' typical-only views and are estimates.

| Target (specification) | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty) | 943 ps | setup slack +40.1 ps (func), +710.0 ps (shift) | clean-03, `0e5776b` |
| Hold at FF (8 ps uncertainty) | 0 ps | +5.8 ps (both modes) | clean-03, `0e5776b` |
| Clock insertion delay at SS | 350 ps | 248.7 ps largest, 235.5 ps mean (FF: 148.3 ps largest) | clean-03, `0e5776b` |
| Clock skew (plan's target) | 40 ps | 19.5 ps | clean-03, `0e5776b` |
| SLVT share of cells | 28% | 8.1% | clean-03, `0e5776b` |
| Static IR drop per rail | 3% | 2.16% (VDD), 2.05% (VSS), fed at 16 um bumps every 50 um | clean-03, `0e5776b` |
| Signal layers | M1 to M7 | M2 to M7 (18,889 um on M7, none on M8 and M9); M7 also carries supply straps (specification, section Clock, power and scan) | clean-03, `0e5776b` |
| Outline | 1.4:1, die at most 32,000 um2 | 211.154 x 151.444 um (1.394:1), 31,978 um2 | clean-03, `0e5776b` |
| Starting utilization | 53% | 53% (58.2% final, with hold cells and taps) | clean-03, `0e5776b` |
| Cells (synthesized, without hold cells) | about 50,000, at most 100,000 | 51,969 with `N_ENGINES` = 4; 58,740 placed | clean-03, `0e5776b` |
| Withdrawn 256x256 memory (memory release) | none | none in the final netlist or GDS | clean-03, `0e5776b` |
| Throughput (memory release): symbol cycles, comb-4, 128 segments | 35,348 | 33,433 (bench, workload run) | clean-03, `0e5776b` |
| Read latency (memory release) | 4 cycles | 4 at most (bench, reads run) | clean-03, `0e5776b` |
| DRC, LVS, routing | clean | no DRC marker beyond the stock block's rules, LVS clean, 0 router faults | clean-03, `0e5776b` |
| Coverage (lines, branches) | 90% | 100%, 100% | clean-03, `0e5776b` |
| Mutants (all, control) | 26/30, 14/20 | 29/30, 19/20 | clean-03, `0e5776b` |
| Hand-off views' worst slacks against sign-off's (project check) | 2 ps | worst slacks within 1.26 ps in both modes at SS and FF | clean-03, `0e5776b` |

## Status

The block is **signed off**. In run clean-03 the whole `signoff run` gave
SIGNOFF PASS in both modes at every corner, and the project's own checks in
`make signoff` passed: clock insertion delay, floorplan, Vt share and scan
chains on the final layout, the withdrawn memory in the final netlist and GDS,
the scan shift simulation of all nine chains and the four-state run of the
RTL. `signoff run --release` on the same layout also gave SIGNOFF PASS and
named no bar. Its final DEF is the same, byte for byte, as that of run
route-05, the first signed-off layout.

The limits were locked again at RTL freeze (a die of at most 32,000 um2, and
100,000 cells as the ceiling itself). No item is open, so the project keeps
no `signoff/pending`.

The RTL is frozen at commit `1bcdd76`. At freeze the synthesized standard
cells take 7,609 um2 and the 16 memories 8,713 um2; at 53% starting
utilization and 1.4:1 this gives a core of 208.98 x 149.04 um and a die of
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
| `make ci` | the test command: model tests, the bench through sign-off (lock, design, bench, coverage and mutants), synthesis, cell count, the flow through placement, equivalence of the synthesized and placed netlists with the RTL, early sign-off on the placed layout, and the floorplan and scan check |
| `make synth`, `make place` | synthesis, and the flow through global and detailed placement |
| `make route`, `make final` | clock tree and routing, then the timing ECO, fill, GDS and SPEF of the final layout |
| `make signoff` | the flow to GDS, the whole sign-off run and the project's own checks on the final layout; every part runs, and any failure fails it |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff/`, read back against the layout and timed alone against sign-off |
| `make pictures` | the small and the routed picture of the final layout |

`.ci/run` installs what it uses and runs `make ci`. The model and script tests
in `make test` skip one test, the scan shift run of a netlist, unless `make
scan-shift` sets `SCAN_SHIFT_NETLIST`. `make signoff` runs the scan shift of
the final netlist in its part `scan-shift-final`. From a clean checkout, `make
signoff` took 21 minutes on 8 cores in run clean-03, of which the flow to GDS
took under two and the sign-off run 17.

## Hand-off

`make handoff` writes the GDS, the LEF abstract (M1 to M7 blocked, the M8
straps as obstructions, supply pins on M9), timing models at SS and FF, the
logical and physical netlists, the SPEF, stand-alone constraints of both
modes, the east and west pin order and the scan chains. It fails where a port
of the layout is missing from the LEF or from a timing model, or where the
LEF's outline differs from the die, and where a plain STA session on the views
misses sign-off's worst slacks by more than 2 ps. The integration notes,
section Hand-off views, describe each view and how it is rebuilt.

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
- The sign-off's DRC runs the flow's KLayout deck on 71 of the die's 352
  windows of 10 um, which it draws. The other windows of a run are not
  checked. Sixteen more draws on the same layout passed too, and the
  seventeen reached about 216 of the windows, so about 39% of the die was
  checked by no run (run drc-01).
- M7 carries supply straps besides signals, where the plan kept it for signals
  alone, because a via stack from the M8 mesh down to M6 broke the M7 width
  and V6 spacing rules (run route-02). The straps take about 20% of M7's
  tracks (specification, section Clock, power and scan).
- The timing models leave out path exceptions with `-through` or `-to` (the
  clock-to-clock bounds of the register crossing), so they can be tighter than
  the layout there.
- In shift mode, OpenSTA with the kit's clock gate view passes no clock edge
  through a gate whose test enable is held at 1, so a plain STA session on the
  hand-off views leaves the registers behind clock gates untimed. On clean-03
  it read 7.03 ps of hold slack at FF where sign-off, which times them, read
  5.77 ps.
- The scan shift simulation runs the final netlist without delays.
- In four-state simulation the bench's full runs stall and end on their
  watchdog (the reads run after 150,000 core cycles, run probe-02). Every
  run passes in sign-off's two-state Verilator runs of the RTL and of the
  final netlist, from all-ones and random start states (run clean-03). The
  sender shifts its run of busy bits by `busy_set_u0`, a register without
  reset, and a shift by an unknown amount is unknown in every bit even when
  the run is zero. `busy_mask` then stays unknown and the input sequencer's
  busy check holds the next group. Hardware shifts zeros whatever the
  amount. The project's four-state run covers only the 400 cycles after
  reset, in which no control output is unknown.
