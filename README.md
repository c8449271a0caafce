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
1.06 GHz (943 ps), with 16 SRAM macros and 51,969 synthesized cells. Release
1.1 is release 1.0 with one functional ECO on its routed layout, which resets
the input sequencer's `busy_set_u0`.

![Final layout of release 1.1, run clean-05: standard cells coloured by unit, memories labelled by function, pin groups on the edges, supply straps left out](runs/layout-small.png)

Data enter on the west edge and cross the die eastwards: the input sequencer
with the sequence generator (red), the IFFT along the south with its feedback
memories (orange), the window engines and result writer in the north (blue),
and the channel store's read pipeline (green) beside its eight memories at the
east edge. The documents under `doc/` describe the design: the Sandbank-SRS
specification (with floorplan and clocking), the interface (ports, registers
and every ordering rule), the design review (faults found in the plan, their
fixes and the tests that cover them) and the integration notes for the SoC
team. The release notes of 1.0 and 1.1 stand beside them, and `runs/` holds
every run with its record.

## Targets and results

Every figure comes from run clean-05: a clean checkout of commit `4dc096f`,
`make signoff` from an empty build folder on 8 cores, which rebuilt and
signed off release 1.0 and ECO 1, then `signoff run --release` on the ECO
configuration and `make handoff` for both releases. The figures are those of
release 1.1, the ECO's layout. Timing is sign-off's, on extracted parasitics
in both modes; memory paths rest on the memories' typical-only views and are
estimates.

| Target (specification) | Limit | Measured (1.1) | Run, commit |
|---|---|---|---|
| Clock (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty) | 943 ps | setup slack +40.1 ps (func), +710.0 ps (shift) | clean-05, `4dc096f` |
| Hold at FF (8 ps uncertainty) | 0 ps | +5.8 ps (both modes) | clean-05, `4dc096f` |
| Clock insertion delay at SS | 350 ps | 248.7 ps largest, 235.5 ps mean (FF: 148.3 ps largest) | clean-05, `4dc096f` |
| Clock skew (plan's target) | 40 ps | 19.5 ps | clean-05, `4dc096f` |
| SLVT share of cells | 28% | 8.1% | clean-05, `4dc096f` |
| Static IR drop per rail | 3% | 2.16% (VDD), 2.05% (VSS), fed at 16 um bumps every 50 um | clean-05, `4dc096f` |
| Signal layers | M1 to M7 | M2 to M7 (18,889 um on M7, none on M8 and M9); M7 also carries supply straps (specification, section Clock, power and scan) | clean-05, `4dc096f` |
| Outline | 1.4:1, die at most 32,000 um2 | 211.154 x 151.444 um (1.394:1), 31,978 um2 | clean-05, `4dc096f` |
| Starting utilization | 53% | 53% (58.2% final, with hold cells and taps) | clean-05, `4dc096f` |
| Cells (synthesized, without hold cells) | about 50,000, at most 100,000 | 51,969 with `N_ENGINES` = 4 (1.0's synthesis, which the ECO keeps); 58,746 placed | clean-05, `4dc096f` |
| Withdrawn 256x256 memory (memory release) | none | none in the final netlist or GDS | clean-05, `4dc096f` |
| Throughput (memory release): symbol cycles, comb-4, 128 segments | 35,348 | 33,433 (bench, workload run) | clean-05, `4dc096f` |
| Read latency (memory release) | 4 cycles | 4 at most (bench, reads run) | clean-05, `4dc096f` |
| DRC, LVS, routing | clean | no DRC marker beyond the stock block's rules, LVS clean, 0 router faults | clean-05, `4dc096f` |
| Coverage (lines, branches) | 90% | 100%, 100% | clean-05, `4dc096f` |
| Mutants (all, control) | 26/30, 14/20 | 29/30, 19/20 | clean-05, `4dc096f` |
| ECO: cells added, moved, resized, removed (own goals) | 6, 0, 0, 0 | 6, 0, 0, 0 | clean-05, `4dc096f` |
| ECO: nets routed again (own goal) | 18 | 15 | clean-05, `4dc096f` |
| ECO: pins, pin order, outline, placement, clock tree of 1.0 | unchanged | unchanged | clean-05, `4dc096f` |
| Four-state bench runs to their end (project check) | all 12 | 12 of 12 on the patched RTL and on the final netlist | clean-05, `4dc096f` |
| Hand-off views' worst slacks against sign-off's (project check) | 2 ps | worst slacks within 1.26 ps in both modes at SS and FF | clean-05, `4dc096f` |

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

Releases 1.0 and 1.1 are **signed off**. In run clean-05 `make signoff`
rebuilt both from a clean checkout, and both whole sign-off runs gave SIGNOFF
PASS in both modes at every corner, together with the project's own checks of
each: clock insertion delay, floorplan, Vt share and scan chains on the final
layout, the withdrawn memory in the final netlist and GDS, the scan shift
simulation of all nine chains, the four-state runs (1.0: the 400 cycles after
reset; 1.1: every bench run to its end on the patched RTL and on the final
netlist) and, for the ECO, the equivalence of its final netlist with the
patched RTL. `signoff run --release` on the ECO configuration also gave
SIGNOFF PASS and named no bar.

The limits were locked again at RTL freeze (a die of at most 32,000 um2, and
100,000 cells as the ceiling itself), and ECO 1's limits include them
unchanged. No item is open, so the project keeps no `signoff/pending` and no
`tb/pending`.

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
| `make ci` | the test command: model tests, the bench through sign-off (lock, design, bench, coverage and mutants), the ECO patch applied to a copy with the ECO configuration's lock and design checks and its four-state bench runs, synthesis, cell count, the flow through placement, equivalence of the synthesized and placed netlists with the RTL, early sign-off on the placed layout, and the floorplan and scan check |
| `make synth`, `make place` | synthesis, and the flow through global and detailed placement |
| `make route`, `make final` | clock tree and routing, then the timing ECO, fill, GDS and SPEF of the final layout |
| `make eco-source`, `make eco-layout` | the ECO patch applied to a copy of the RTL and bench in `build/eco1/src`, and the ECO stage on the final 1.0 database with its final report and GDS (flow variant `eco1`) |
| `make signoff` | the flow to GDS, ECO 1 on it, the whole sign-off run of each configuration and the project's own checks on each final layout; every part runs, and any failure fails it |
| `make handoff` | after `make signoff`: the views of release 1.1 in `build/handoff/eco1/`, read back against the layout and timed alone against sign-off; `HANDOFF_VARIANT=base` gives release 1.0's in `build/handoff/base/` |
| `make pictures` | the small and the routed picture of the final layout of 1.1 (`PICTURE_VARIANT=base` for 1.0) |

`.ci/run` installs what it uses and runs `make ci`. The model and script tests
in `make test` skip one test, the scan shift run of a netlist, unless `make
scan-shift` sets `SCAN_SHIFT_NETLIST`. `make signoff` runs the scan shift of
the final netlists in its parts `scan-shift-final` and `scan-shift-eco`. From a
clean checkout, `make signoff` took 45 minutes on 8 cores in run
clean-05, most of it in the two sign-off runs.

## Hand-off

`make handoff` writes, for release 1.1, the GDS, the LEF abstract (M1 to M7 blocked, the M8
straps as obstructions, supply pins on M9), timing models at SS and FF, the
logical and physical netlists, the SPEF, stand-alone constraints of both
modes, the east and west pin order and the scan chains. It fails where a port
of the layout is missing from the LEF or from a timing model, or where the
LEF's outline differs from the die, and where a plain STA session on the views
misses sign-off's worst slacks by more than 2 ps. The integration notes,
section Hand-off views, describe each view and how it is rebuilt, and section
Release 1.1 which views changed since 1.0.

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
- Four-state simulation of the final netlist does not show the ECO's fix: the
  1.0 netlist passes all twelve bench runs in four states with the kit's cell
  models too, because its shifter gives 0 for zero busy bits whatever the
  select (run fourstate-01). Only the RTL runs tell the releases apart.
- Unknowns that no bench run reaches stay as they are, each forbidden by the
  specification or allowed by the interface (run fourstate-01): a group on
  configuration words that were never written, a short sequence on a ROW
  register that was never written, traffic before the sine table is loaded,
  port data while its valid is low, and an unknown `scan_en`.
