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
Release 1.1 fits the SoC's present slot, 2.1 a smaller one, 3.0 is the
1.2 GHz grade of 2.1 for the smaller slot, and 2.2 is 2.1 with six window
engines in place of four, for long comb-4 windows, in the same slot. All four
carry three mends of the frozen RTL: CONFIG writes wait while the group at the
input holds their slot, a group start's own cycles no longer count towards a
flush, and the core reset no longer reaches two memory enables through logic
(run mend-01). Releases 1.0 and 2.0, which lack the mends, are withdrawn.

![Final layout of release 3.0 as issued again with the mends, run fast-05: standard cells coloured by unit, memories labelled by function, pin groups on the edges, supply straps left out](runs/layout-small-3.0.png)

Data enter on the west edge at the input sequencer and sequence generator
(red) and cross the IFFT (orange), whose feedback memories sit on the south
edge. The back end (blue) starts between the two reorder memories, where the
tap power and the window engines stand, and runs up the west side of the
channel store to the writer's pipeline by the results memory in the north.
The store's read pipeline (green) stands below its eight memories in the
north-east. 3.0 keeps 2.1's floorplan, placement regions and clock structure
([2.1's layout](runs/compact-lp-15-layout.png), run compact-lp-15). 2.2 keeps that
floorplan, and its tap region reaches further up the store's west side for
the two more engines ([2.2's layout](runs/six-06-layout.png), run six-06,
and [its engines](runs/six-02-engines.png), run six-02). 1.1 has the block's
own floorplan on the larger die ([1.1's layout](runs/present-01-layout.png),
run present-01).

The design is described in the [Sandbank-SRS specification](doc/spec.rst),
the [interface](doc/interface.rst), the [design review](doc/design_review.rst)
and the [integration notes](doc/integration.rst). Each release has its notes
([1.0](doc/release-1.0.rst), [1.1](doc/release-1.1.rst),
[2.0](doc/release-2.0.rst), [2.1](doc/release-2.1.rst),
[2.2](doc/release-2.2.rst), [3.0](doc/release-3.0.rst)) with its changes and figures, the
[known weaknesses](doc/weaknesses.rst) are listed by release, and
[`runs/`](runs/README.rst) holds every run with its record.

## Targets and results

Timing is sign-off's, on extracted parasitics in both modes. Memory paths rest
on the memories' typical-only views and are estimates. The figures of the
withdrawn releases 1.0 and 2.0 are in their release notes.

| Target (specification, or the release's goal) | Limit | 1.1 (clean-14, `3f29127`; layout of present-01) | 2.1 (clean-14; layout of compact-lp-15) | 3.0 (clean-14; layout of fast-05) | 2.2 (clean-14; layout of six-06) |
|---|---|---|---|---|---|
| Clock period, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 943 ps (3.0: 833 ps), slack at least 0 | +36.5 ps (func), +587.5 ps (shift) | +32.4 ps (func), +756.2 ps (shift) | +27.3 ps (func), +634.0 ps (shift) | +28.7 ps (func), +746.0 ps (shift) |
| Hold at FF, 8 ps uncertainty | 0 ps | +0.7 ps (both modes) | +5.4 ps (both modes) | +6.8 ps (both modes) | +4.4 ps (both modes) |
| Port budgets, core clock | 380/425/470 ps (3.0: the same shares of 833 ps, 335.7/375.4/415.3 ps) | met | met | met | met |
| Clock insertion delay at SS | 350 ps | 244.2 ps largest, 232.9 ps mean (FF: 146.3 ps) | 255.3 ps largest, 239.6 ps mean (FF: 148.9 ps) | 260.0 ps largest, 241.9 ps mean (FF: 150.8 ps) | 270.1 ps largest, 256.0 ps mean (FF: 156.5 ps) |
| Clock skew (plan's target) | 40 ps | 17.5 ps (port skew 5.7 ps), spread of every clock pin 21.3 ps | 24.5 ps (port skew 10.7 ps), spread of every clock pin 30.2 ps | 39.3 ps (port skew 18.3 ps), over every clock pin | 22.9 ps (port skew 11.3 ps), spread of every clock pin 34.7 ps |
| SLVT share of cells | 28% | 7.5% | 9.1% | 14.6% | 12.7% |
| Static IR drop per rail | 3% | 2.17% on the worse rail | 2.33% on the worse rail, at 2.0's supply points | 2.57% on the worse rail, at 2.0's supply points | 2.35% on the worse rail, at 2.0's supply points |
| Signal layers | M1 to M7 | M2 to M7, none on M8 and M9; M7 also carries supply straps | the same | the same | the same |
| Outline (die from 2.0's goal on) | 1.4:1, die at most 28,000 um2 from 2.0 on (1.1: 1.0's die; 2.2: with 2.1's LEF) | 211.154 x 151.444 um, 31,978 um2; LEF equal to 1.0's byte for byte | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.0's byte for byte | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.1's byte for byte | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.1's byte for byte |
| Starting utilization | 53% for 1.1, from the outline since 2.0 | 53.4% of 1.0's core (58.3% final) | 60.7% (66.0% final) | 60.7% (66.7% final) | 60.7% (68.4% final) |
| Workload power (goal) | 76.5 mW (3.0: 85.0 mW at 833 ps; 1.1: none) | 78.92 mW | 75.32 mW | 82.44 mW | 76.38 mW |
| Wire length, spares included (goal) | 327,874 um (2.2: 336,000 um; 1.1: none) | 341,843 um | 315,884 um | 322,684 um | **337,425 um, missed by 0.42%** (open in `signoff/pending`) |
| Hold cells in the final netlist (goal, `scripts/hold_cells.py`) | 1,278, under 566 on memory inputs (2.2: 1,330, at most 565; 1.1: none) | 3,213; 452 on memory inputs, 2,179 on scan hops | 1,130; 500 on memory inputs, 89 on scan hops | 1,181; 495 on memory inputs, 95 on scan hops | 1,193; 415 on memory inputs, 97 on scan hops |
| Spare cells (goal) | at least 565, a cluster within 20 um (1.1: none) | none | 637 in 49 clusters, farthest point 14.89 um | 637 in 49 clusters, farthest point 14.77 um | 637 in 49 clusters, farthest point 14.94 um |
| Tap route (goal, `scripts/tap_route.py`) | 63.78 um (1.1: none) | not measured | 43.49 um | 42.69 um | 46.18 um |
| Cells synthesized, without hold cells | about 50,000, at most 100,000 | 53,181; 59,210 placed | 51,516 (71 inferred clock gates); 56,822 placed | 52,615 (synthesis at 833 ps, 70 inferred clock gates); 58,274 placed | 55,284 (75 inferred clock gates, six engines); 61,083 placed |
| Withdrawn 256x256 memory | none | none in the final netlist or GDS | none in the final netlist or GDS | none in the final netlist or GDS | none in the final netlist or GDS |
| Symbol cycles, comb-4, 128 segments | 35,348 | 33,433 (bench, workload run), 31.5 us; 35,291 with gaps | 33,433, 31.5 us; 35,291 with gaps | 33,433 at 833 ps, 27.9 us; 35,291 with gaps | 33,433, 31.5 us; 35,291 with gaps |
| Read latency | 4 cycles | 4 at most (bench, reads run) | 4 at most | 4 at most | 4 at most |
| DRC, LVS, routing | clean | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults | the same | the same | the same |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 99.92%, 99.90% (one branch of the register sequencer not taken) | 100%, 100% |
| Mutants killed (all, control) | 26/30, 14/20 | 29/30, 19/20 | 29/30, 20/20 (two proved to change no output) | 29/30, 20/20 | 29/30, 20/20 (two proved to change no output) |
| Four-state bench runs to their end | all 12 | 12 of 12 on the patched RTL and on the final netlist | 12 of 12 on the patched RTL and on the final netlist | 12 of 12 at 833 ps on the patched RTL and on the final netlist | 12 of 12 on the patched RTL and on the final netlist |
| Scan shift of every chain | all 9 | 9 of 9 on the final netlist | 9 of 9 on the final netlist | 9 of 9 on the final netlist | 9 of 9 on the final netlist |
| Mends' bench cases without the RTL mend (`make mend-cases`) | the slots and backpressure runs fail | they fail, the other ten pass | they fail, the other ten pass | they fail, the other ten pass | they fail, the other ten pass |
| Core reset into a memory input through logic (`scripts/reset_memory_paths.tcl`) | no path | none of 1,318 inputs | none of 1,318 inputs | none of 1,318 inputs | none of 1,318 inputs |
| Hand-off views' worst slacks against sign-off's | 2 ps | within 0.14 ps in both modes at SS and FF | within 1.65 ps in both modes at SS and FF (hold at SS from `scan_in[8]`) | within 0.16 ps in both modes at SS and FF | within 0.32 ps in both modes at SS and FF |

## Status

| Release | Status | Run, commit |
|---|---|---|
| 1.0 | **Withdrawn: must not be used.** It lacks the three mends and ECO 1's reset of `busy_set_u0`. 1.1 takes its place with the same abstract. | clean-03, `0e5776b`; last signed off in clean-13, `d7fc692` |
| 1.1 | **Signed off** with the mends, laid out again on 1.0's outline and pins with ECO 1's patch and the mends (run present-01). The release for the present slot. 30 checks passed from a clean checkout, `signoff run --release` passed with 30, and the LEF equals 1.0's. Its first issue, ECO 1 on 1.0's routed layout (clean-05, `4dc096f`), lacks the mends and is withdrawn with 1.0. | clean-14, `3f29127` (layout of present-01) |
| 2.0 | **Withdrawn: must not be used.** It lacks the three mends. 2.1 takes its place with a LEF equal to 2.0's byte for byte. | clean-06, `747ee96`; last signed off in clean-13, `d7fc692` |
| 2.1 | **Signed off** with the mends, every goal met. 2.0's abstract with inferred clock gates, the writer's stage enables, the back end placed by the data flow, spare cells, and since the mends its scan chains ordered by the clock tree (run compact-lp-15). 30 checks passed from a clean checkout, `signoff run --release` passed with 30, and the LEF equals 2.0's. The part for 1.06 GHz in the smaller slot. Its first issue (clean-09, `c7c69dc`) lacks the mends and is withdrawn. | clean-14, `3f29127` (layout of compact-lp-15) |
| 3.0 | **Signed off** with the mends, every goal met. 2.1's function and abstract with the core clock at 833 ps, its scan chains ordered by the clock tree (run fast-03). 30 checks passed from a clean checkout, `signoff run --release` passed with 30, and the LEF equals 2.1's. Its final DEF is layout fast-05's, unchanged since the mends. The first issue (clean-10, `1a8b33e`) lacks the mends and is withdrawn. | clean-14, `3f29127` (layout of fast-05) |
| 2.2 | **Not signed off: its wire goal is missed** by 0.42%, 337,425 um against 336,000 um, and stands open in `signoff/pending` (SIGNOFF OPEN). Issued with the mends, which are not given up for the goal; every limit and every other goal is met. 2.1's function, abstract and clock with six window engines. Three changes at the wire's cause routed no shorter within the hold-cell bound (run six-07). 29 checks passed from a clean checkout, the LEF equals 2.1's, and `signoff run --release` is barred by the open goal. Its first issue (clean-12, `4375e58`) lacks the mends and is withdrawn. | clean-14, `3f29127` (layout of six-06) |

## Building

| Command | What it does |
|---|---|
| `make ci` | model tests, the bench of the frozen RTL through sign-off's lock, design, bench, coverage and mutant checks, and for 1.1, 2.1, 3.0 and 2.2 the lock and design, synthesis, flow through placement, early sign-off, equivalence of the placed netlist and floorplan and scan check, four parts at a time (8 min 48 s from a fresh clone of `64266bd` with an empty HOME) |
| `make present-synth`, `place-present`, `final-present` | release 1.1 through synthesis, placement and to its final layout |
| `make lp-synth`, `place-compact-lp`, `final-compact-lp` | release 2.1 |
| `make fast-synth`, `place-fast`, `grt-fast`, `final-fast`, `fast-timing` | release 3.0, and its endpoint slack by unit and cause at a stage |
| `make six-synth`, `six-units`, `place-six`, `final-six` | release 2.2, and its cells and flops by unit against 2.1's synthesis |
| `make final`, `final-compact` | the final layouts of the withdrawn 1.0 and 2.0, built as the abstracts that 1.1 and 2.1 keep |
| `make reset-memory-present`, `-compact-lp`, `-fast`, `-six` | a release's final netlist traced for any path from the core reset into a memory input other than its clock |
| `make mend-cases` | the bench on each release's chain with the bench patch for the mends and without the RTL mend, which must fail the slots and backpressure runs alone |
| `make signoff` | releases 1.1, 2.1, 3.0 and 2.2 to GDS, with each one's whole sign-off run and the project's own checks, and any failure not listed in `signoff/pending` fails it |
| `make handoff` | after `make signoff`, 3.0's views in `build/handoff/fast/` (`HANDOFF_VARIANT` present, compact_lp or six for the others), read back and timed alone (integration notes, section Hand-off views) |
| `make writer-proof` | the unit proof of 2.1's writer patch (about 4 minutes, not in `make signoff`) |
| `make partner-check` | every bench run of 2.1, 3.0 and 2.2 with the writer's partner check bound in (in `make signoff`) |
| `make pictures` | the small and the routed picture of 2.1's final layout (`PICTURE_VARIANT` for the others) |

1.1's first layout, ECO 1 on 1.0's routed database (`flow/eco1.tcl`, `make
eco-layout` with `signoff/sandbank_srs_eco1.toml`), is no longer built: 1.1
was laid out again, and the ECO's script and sign-off configuration stay in
the tree. They run at commit `d7fc692`, where clean-13 signed the ECO off last.

## Open items

`signoff/pending` holds one row, 2.2's wire goal, and there is no `tb/pending`.

- 2.2's wire is 337,425 um against its goal of 336,000 um. The mends moved the placement's wire by 2.3% with no local cause, and three changes at it routed no shorter within the hold-cell bound (runs six-06 and six-07; known weaknesses, section Release 2.2).
- 1.1's hold slack at FF is +0.7 ps, on a write data input of the channel store (known weaknesses, section Release 1.1).
- Releases 1.0 and 2.0, and the first issues of 1.1, 2.1, 3.0 and 2.2, lack the mends and are withdrawn (known weaknesses, section Withdrawn releases).
- A group lets go of its configuration slot after 8,192 cycles with the input buffer empty, which a paced lighter symbol could reach, and the mends' bench cases take the bench's runs over 40 s (known weaknesses, section The mends).
- The writer's partner words rest on a check in every bench run and a random search, not on a proof (known weaknesses, section Release 2.1; run partner-01).
- Hold cells meet their bounds by 148 in 2.1, 97 in 3.0 and 137 in 2.2; 3.0's clock pins spread over 39.3 ps against the 40 ps target, and 2.2's power meets its goal by 0.12 mW (known weaknesses, sections Release 2.1, 3.0 and 2.2).
- 3.0's bench does not take one branch of the register sequencer, its return to idle when the request falls in the read-data cycle, which the benches at 943 ps take (known weaknesses, section Release 3.0; run clean-13).
- 3.0's twiddle pipeline patch is tested but not applied (known weaknesses, section Release 3.0).
- The SNR reads low at high SNR, and the comb-2 3 dB check is an expected miss (specification, section Result word).
- Two mutants survive the bench of 1.1, and one that of 2.1, 3.0 and 2.2 (known weaknesses, section Release 1.0).
- Sign-off's DRC checks a sample of windows, and about 39% of the die was checked by no run (known weaknesses, section Release 1.0).
- A plain STA session leaves registers behind clock gates untimed in shift mode (integration notes, section Hand-off views).
- The timing models leave out `-through` and `-to` exceptions (integration notes, section Hand-off views).
- The drop estimate of 2.1, 3.0 and 2.2 assumes one offset of the SoC's bumps (integration notes, section Release 2.0).

## Tools and sign-off

The tools of the flow, their versions and the step that each one runs are
described in the [tools notes](tools/README.rst). The flow also uses OpenROAD
and OpenSTA, KLayout's Python module, the ASAP7 kit and
OpenROAD-flow-scripts as installed in `$FLOW_HOME`, and Python 3 with NumPy
and pytest. The machine's `signoff` command is the project's sign-off. Build
output goes to `build/`.
