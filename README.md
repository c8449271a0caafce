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
Releases 1.0 and 1.1 fit the SoC's present slot, 2.0 and 2.1 a smaller one,
3.0 is the 1.2 GHz grade of 2.1 for the smaller slot, and 2.2 is 2.1 with six
window engines in place of four, for long comb-4 windows, in the same slot.
Release 3.0 was issued again with three mends of the frozen RTL: CONFIG writes
wait while the group at the input holds their slot, a group start's own cycles
no longer count towards a flush, and the core reset no longer reaches two
memory enables through logic (run mend-01). Releases 1.0, 1.1, 2.0, 2.1 and
2.2 carry those three faults (known weaknesses, section Releases 1.0 to 2.2).

![Final layout of release 3.0 as issued again with the mends, run fast-05: standard cells coloured by unit, memories labelled by function, pin groups on the edges, supply straps left out](runs/layout-small-3.0.png)

Data enter on the west edge at the input sequencer and sequence generator
(red) and cross the IFFT (orange), whose feedback memories sit on the south
edge. The back end (blue) starts between the two reorder memories, where the
tap power and the window engines stand, and runs up the west side of the
channel store to the writer's pipeline by the results memory in the north.
The store's read pipeline (green) stands below its eight memories in the
north-east. 3.0 keeps 2.1's floorplan, placement regions and clock structure
([2.1's layout](runs/layout-small.png), run clean-09). 2.2 keeps that
floorplan, and its tap region reaches further up the store's west side for
the two more engines ([2.2's layout](runs/layout-small-2.2.png), run clean-12,
and [its engines](runs/six-02-engines.png), run six-02).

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
on the memories' typical-only views and are estimates. The figures of 1.1 and
2.0 are in the release notes of 2.0 and 2.1.

| Target (specification, or the release's goal) | Limit | 2.1 (clean-09, `c7c69dc`) | 2.2 (clean-12, `4375e58`) | 3.0 again (clean-13, `d7fc692`) |
|---|---|---|---|---|
| Clock period, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 943 ps (3.0: 833 ps), slack at least 0 | +34.8 ps (func), +766.3 ps (shift) | +29.9 ps (func), +746.5 ps (shift) | +27.3 ps (func), +634.0 ps (shift) |
| Hold at FF, 8 ps uncertainty | 0 ps | +5.7 ps (both modes) | +4.3 ps (both modes) | +6.8 ps (both modes) |
| Port budgets, core clock | 380/425/470 ps (3.0: the same shares of 833 ps, 335.7/375.4/415.3 ps) | met | met | met |
| Clock insertion delay at SS | 350 ps | 259.4 ps largest, 237.8 ps mean (FF: 150.3 ps) | 271.6 ps largest, 258.3 ps mean (FF: 160.2 ps) | 260.0 ps largest, 241.9 ps mean (FF: 150.8 ps) |
| Clock skew (plan's target) | 40 ps | 27.8 ps (port skew 12.4 ps) | 34.0 ps (port skew 18.3 ps), spread of every clock pin 33.0 ps | 39.3 ps (port skew 18.3 ps), over every clock pin |
| SLVT share of cells | 28% | 8.8% | 9.3% | 14.6% |
| Static IR drop per rail, at 2.0's supply points | 3% | 2.31% on the worse rail | 2.34% on the worse rail | 2.57% on the worse rail |
| Signal layers | M1 to M7 | M2 to M7, none on M8 and M9; M7 also carries supply straps | M2 to M7, none on M8 and M9; M7 also carries supply straps | M2 to M7, none on M8 and M9; M7 also carries supply straps |
| Outline (die from 2.0's goal on) | 1.4:1, die at most 28,000 um2 (2.2: with 2.1's LEF) | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.0's byte for byte | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.1's byte for byte | 197.964 x 141.21 um, 27,954 um2; LEF equal to 2.1's byte for byte |
| Starting utilization | 53% for 1.0 and 1.1, from the outline since 2.0 | 60.7% (66.0% final) | 60.7% (68.1% final) | 60.7% (66.7% final) |
| Workload power (goal) | 76.5 mW (3.0: 85.0 mW at 833 ps) | 75.21 mW | 75.68 mW | 82.44 mW |
| Wire length, spares included (goal) | 327,874 um (2.2: 336,000 um) | 318,492 um | 331,444 um | 322,684 um |
| Hold cells in the final netlist (goal, `scripts/hold_cells.py`) | 1,278, under 566 on memory inputs (2.2: 1,330, at most 565) | 1,255; 476 on memory inputs, 286 on scan hops | 1,168; 521 on memory inputs, 99 on scan hops | 1,181; 495 on memory inputs, 95 on scan hops |
| Spare cells (goal) | at least 565, a cluster within 20 um | 637 in 49 clusters, farthest point 14.79 um | 637 in 49 clusters, farthest point 14.91 um | 637 in 49 clusters, farthest point 14.77 um |
| Tap route (goal, `scripts/tap_route.py`) | 63.78 um | 42.71 um | 44.09 um | 42.69 um |
| Cells synthesized, without hold cells | about 50,000, at most 100,000 | 51,459 (70 inferred clock gates); 56,939 placed | 55,234 (74 inferred clock gates, six engines); 60,599 placed | 52,615 (synthesis at 833 ps, 70 inferred clock gates); 58,274 placed |
| Withdrawn 256x256 memory | none | none in the final netlist or GDS | none in the final netlist or GDS | none in the final netlist or GDS |
| Symbol cycles, comb-4, 128 segments | 35,348 | 33,433 (bench, workload run), 31.5 us | 33,433 (bench, workload run), 31.5 us | 33,433 (bench at 833 ps, workload run), 27.9 us |
| Read latency | 4 cycles | 4 at most (bench, reads run) | 4 at most (bench, reads run) | 4 at most (bench, reads run) |
| DRC, LVS, routing | clean | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults | no DRC marker beyond the stock block's rules in the windows drawn, LVS clean, 0 router faults |
| Coverage (lines, branches) | 90% | 100%, 100% | 100%, 100% | 99.92%, 99.90% (one branch of the register sequencer not taken) |
| Mutants killed (all, control) | 26/30, 14/20 | 29/30, 20/20 (two proved to change no output) | 29/30, 20/20 | 29/30, 20/20 |
| Four-state bench runs to their end | all 12 | 12 of 12 on the patched RTL and on the final netlist | 12 of 12 on the patched RTL and on the final netlist | 12 of 12 at 833 ps on the patched RTL and on the final netlist |
| Scan shift of every chain | all 9 | 9 of 9 on the final netlist | 9 of 9 on the final netlist | 9 of 9 on the final netlist |
| Hand-off views' worst slacks against sign-off's | 2 ps | within 0.55 ps in both modes at SS and FF | within 1.83 ps in both modes at SS and FF (hold at SS from `scan_in[8]`) | within 0.16 ps in both modes at SS and FF |

## Status

| Release | Status | Run, commit |
|---|---|---|
| 1.0 | **Signed off**, with the RTL frozen at `1bcdd76`. Carries the three faults that 3.0 mends. Its final DEF has stayed as in clean-05, and clean-13 signed it off again. | clean-03, `0e5776b` |
| 1.1 | **Signed off**. 1.0 with one functional ECO on its routed layout, which resets `busy_set_u0`. The release for the present slot. Carries the three faults. Its final DEF has stayed as in clean-05, and clean-13 signed it off again. | clean-05, `4dc096f` |
| 2.0 | **Signed off**. 1.1's function on a die 12.6% smaller, with a floorplan of its own and scan chains stitched again by clock tree leaf. Carries the three faults. `signoff run --release` passed, and clean-13 signed it off again on to the same final DEF. | clean-06, `747ee96` |
| 2.1 | **Signed off**, every goal met. 2.0's abstract with inferred clock gates, the writer's stage enables, the back end placed by the data flow and spare cells. 30 checks passed, and `signoff run --release` passed with 30. The part for 1.06 GHz in the smaller slot. Carries the three faults. Run clean-13 signed it off again on to the same final DEF. | clean-09, `c7c69dc` |
| 3.0 | **Signed off** again with the three mends (run mend-01), every goal met. 2.1's function and abstract with the core clock at 833 ps and the mends, its scan chains ordered by the clock tree as in 2.2 (run fast-03). 30 checks passed from a clean checkout, `signoff run --release` passed with 30, and the LEF equals 2.1's. Its final DEF is layout fast-05's. The first issue (clean-10, `1a8b33e`) carries the three faults. | clean-13, `d7fc692` (layout of fast-05) |
| 2.2 | **Signed off**, every goal met. 2.1's function, abstract and clock with six window engines, which serve every full comb-4 group at any readout start. The scan chains are ordered by the clock tree, which met the hold-cell goal (run six-04). 30 checks passed from a clean checkout, `signoff run --release` passed with 30, and the LEF equals 2.1's. Run clean-13 signed it off again on to the same final DEF. Carries the three faults: its layout with the mends missed its wire goal, 337,425 um against 336,000 um (run six-05). | clean-12, `4375e58` (layout of six-04) |

## Building

| Command | What it does |
|---|---|
| `make ci` | model tests, the bench through sign-off's lock, design, bench, coverage and mutant checks, and for 1.0 to 3.0 and 2.2 the synthesis, flow through placement, early sign-off, equivalence of the placed netlist and floorplan and scan check, four parts at a time (13 min 9 s from a fresh clone of `e0214e7` with an empty HOME, beside the clean run clean-13) |
| `make synth`, `place`, `route`, `final` | release 1.0 through synthesis, placement, routing and the final layout |
| `make eco-source`, `eco-layout` | release 1.1: the ECO patch on a copy of the RTL, and the ECO on 1.0's final layout |
| `make place-compact`, `final-compact` | release 2.0 through placement and to its final layout |
| `make lp-synth`, `place-compact-lp`, `final-compact-lp` | release 2.1 |
| `make fast-synth`, `place-fast`, `grt-fast`, `final-fast`, `fast-timing` | release 3.0, and its endpoint slack by unit and cause at a stage |
| `make reset-memory-fast` | 3.0's final netlist traced for any path from the core reset into a memory input other than its clock (in `make signoff`) |
| `make six-synth`, `six-units`, `place-six`, `final-six` | release 2.2, and its cells and flops by unit against 2.1's synthesis |
| `make signoff` | releases 1.0 to 3.0 and 2.2 to GDS, with each one's whole sign-off run and the project's own checks, and any failure not listed in `signoff/pending` fails it |
| `make handoff` | after `make signoff`, 3.0's views in `build/handoff/fast/` (`HANDOFF_VARIANT` for the others), read back and timed alone (integration notes, section Hand-off views) |
| `make writer-proof` | the unit proof of 2.1's writer patch (about 4 minutes, not in `make signoff`) |
| `make partner-check` | every bench run of 2.1, 3.0 and 2.2 with the writer's partner check bound in (in `make signoff`) |
| `make pictures` | the small and the routed picture of 2.1's final layout (`PICTURE_VARIANT` for the others) |

## Open items

Nothing stands in `signoff/pending`, and there is no `tb/pending`.

- The writer's partner words rest on a check in every bench run and a random search, not on a proof (known weaknesses, section Release 2.1; run partner-01).
- Releases 1.0 to 2.2 carry the three faults that 3.0 mends, and 2.2's layout with the mends missed its wire goal (known weaknesses, section Releases 1.0 to 2.2; runs mend-01 and six-05).
- Hold cells meet their bounds by 23 in 2.1, 97 in 3.0 and 162 in 2.2, and 2.2's memory inputs by 44; 3.0's clock pins spread over 39.3 ps against the 40 ps target (known weaknesses, sections Release 2.1, 3.0 and 2.2).
- A group lets go of its configuration slot after 8,192 cycles with the input buffer empty, which a paced lighter symbol could reach, and the mends' bench cases take the bench's runs over 40 s (known weaknesses, section Release 3.0).
- 3.0's bench no longer takes one branch of the register sequencer, its return to idle when the request falls in the read-data cycle, which the other releases' benches take (known weaknesses, section Release 3.0; run clean-13).
- 3.0's twiddle pipeline patch is tested but not applied (known weaknesses, section Release 3.0).
- The SNR reads low at high SNR, and the comb-2 3 dB check is an expected miss (specification, section Result word).
- Two mutants survive the bench (known weaknesses, section Release 1.0).
- Sign-off's DRC checks a sample of windows, and about 39% of the die was checked by no run (known weaknesses, section Release 1.0).
- A plain STA session leaves registers behind clock gates untimed in shift mode (integration notes, section Hand-off views).
- 2.2's views read the hold at SS from `scan_in[8]` 1.83 ps above sign-off, within the 2 ps of the hand-off check (known weaknesses, section Release 2.2).
- The timing models leave out `-through` and `-to` exceptions (integration notes, section Hand-off views).
- 2.0's drop estimate assumes one offset of the SoC's bumps (integration notes, section Release 2.0).

## Tools and sign-off

The tools of the flow, their versions and the step that each one runs are
described in the [tools notes](tools/README.rst). The flow also uses OpenROAD
and OpenSTA, KLayout's Python module, the ASAP7 kit and
OpenROAD-flow-scripts as installed in `$FLOW_HOME`, and Python 3 with NumPy
and pytest. The machine's `signoff` command is the project's sign-off. Build
output goes to `build/`.
