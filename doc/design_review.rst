==========================
Sandbank-SRS design review
==========================

Each case below is a fault of the plan, shown with a concrete failing case.
Cases DR-1 to DR-12 come from the review of the plan before design work, and
RC-1 to RC-6 from a second reading of the plan while the specification was
written. The table records the fix that the specification adopted and the
test or run that covers it. Whether each test passes is recorded in the run
records, not here. Bench runs are named by their test, as in the "comb2" run.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 7, 33, 8, 32, 20

   "DR-1", "A full comb-4 group of 12 users (or comb-2 of 8) covers all 256 taps with windows, so noise taken from taps outside every window is zero and the SNR is the log of zero.", "high", "Each engine sums noise over its own window past the signal part Ls. The logarithm floors every sum at one LSB.", "the ""workload"" run (comb-4 full group), the ""comb2"" run"
   "DR-2", "A 4-PRB comb-2 user has a sequence of length 24 (comb-4: 12 or 24), which is tabulated, not Zadoff-Chu. The generator gives a wrong sequence and no peak forms.", "high", "NZC = 0 selects one of eight rows of 24 two-bit phase codes, which feed the sine path. The rows are loaded by software (see RC-4).", "the ""short"" run"
   "DR-3", "With the readout start inside a window, that window's taps come at both ends of the readout. A scheduler that opens each window once loses taps or reports twice.", "medium", "Every wrapped window opens at readout position 0 and keeps its engine to position 255. The specification tabulates the engines a full group needs (up to 6). A window that finds none is lost and flagged.", "the ""comb2"" run (a wrapped window), the ""framing"" run (lost windows)"
   "DR-4", "A read accepted at edge c and a channel write in the same cycle both drive one single-port macro at edge c+1.", "medium", "Reads have priority. A write that has waited 16 cycles holds ``chan_req_ready`` low for one cycle c and uses edge c+1.", "the ""reads"" run"
   "DR-5", "A full-scale sample gives products near 1.5e9, and the difference stored by stage 1 reaches 3.0e9 and wraps its 32-bit field (likewise stages 2 and 3).", "medium", "The product is rounded to 30-bit I and Q and the first twiddle to 22 bits, so every stored difference fits its word with half a bit to spare.", "the ""comb2"" run (a full-scale matched user)"
   "DR-6", "Read data crossing bit by bit through synchronisers can mix old and new bits (0x0FF and 0x100 read as 0x1FF).", "high", "Only request and acknowledge cross, each through two flops. Address and data are held by their sender and captured with an enable.", "the ""regs"" run with and without +reg_ps=700, the sign-off crossing check"
   "DR-7", "Flops behind a clock gate that is off in reset never see their synchronous reset, so valid bits and counters leave reset random.", "high", "The synchronised reset is ORed into every gate's enable, and the minimum reset length counts the gate.", "the four-state simulation after reset, gate-level simulation from random start states"
   "DR-8", "With ``res_ready`` low for 1,000 cycles, engines holding finished windows stall, the tap stream cannot wait, and later windows lose their results.", "high", "Final results go to the results macro with an unsent mask and drain north. Engines never wait, and the input stalls only at a group start whose users are busy.", "the ""backpressure"" run"
   "DR-9", "A sine table write waits up to a symbol. A front-end reset in between lets the late acknowledge answer the next request.", "medium", "The core drops an access whose request falls before it is served. After its reset the front end requests only once the core's acknowledge is low. The waits are bounded.", "the ""reset_core"", ""reset_reg"" and ""reset_both"" runs"
   "DR-10", "Counting the handshake edge, four register stages after acceptance put the data at the reader's fifth edge, a latency of 5.", "high", "Three stages after acceptance (macro, flop beside it, bank multiplexer into the output flop), so the data is sampled at the fourth edge.", "the ""reads"" run, ``read_latency_max`` held to 4 by the sign-off limits"
   "DR-11", "Sign-off takes macro power from Liberty (2.85 mW for a macro clocked every cycle) and adds the estimates on top. The three feedback macros alone draw about 17 mW.", "high", "The grid has denser M5 straps over the feedback and reorder macros, idle macros' clocks are gated, and the specification's estimates go in as macro power, so the drop is an upper estimate.", "the IR-drop runs of the sign-off on routes route-02 (5.29%, fed over every M9 strap, grid via stacks too sparse at the feedback macros) and route-03 and route-05 (2.16% fed at bumps, after the M7 straps and the denser M8 and M9 mesh)"
   "DR-12", "About 5,700 hold buffers on the 1,144 macro inputs (50 ps of hold at every corner) were missing from the cell estimate.", "medium", "Carried as a line of their own. The synthesized count without them is compared with the 50,000.", "the cell count by unit at first synthesis and after routing, in the run table: 3,291 hold cells in route-05, most on the scan chains' short hops and 11 on memory inputs in route-03, since the memory clocks hang on the register tree"
   "RC-1", "Equal antennas at a half-tap delay peak at neighbouring taps, and their coefficients are stored about 180 degrees apart, so the coefficients lack a common phase reference.", "high", "The peak tap is rotated by -pi*(M-1)*kbest/256 before it is stored. Segments are not de-rotated, and the weight block removes the known phase 2*pi*256*n_cs*s/n_cs_max.", "the ""comb2"" run (equal antennas at a half-tap delay)"
   "RC-2", "In a full group a window's noise part holds the next user's signal, so at equal user powers every SNR collapses.", "high", "The noise sum leaves out every tap in the signal part of any window of the group.", "the ""comb2"" run (noise exclusion at equal user powers), the ""workload"" run"
   "RC-3", "The unsent mask misses results still in the pipeline, so the same group repeated in the next symbol overwrites results and channel entries not yet sent.", "high", "Busy bits are set when the group's last beat is accepted and cleared by the north transfer. A group start waits for busy users.", "the ""backpressure"" run (the same group in back-to-back symbols)"
   "RC-4", "LTE and NR tabulate different sequences of length 12 and 24, so one fixed short-sequence table cannot serve both.", "high", "Eight programmable rows, loaded by software from TS 36.211 or TS 38.211.", "the ""short"" run (NR and LTE rows)"
   "RC-5", "The configuration slot is switched or rewritten while transforms of the previous symbol still need it, so the drain measures with the wrong windows.", "high", "Each transform carries its slot to the writer. Each slot counts its transforms in flight, and a CONFIG write waits while its slot's count is not zero.", "the ""slots"" run"
   "RC-6", "A channel read during a user's new sounding returns antennas of two soundings.", "medium", "The unsent bit is set only after the last column is written. An entry is consistent from the user's result until its next group starts, as the interface document states, and may be mixed outside that.", "the ""reads"" run (entry consistency after the result)"

The review did not reach some cases, and the specification answers them as
follows. A slot switch during the previous symbol's drain is RC-5. Traffic
before the sine table is loaded gives undefined results. An early or late
TLAST on any antenna only sets a flag, which the "framing" run covers. No port
accepts a transfer on the first edge of a reset (the interface document,
section Resets). Hold repair on the scan shift paths and an IR map at the
specification's own figures are left to the layout runs.

Compact derivative (release 2.0)
================================

The plan of the compact derivative (the specification, section Compact
derivative floorplan) was reviewed by one reviewer who had no part in it and
got only the requirements, the block's limits and that plan. The review came
after the first routed trial of the floorplan (run compact-01) and before any
sign-off of the derivative, and the fixes went into run compact-02.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 7, 33, 8, 32, 20

   "CR-1", "The requirements fix 53% starting utilization. At 53% the core needs 31,189 um2, 1.1's outline, about 14% over the 28,000 um2 slot, so the plan cannot meet both.", "high", "None in the plan. The derivative's outline is set by the smaller slot, its starting utilization (60.7%) follows from it and is not a target, and the departure is stated in the specification. Releases 1.0 and 1.1 keep 53%, and the floorplan check holds each layout to its own settings.", "floorplan check on all three final layouts (make signoff)"
   "CR-2", "The plan gave 11% less free area, but the core outside the macros shrinks from 22,433 to 18,556 um2, 17.3% less. Scaling 1.1's 6,009 tracks over at first routes gives at least 6,797, over the plan's own cap of 6,610.", "medium", "The figure is corrected (17.5% on the final core). The floorplan is judged by its own global routing, which must end with no overflow. The plan's cap on the first routes was missed by compact-02 (6,857 tracks) and is recorded, not used as a gate.", "global routing of compact-01 (6,042 tracks over at first routes, 1 after) and compact-02 (6,857, none after)"
   "CR-3", "A channel store pin channel is 4.98 um wide with 556 pins on four memories. At least 404 nets leave through its south mouth, against 318 vertical tracks on M3, M5 and M7 inside it.", "medium", "The memories block only M1 to M4, so the read and write nets leave the channels on M5 to M7 over the memories as well as through the mouths. The plan now says so.", "global and detailed routing of compact-02 (no overflow, no router fault), sign-off routing and drc checks"
   "CR-4", "Between leaves after the second stitch a hop keeps +0.6 ps at FF on an LVT flop once the 5% early derate on clock to QN is counted, and less with any skew. Each scan_in port has a minimum input delay of 0 against a capture clock of about 150 ps.", "medium", "The plan counts the derate on clock to QN and the skew, and budgets delay cells on the hops between leaves and behind each scan_in port. The hold-cell bound of 1,645 includes them.", "hold-cell count of compact-02 by class, scan shift run, sign-off slack"
   "CR-5", "Each feedback register file has two clock pins, so it draws 5.7 mW (6.7 mW with the estimate), and the south strip from the feedback memories to the reorder pair carries 28.8 mW of memory load over fewer M5 straps than in 1.1.", "medium", "The plan's power figures are corrected. The grid stays 1.1's, with the dense memory grids over those memories, and the drop is judged by sign-off's estimate with both clock pins of each memory.", "sign-off ir of compact-02"
   "CR-6", "With VSS bumps at multiples of 50 um from the lower left corner, the smaller die keeps 12 VSS points, and the north-east corner over the channel store is 87 um from the nearest.", "medium", "The offset is the SoC's assumption and is stated in the integration notes. The drop was also estimated with the VDD and VSS phases swapped.", "sign-off ir of compact-02, and the swapped-phase trial in its run record"
   "CR-7", "The clk_core, reset and scan pins at mid-south (99 to 104 um) lie in front of the reorder pair, which is flush with the south edge, so no rows stand behind them.", "low", "The reorder pair starts 8 um east of the core's middle, so rows stand behind those pins.", "floorplan check (pins, macros) and clock insertion check of compact-02"
   "CR-8", "The core of 195.84 x 139.24 um is 3,626.7 sites and 515.7 rows, so 42 um2 of it hold no rows.", "low", "The die is 197.964 x 141.21 um (27,954 um2, 1.4019:1) and the core exactly 3,626 sites by 515 rows.", "floorplan check (outline) and sign-off size of compact-02"
   "CR-9", "The plan's memory origins (1.1, 56.0, 98.1, 118.5) leave the M4 pins 4 to 16 nm off track.", "low", "None needed. The placement puts each memory's pins on M4 tracks, and the plan now gives the exact origins.", "sign-off drc and routing checks"
   "CR-10", "The 218 ps access is given as an SS figure, but the memories' Liberty views have one typical corner.", "low", "Marked as an estimate from a typical-only view.", "specification text"

Power-recovered derivative (release 2.1)
========================================

The plan of release 2.1 (the specification, section Power-recovered
derivative) was reviewed twice by one reviewer each, who had no part in it.
The first review read the requirements, the plan, release 2.0's records and
scripts, and sign-off's power of each instance and activity of release 1.0's
layout, before any layout of 2.1. The second read the plan's sections on
placement and spare cells with the flow scripts and the placed layout of an
early form of the plan (run compact-lp-02) before the layout runs that decided
the release (compact-lp-03 on).

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 7, 33, 8, 32, 20

   "RL-1", "The floorplan and chain check fails every plain flop and every scan flop outside the chains, and the scan swap turns every plain flop present at its step into a scan flop, so a spare flop fails the first placed run, in CI too. A dont_touch spare flop can stop the tree builder.", "high", "Spares are created after the scan stitch that follows global placement, under the prefix ``spare_``. The check exempts exactly those with tied inputs, the clock on the tree and open outputs. The spare flop is clocked by clk_core (about 1.3 uW) and becomes dont_touch after the tree.", "floorplan check of the placed layout in CI and of the final layout in make signoff, and the check's tests on a plain flop, a connected output, an untied input and a clock off the tree"
   "RL-2", "The patch list was a wildcard over ``eco/*.patch``, and that copy is 1.1's equivalence reference and 2.0's netlist, so a second patch would synthesize 2.0 anew and break 1.1's proofs.", "high", "Release 2.1 has a patched copy, design file and synthesis of its own (every patch in ``eco/``). The copy of 1.1 and 2.0 names ECO 1's patch.", "the final DEFs of 1.0, 1.1 and 2.0 with their SHA-256 in the clean run (2.0's also rebuilt in the working build)"
   "RL-3", "Gating a holding register saves at most about 1.6 uW, so the ideal saving is 3.2 to 4.5 mW before the gates' own power and the cycles in which a bank loads, and 75.5 mW needs 3.2 mW.", "high", "The goal is 76.5 mW. The per-bank estimate (1 - duty) x (register + leaf net power) - gate power was committed with the goals: 1.81 mW over 38 banks that load through an enable. The tree's leaves and the registers without an enable were to give the rest.", "run power-01, and sign-off power of each layout run of 2.1"
   "RL-4", "Each gated bank is a clock leaf of its own, and at hold-01's rate of about 0.38 hold cells per leaf change 125 to 250 new leaf changes cost 47 to 94 cells. The memory-input bound of 447 was 1.1's count on another floorplan.", "medium", "The total stays at most 1,278, and the memory-input count must fall below 566 from a cause shown in the paths (run hold-02). The re-stitch takes each leaf's flops together, so a bank's registers stay together. The hand-off check keeps its 2 ps.", "hold-cell count by class, scan shift, make handoff"
   "RV-1", "The taps region's fill counted the reorder pair's pin-channel blockages (376 of its 2,186 um2) as room and read 57%, while the cells filled the free area to about 70%, over the 0.62 density.", "medium", "The fill is taken over the free area, the script stops above 72%, and the region grew (the pair 42 um apart, 30 um up the west side of the channel store).", "region report of the placement of compact-lp-04 (64% and 62%), router overflow"
   "RV-2", "The taps strip above the pair covered the channel store's west pin channel, so the 512 flops that register the read words moved into the east strip, 129 um from the memories against the plan's 60 um.", "high", "The strip stops 8 um short of that pin channel.", "placement of compact-lp-04 and sign-off setup of the read paths"
   "RV-3", "Of the 1,819 bits behind inferred gates, 754 take D straight from a flop on another clock leaf, since the gate replaces their multiplexer. The trial had 769 hold cells on flop data inputs (2.0: 280) and 428 on scan hops (183).", "high", "Banks under 8 bits keep their multiplexers (60 gates instead of 347), setup repair runs before the delay cells are freed, and the memory clocks lead. The total remained over 1,278, and the miss is listed. (Changed after run compact-lp-14: banks whose estimate is a loss and banks that capture a port through no logic keep their multiplexers, the tree is of BUFx12f alone, and runs of delay cells in series are merged; 1,255 cells, the miss no longer listed.)", "hold-cell count by class of compact-lp-03 to compact-lp-06, and of compact-lp-14 (1,255)"
   "RV-4", "At 1.6 uW per register, gating gives at most 2.91 mW, 1.95 mW once the enable logic is counted, and less without the short-path bits, against the 2.18 mW needed.", "high", "The leaves may take BUFx8, and the flow recovers power after repair at global routing. BUFx6f leaves and gates from 4 bits were tried and not kept. The writer's registers without an enable needed an RTL change. (Changed after run compact-lp-13: the stage enables came as a patch after ECO 1's, and the goal was met. Changed after run compact-lp-14: the leaves are BUFx12f again, for the hold cells, at about 0.9 mW; 75.214 mW.)", "sign-off power of compact-lp-03, -04, -08 and -09, of compact-lp-13 (74.246 mW) and of compact-lp-14 (75.214 mW)"
   "RV-5", "The memory clock lead checked no setup into the memories, and a placed path at +28.0 ps would fall to -8.8 ps under the 36.75 ps of lead it allowed, since it multiplied the allowance by the derate.", "medium", "A step is kept only while every input of the memory keeps 20 ps of setup slack at SS, and the allowance is 35 ps / 1.05.", "the tree step's log and sign-off setup of compact-lp-04"
   "RV-6", "The reach check leaves out the pin channels, and a point in the channel store's east pin channel lies up to 63.6 um from a cluster.", "low", "Stated in the plan: an ECO on a memory input there takes its gates from the cluster at the channel's mouth.", "spare inventory of the final layout"

1.2 GHz grade (release 3.0)
===========================

The plan of release 3.0 (the specification, section 1.2 GHz grade) was checked
before it was filed, and those findings are SG-1 to SG-5. It was then read
again by one reviewer who had no part in it and got the requirements, the
architecture, the grade's limits, its constraints and configuration, and the
first synthesis estimate at 833 ps, before the grade's first layout run
(fast-01). Those findings are SR-1 to SR-5.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 7, 33, 8, 32, 20

   "SG-1", "The shift constraints and the hand-off views were planned from the block's files at 943 ps, while the grade's limits bound every crossing and asynchronous input by 833 ps in every mode.", "high", "The grade has its own functional and shift constraints, which take the period and the port shares from one file. The hand-off's models and stand-alone constraints of 3.0 are written from them.", "sign-off's sdc check in both modes; ``make handoff`` of 3.0 within 2 ps"
   "SG-2", "The job was sized from release 1.0 and a 150 ps cut. Release 2.1's final layout timed at 833 ps has 493 endpoints that fail and a worst slack of about -75 ps.", "medium", "The grade starts from a baseline of 2.1's settings at 833 ps, and every fix follows a class of failing endpoints in it.", "run fast-01"
   "SG-3", "3.0's netlist run at 1.06 GHz would draw about 77.8 mW, over release 2.1's goal of 76.5 mW.", "medium", "3.0 is not offered in 2.1's place. The integration notes keep 2.1 as the part for 1.06 GHz.", "power goal and its breakdown against 2.1 scaled"
   "SG-4", "Useful skew was bounded by the insertion cap. The plan's 40 ps skew target binds first, and 2.1 leaves about 12 ps of it.", "medium", "Useful skew stays within the skew target and the hold bounds.", "skew figure; hold cells by class"
   "SG-5", "The clean run cannot record, so 3.0's record check would fail there.", "medium", "The record row is committed from the working build before the clean run.", "record check of the clean run"
   "SR-1", "The worst internal path of the estimate is stage 2's ``line_word`` to ``line_wdata`` (-84.5 ps), but the feedback line is registered on both sides, so it is no one-cycle loop. Engine 0's accumulate path loses its first 294 ps on an enable flop driving 20 loads, and the twiddle's Booth selects drive 24 and 52 loads.", "high", "The loops that bound the grade are the one-cycle recurrences: each engine's running-peak register and its accumulator's add, and the flop feedback lines. Other paths through a feedback line are treated as ordinary paths. Sizing and buffering of the layout's repair count before an RTL change is judged, and a depth patch is made only where the placed path shows depth.", "runs fast-01 and later; each patch's bench runs, coverage, mutants and equivalence"
   "SR-2", "The project's clock check printed the skew but failed only on insertion, so a layout with 55 ps of skew passed.", "medium", "The grade's clock check fails a spread of arrivals over every register and memory clock pin above 40 ps at either corner. It was seen to fail on 2.1's arrivals with a bound of 30 ps (31.9 ps at SS).", "``insertion-fast``"
   "SR-3", "The hold-cell bound leaves 23 cells over 2.1's count, and at 2.1's rate of 0.062 cells a flop about 370 new flops use them up.", "medium", "None to the bound, which is the plan's goal. Each step's record gives its new flops and hold cells by class, and new stages are preferred where they move existing registers.", "``hold-cells-fast`` after each step"
   "SR-4", "2.1's synthesis already maps 10.1% SLVT, so the synthesis step and the threshold step cannot be told apart.", "low", "The baseline keeps 2.1's synthesis, as the plan requires. The threshold step is a layout rule on the failing cones, and each step's record gives the SLVT share.", "cell count with ``--slvt-max 28`` each step"
   "SR-5", "The ports lose 65.7 ps (sample input and results), 60.4 ps (read address) and 55.2 ps (read data) of their inside budget, not 56 to 66 ps. The synthesis estimate counts port paths from the clock source, so its port misses are not real.", "low", "The figures are corrected, and the port-budget class is read only from layouts with a clock tree or with the port budgets taken from the mean register clock arrival.", "run fast-01"

Six-engine derivative (release 2.2)
===================================

The plan of release 2.2 (the specification, section Six-engine derivative)
was checked before it was filed, and those findings are SE-1 to SE-5. It was
then read again by one reviewer who had no part in it and got the
requirements, the architecture, the plan as built up to the first synthesis,
release 2.1's final layout and records, and the synthesized netlists of 2.1
and 2.2, before the variant's first layout run (six-01). Those findings are
SX-1 to SX-5. The reviewer recomputed the scheduling table, the region fill,
the tap route, the hold-cell and power bases and the scheduler's and tap
fan-out's timing from 2.1's layout and 2.2's synthesis.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 7, 33, 8, 32, 20

   "SE-1", "Sign-off's bench overrides no parameter, and its equivalence compares the netlist with the design's RTL. With the count set only in synthesis, the bench, coverage, mutants and four-state runs elaborate four engines, and equivalence fails on about 660 engine registers and ``INFO`` bits 11:8.", "high", "A third named patch sets the top's default count to 6 in 2.2's own copy, which synthesis and every check read.", "six engine instances in the synthesized and final netlists (``scripts/engine_count.py``); ``INFO`` reading 6 in the bench (run probe-04); sign-off's equivalence (run six-01)"
   "SE-2", "The ``lost`` case has six windows, so six engines never lose one, while the locked bench expects ``STATUS.LOST`` from it and reads ``tests/cases/``. Regenerating it in place would break 1.0 to 3.0.", "high", "2.2's cases are generated into ``tests/cases/six`` with a lost stimulus of seven overlapping windows and the 63-tap comb-4 case, read by a fourth named patch to a copy of the bench. ``tests/cases/`` is unchanged.", "bench runs of 2.2 (run probe-04) and of 1.0 to 3.0 in ``make signoff``"
   "SE-3", "Six engines fill 2.1's tap region to about 85%, over the region script's 72% cap, and cannot all stand between the reorder pair's read pins.", "medium", "The region's box on the store's west side grows north and then west from the members' area at the placement density.", "the region script's fill lines and the engine map (run six-02: 62%)"
   "SE-4", "A hold-cell bound of 1,320 assumed about 500 added flops, while the engines, scheduler and writer add about 730.", "medium", "The bound is 1,255 + 0.062 a flop added at synthesis + 30, from the 736 flops that synthesis added: 1,330.", "``hold-cells-six``"
   "SE-5", "A synthesis check of about 54,300 cells within 10% passes release 2.1's four-engine netlist.", "medium", "The check compares 2.2's synthesis with 2.1's by unit, and the netlists must hold six engines.", "``make six-units`` (run six-01)"
   "SX-1", "A separate region for engines 4 and 5 north of the taps, up to 5 um short of the results memory, puts their tap registers 97 to 123 um from the fan-out registers, and the tap route's mean over six engines then reads 71.1 to 79.1 um against the goal of 63.78 um.", "high", "No separate region: the one tap region grows north along the store, and the placement keeps each engine's tap registers by the fan-out stage.", "tap route of every 2.2 layout (six-01: 44.18 um at 85% fill)"
   "SX-2", "The separate region's name pattern allowed one character for ``\[``, so it matched no engine and the region script stopped with no members.", "medium", "The separate region was dropped (SX-1).", "the region script's fill lines"
   "SX-3", "``make tap-route-six`` called the tap route script without the engine count, which defaults to four, so it failed on every 2.2 layout.", "medium", "The check passes the count of six.", "``tap-route-six``"
   "SX-4", "The wire goal's basis counts about 3,000 added cells, while synthesis added 3,775: at 2.1's 5.6 um a cell the goal leaves about 3,600 um less than its own basis.", "medium", "No change to the goal. The configuration states the basis with the added cells that synthesis gave.", "``wire_length_um`` goal (six-01: 330,536 um)"
   "SX-5", "CI was set to run four parts at a time on four threads each, 16 threads on CI's 8 cores, and its time had not been measured.", "low", "Four parts at a time on two threads each, the flow's stage goals one at a time within each part, and the CI run record gives the time.", "CI run record (run clean-11)"

Mends of the frozen RTL
=======================

Three faults were found in the frozen RTL after releases 1.0 to 2.2 had been
laid out, and releases 1.1, 2.1, 3.0 and 2.2 take a patch that mends them
(run mend-01). The mends change the plan's rules for CONFIG writes and for the
flush, so the rules and the patch were read by one reviewer who had no part in
them and got the requirements, the specification and interface as changed,
and the patch, before the layouts that were issued. The reviewer worked
cases through the RTL in simulations of its own. MR-1 to MR-3 are the faults,
and MR-4 to MR-6 what the review found in the first form of the mend.

.. csv-table::
   :header: "Case", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 7, 33, 8, 32, 20

   "MR-1", "A group pauses inside itself until the flush has retired its transforms, or a group start has read its words and waits for busy users. The slot's in-flight count is zero, a CONFIG write to a user's window start completes, and the rest of the group is measured with the new start while its first transforms used the old one.", "high", "The group at the input holds its slot from the slot pick to the take of beat 0 of its last transform, and a CONFIG write also waits on that hold (RC-5). The hold ends at the next group start, at a discarded transform, or after 8,192 cycles with the input buffer empty, so a write cannot wait for good on a stopped input.", "the ""slots"" run (pause, busy wait, writes around a group start, stopped input)"
   "MR-2", "A gap of 15 to 31 cycles before a group start starts a flush of 256 cycles, because the group start's slot pick and configuration reads count as idle cycles. A comb-4 symbol with short gaps before its group starts takes 36,048 cycles against 35,348.", "high", "The cycles from a group start's slot pick to the end of its busy check pause the idle count and start no flush. The wait for busy users still counts.", "the ""backpressure"" run (gaps of 14 to 32 cycles before group starts, and the comb-4 workload with gaps of 20 and 31 cycles)"
   "MR-3", "The core reset asserts through the synchroniser's asynchronous set just before the edge at which a CONFIG or SINE write reaches its memory. The memory's enable falls with it inside the setup and hold window while the gated clock still pulses, and the acknowledge can still load.", "high", "The memory enables lose their reset term. Every request into them comes from flops that the first edge in reset clears.", "``make reset-memory-present``, ``-compact-lp``, ``-fast`` and ``-six`` on each final netlist"
   "MR-4", "The count of cycles without a take stays saturated while an earlier group's hold is open, so a group start after a stop of 8,192 cycles holds nothing, and a write lands after its configuration reads.", "high", "The count runs only while the input buffer is empty, and a beat at its head holds the slot at once.", "the ""slots"" run"
   "MR-5", "A group start that waits more than 8,192 cycles for busy users behind a stalled north port loses the hold, although its beat 0 has come.", "medium", "As MR-4: a beat waiting at the head keeps the hold.", "the ""slots"" run"
   "MR-6", "The limit of 8,192 cycles is argued from the full comb-4 symbol only. A full comb-2 symbol leaves 6,676 cycles of gaps at 943 ps and 11,348 at 833 ps, and a lighter symbol more.", "low", "The limit stays, and the specification states its basis and that a source pausing longer inside a group loses the hold. The interface gives the outcome of a longer pause.", "specification, section Input sequencer; known weaknesses"
