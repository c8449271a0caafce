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

![Floorplan of the signed-off layout (run route-05): memories, pins and supply straps](runs/layout-small.png)

The design is described in `doc/spec.rst` (the specification, with floorplan
and clocking), `doc/interface.rst` (ports, registers and every ordering rule)
and `doc/design_review.rst` (faults found in the plan, their fixes and the
tests that cover them). Runs and their figures are in `runs/`.

## Status

The block is **signed off** (SIGNOFF PASS, run route-05). The layout of run route-05 (RTL
`1bcdd76`) passed a whole `signoff run` in both modes at every corner with
SIGNOFF PASS, and the project's own checks (clock insertion delay, Vt share,
outline and utilization, scan chains and the scan shift simulation, the
withdrawn memory, the four-state run) passed on it. The sign-off figures below
are that run's; `runs/README.rst` lists every run and `runs/route-05.rst`
records this one. The limits were locked again at RTL freeze (outline of at
most 32,000 um2, and 100,000 cells as the ceiling itself); no item is open.

The RTL is frozen at commit `1bcdd76`. At freeze the synthesized standard
cells take 7,609 um2 and the 16 memories 8,713 um2; at 53% starting
utilization and 1.4:1 this gives a core of 208.98 x 149.04 um and a die of
211.15 x 151.44 um (the rows' 0.27 um pitch makes the die 1.394:1). Any later
RTL change needs a reason from a report, a review or a failing test.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Clock (SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty) | 943 ps | setup slack +40.1 ps (func), +710 ps (shift) | route-05 |
| Hold at FF (8 ps uncertainty) | 0 ps | +5.8 ps | route-05 |
| Clock insertion delay at SS | 350 ps | 248.7 ps largest, 227.5 ps mean (FF: 148.3 ps) | route-05 |
| Clock skew (plan's target) | 40 ps | 19.5 ps | route-05 |
| SLVT share of cells | 28% | 8.1% | route-05 |
| Static IR drop per rail | 3% | 2.16% (VDD), fed at 16 um bumps every 50 um | route-05 |
| Signal layers | M1 to M7 | M2 to M7 (18,889 um on M7, none on M8 and M9); M7 also carries supply straps (specification, section Clock, power and scan) | route-05 |
| Outline | 1.4:1 | die 211.15 x 151.44 um (1.394:1) | route-05 |
| Starting utilization | 53% | 53% (58.2% final, with hold cells and taps) | route-05 |
| Cells (synthesized, without hold cells) | about 50,000 | 51,969 with `N_ENGINES` = 4; 58,740 placed | route-05 |
| Symbol cycles (comb-4, 128 segments) | 35,348 | 33,433 | bench, workload run |
| Read latency | 4 cycles | 4 | bench, reads run |
| Withdrawn 256x256 memory | none | none in the final netlist or GDS | route-05 |
| DRC, LVS, routing | clean | 0 DRC markers beyond the stock block's, LVS clean, 0 router faults | route-05 |
| Coverage (lines, branches) | 90% | 100%, 100% | route-05 |
| Mutants (all, control) | 26/30, 14/20 | 29/30, 19/20 | route-05 |

No item is open: `signoff/pending` is empty and has been removed.

## Building

The project needs the installed tools listed in `tools/README.rst` (synthesis,
place and route, simulation and equivalence tools, with the version of each and
the step it runs), the ASAP7 kit and OpenROAD-flow-scripts as installed in
`$FLOW_HOME`, Python 3 with NumPy and pytest, and the machine's `signoff`
command, which is the project's sign-off. Build output goes to `build/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the bench through sign-off (lock, design, bench, coverage and mutants), synthesis, cell count, the flow through placement, equivalence of the synthesized and placed netlists with the RTL, early sign-off on the placed layout, and the floorplan and scan check |
| `make synth`, `make place` | synthesis, and the flow through global and detailed placement |
| `make route`, `make final` | clock tree and routing, then the timing ECO, fill, GDS and SPEF of the final layout |
| `make signoff` | the whole sign-off run and the project's own checks on the final layout |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, LEF, SS and FF timing models, netlists, SPEF, constraints, pin order (see `doc/integration.rst`) |

`.ci/run` installs what it uses and runs `make ci`.

## Known weaknesses

- The SNR reads low at high SNR, because sidelobes of a partial last segment
  and of comb-4 cyclic shifts that fall between taps reach the noise parts. In
  the comb-2 case a true 30 dB reads about 26.5 dB, which misses the case
  generator's 3 dB check; that check stays in as an expected failure of the
  model tests. The specification, section Result word, gives the range.
- Two mutants survive the bench (a front-end acknowledge term and a writer
  pacing tag); the bench gives the reasoning that no legal input shows them.
- Three engines would come nearest the 50,000-cell estimate (50,728 cells),
  but would not serve a full comb-4 group at every readout start, so
  `N_ENGINES` is 4 (specification, section Size).
