# ldm_demapper

`ldm_demapper` is the joint MIMO layered-division-multiplexing demapper of a terrestrial TV demodulator, built as an ASAP7 hard macro at 995.328 MHz. For each cell of two cross-polarized streams it runs a prior-weighted sorted-enumeration sphere search over a four-level real tree (core QPSK or 16QAM superposed on enhanced 16QAM or 64QAM) in two six-slot search lanes, and sends extrinsic 8-bit LLRs for both layers. Cells and priors are held in ping-pong tiles of eight SRAM macros. Configuration comes over a 100 MHz register ring.

Release 1.0 is commit `44ca946` (tag `release-1.0`), whose release notes are `doc/release.rst`. Its layout was built by `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit `ca1a3d5` (the same build inputs) in an empty build folder, and `signoff` gave SIGNOFF PASS with the release bars on it (layout run 8 and signoff-5, `runs/layout-8.rst`): all 28 checks pass, among them slack in both modes at every corner (setup +9.8 ps at SS, hold +2.2 ps at FF), electrical, routing with no marker, drc, lvs, ir and power, and `signoff/pending` is empty. Two of the project's own checks fail on that layout, so not every target of the specification is met and `make signoff` ends with an error: the `core_clk` skew is 84.5 ps at SS against 80 ps, and the starting utilization 54.6% against 54%. The commits after the release add a clock skew step to the ECO stage, bound synthesis buffering at 16 loads, copy each lane's result valid register 21 times for the output unit's lane select (`43eb57c`), and route every signal net afresh in the ECO stage when the route of its repaired nets stops on a pin without an access point (DRT-1231, `652cab4`). The latest complete run is layout run 12 (`runs/layout-12.rst`): one `make signoff` from a clean checkout of commit `a40c856`, which sizes every leaf clock driver by its load, in an empty build folder, which ended in 4 h 05 min with nothing done by hand. `signoff` gave SIGNOFF FAIL (signoff-7): 28 checks passed, among them `clocks` (worst register clock pin slew at TT 51.6 ps against 67.2 ps in layout run 11), slack in both modes at every corner (setup +29.0 ps at SS, hold +5.1 ps at FF), routing with no marker, drc, lvs, ir, power and record, and one failed, `electrical`, on 9 pins of one net of 54 loads over the 320 ps slew limit at FF (worst 324.8 ps), a net that the ECO stage's slew repair made and timed on a placement estimate. All five own checks passed on that layout (skew 75.0 ps and insertion 314.5 ps at SS, starting utilization 54.2%). Commit `8b65b2c` makes the ECO stage split such nets; its ECO stage and sign-off, run on a copy of layout run 12's build folder rather than from a clean checkout (eco-12b, signoff-8), gave SIGNOFF PASS with 29 checks passed and every own check passing. `signoff/pending` is empty; no layout from a clean checkout of a commit after the release has given SIGNOFF PASS yet. Commit `a014283` changes the RTL (the output unit serves the lanes in turn), so layout run 12 and signoff-8 are of the RTL before it. Layout run 13, `make signoff` of `ada5fa4` from a clean checkout, stopped in the tree stage on a gate copy name that the placement stage had taken (`runs/layout-13.rst`), which `9d4554b` mends. Layout run 14, `make signoff` of `9d4554b` from a clean checkout (`runs/layout-14.rst`), read +15.4 ps of setup at global route and -20.6 ps on the routed extraction, which the ECO stage's threshold swaps took to +1.8 ps; its targeted route stopped on DRT-1231, and the full reroute that the stage then made ended after its 20 passes with 3,838 router violations, half of them on nets of the ECO's slew split, and setup -16.6 ps on 3 endpoints; `signoff` on it (signoff-9) gave SIGNOFF FAIL with 27 checks passed, routing among them, failing `slack` on that setup miss and `record` on that figure and on the order run's new figure, which `runs/signoff.csv` does not yet hold. Commit `3e11327` cuts the ECO stage's slew repair to the nets over the limit. Its ECO stage on a copy of layout run 14's build folder (eco-14b) added 137 cells where layout run 14 added 599, and reached its detailed route with setup +1.8 ps. Its targeted route stopped on DRT-1231 on the same pin, and it was stopped in the third pass of its full reroute, with no sign-off. Layout run 15 (`runs/layout-15.rst`) is `make route` of `79a8f49` from a clean checkout on a new machine, followed in the same clone and build folder by `make signoff` of `d5b7f0f`, which changes only the ECO stage: every stage through the route stage repeated layout run 14 figure for figure, the router's passes included, and took 4 h 18 min on this machine. Commit `d5b7f0f` adds a useful skew step to the ECO stage, which found no register it could delay (both candidates short of hold slack), and on DRT-1231 moves the named cell a few sites along its row and routes the repaired nets again before it falls back to the full reroute. In layout run 15 the targeted route stopped on DRT-1231 on the same pin once more, the stage moved that flip-flop by one site, and its second targeted route was running when this was written; the run has no sign-off yet. The RTL of `a014283` therefore has no signed-off layout, and the latest signed-off layout is the release's.

![routed layout of the release, layout run 8 (commit ca1a3d5)](doc/layout.png)

`doc/layout-11.png` and `doc/layout-12.png` are the same picture of layout run 11 (commit `8e0fc96`, SIGNOFF FAIL on clock pin slew at TT) and of layout run 12 (commit `a40c856`, SIGNOFF FAIL on one net's slew at FF), each drawn by `make layout-picture` (`flow/layout_picture.py`) from that run's GDS and committed as a generated file.

## Targets and results

| target | specification | measured in the release run (commit `ca1a3d5`) | run |
|---|---|---|---|
| core clock | 995.328 MHz (1.004694 ns) at SS, OCV 5% | met: setup +9.8 ps at SS in the func mode, +73.4 ps in shift, on the extracted layout | signoff-5 |
| hold | met at SS and FF | met in both modes at every corner, worst +2.2 ps at FF (+23.8 ps at SS) | signoff-5 |
| sustained throughput | at most 50 cycles per cell | 49.86 | signoff-5, bench `test=workload` |
| placed standard cells | about 48,000 planned, corrected to about 155,000 | 154,603 after the ECO (154,540 at global route) | eco-8, grt-8 |
| synthesized cells | at most 1.5 x 96,000 logic cells | 140,526 (23,094 flip-flops) | synth-8 |
| SLVT share | at most 35% of cells | 12.2% (18,855 of 154,603 cells) after the ECO | eco-8 |
| starting utilization | 54% | not met: 54.6% (own size check, 0.5 points allowed) | synth-8, layout-8 (own check) |
| outline | 1.2:1 rectangle, die area at most 47,180 um2 | core 235.5 x 196.3 um, die 237.7 x 198.5 um (47,173 um2) | synth-2, signoff-5 |
| scan | full scan, 15 + 1 chains | 15 chains on core_clk and 1 on ring_clk, stitched by location; flushed on the final netlist | layout-8 (own check) |
| clock insertion and skew | at most 350 ps and 80 ps at SS | insertion met, skew not met: 315.4 ps and 84.5 ps at SS, 217.5 ps and 64.5 ps at FF, on the routed layout with its extraction | layout-8 (own check) |
| port registers | within 40 ps of the mean arrival at SS and FF | worst 26.8 ps from the mean, routed layout with its extraction | layout-8 (own check) |
| static IR drop | at most 3% per rail | 1.25% (8.75 mV) on the worse rail (static, with ideal supplies at the M9 pins) | signoff-5 |
| power | from the sustained workload | 63.88 mW at TT (SRAMs 36.48 mW from their typical views) | signoff-5 |
| routing layers | signals on M2 to M7, M8 and M9 power | routed on M2 to M7, 1.11 m of signal wire and 1.84 million vias; the routing check finds no marker, and drc and lvs pass | signoff-5 |

## Status

Figures come from the runs in `runs/runs.rst` that each row names. The layout, sign-off and own-check figures are those of the release run: layout run 8 and signoff-5, one `make signoff SIGNOFF_ARGS=--release` from a clean checkout of commit `ca1a3d5` in an empty build folder, with `make handoff HANDOFF_STAGE=` on its final database (`runs/layout-8.rst`). The release commit `44ca946` changes no build input of `ca1a3d5`; the later commits change the ECO stage and the synthesis script, and their figures come from runs eco-8a, 8b and layout runs 9 to 12 (`runs/eco-8a.rst`, `runs/place-8b.rst`, `runs/layout-9.rst`, `runs/layout-10.rst`, `runs/layout-11.rst`, `runs/layout-12.rst`); layout run 12, of commit `a40c856`, is the latest complete run and gave SIGNOFF FAIL on the slew of one net at FF alone (`runs/layout-12.rst`). The release run's final DEF equals layout run 7's below its header, and its GDS differs from layout run 7's only in the dates of its records, so the picture, drawn by `make layout-picture` (flow/layout_picture.py) from layout run 7's GDS, shows the release layout: SRAMs labelled, standard-cell density in grey, M8 and M9 straps faint, pins coloured by interface; it is committed as a generated file.

RTL freeze was declared at commit `def2972` (specification, RTL freeze). Six changes followed, each with its reason in that section: the core waits 48 cycles after a core reset before it reads the ring's request (the four-state reset run), the slot select register is copied per group of loads (synth-4), the slot metric registers get a clock gate with an enable from flip-flops (synth-5), and the stage-5 tests with the end-of-cell decision are mapped on their own while each slot's context gets a gate of its own (synth-6); after the release, each lane's result valid register is copied 21 times for the output unit's lane select (layout run 9, commit `43eb57c`), and the output unit serves the lanes in turn instead of lane 0 first (bench run `test=order`, commit `a014283`). The release run is built from the RTL before the last two changes, layout runs 10 to 12 from the RTL with the copies, and layout run 13 from the RTL with both.

Closed:
- Release 1.0 (`doc/release.rst`): `make signoff SIGNOFF_ARGS=--release` from a clean checkout gave SIGNOFF PASS with the release bars, 28 checks passed and nothing open in `signoff/pending` (signoff-5; its lock check gave N/A in the clone's folder, and `signoff run --only lock` passed at the same commit in the working folder); `make handoff` built every hand-off view from its final database, its own check passed, and `make check-handoff-rejects` rejected its five bad views. The integration notes (`doc/integration.rst`) give the release run's figures.
- Run time: that `make signoff` ran uninterrupted from an empty build folder in 5 h 14 min against the 6.5 hours allowed: flow stages 4 h 11 min at 14 threads (synthesis 4, global placement 47, placement 6, repair 7, tree 14, global route 45, route 71, ECO 50, final 5 and GDS 2 minutes), sign-off 54 min and the own checks 10 min (`runs/layout-8.rst`). Low-priority probes shared the machine for its first two hours. Global placement without its timing-driven reweight takes 5 minutes instead of about 50, but leaves setup 180 ps short after repair (place-7a, `runs/place-7a.rst`), so it stays. Layout run 11 (`runs/layout-11.rst`, commit `8e0fc96`) took 4 h 59 min from a clean checkout on a new machine, with the ECO stage's full reroute: flow stages 4 h 18 min at 14 threads (synthesis 3, global placement 38, placement 6, repair 4, tree 12, global route 38, route 60, ECO 91, final 4 and GDS 3 minutes), then `signoff` at 12 cores and the own checks side by side in 41 minutes (its routing check 2,456 s, against 3,207 s at 8 cores in the release run). Layout run 12 (`runs/layout-12.rst`, commit `a40c856`) took 4 h 05 min from a clean checkout, its ECO route of the touched nets having routed at the first attempt: flow stages 3 h 23 min (global placement 37, tree 11, global route 36, route 58, ECO 46 minutes), then `signoff` and the own checks in 42 minutes.
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the design review table. Every serious finding (O1, O2, L1 to L5, B2) names its test or run there.
- Bit-exact Python model and twelve vector cases; full-size RTL of every unit with `LANES = 2` and all eight SRAMs; the self-checking testbench passes all eleven runs bit-exact in `signoff` (bench), with line and branch coverage of 98.7% and 98.0% and the mutant bars met (29 of 30, 18 of 20 in control logic, `make mutants` on the RTL of `a014283`), checked in CI by `make mutants`. The run `test=order` sends 200 cells at the full budget in five tiles of 40 with both LLR streams ready one cycle in 150, and fails when a cell leaves after more than 30 cells accepted after it: on the RTL with lane 0 first it failed (183), and it passes with the lanes served in turn (6). `make bench` builds the same testbench with the RTL's immediate assertions on, and CI runs it.
- Reset from power-up: with both resets at their minimum length, the four-state run of the RTL and of its synthesized netlist ends with every control output known and the status register read over the ring at 0x0010. The RTL's immediate assertions act only after their unit has seen its reset, so runs can start from any state.
- Constraints by mode, the flow through placement with scan stitching, the floorplan check and early sign-off in CI. CI runs the function checks and the flow through global placement side by side: it passed on commit `3be9746` in about 20 minutes while the detailed router ran beside it at 14 threads (flow job 1,191 s, function job 584 s; 13.5 minutes on an idle machine at `93e3086`).
- Layout to GDS by `make gds` from committed files (route-1, eco-2), and full `signoff` runs in both modes at every corner: signoff-1 (commit `cf4bdee`, SIGNOFF FAIL), signoff-2 (commit `1a53f08`, SIGNOFF OPEN), signoff-4 (commit `a8c2b57`, SIGNOFF PASS, 28 checks passed, nothing pending) and the release run signoff-5 (commit `ca1a3d5`, SIGNOFF PASS with `--release`).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF each written with one corner loaded, netlists, SPEF, SDC per mode, the insertion report), with their own check, tried on signoff-2's layout and built again on layout run 7's and on the release run's, where the check passed and rejected its five bad views (`runs/layout-7.rst`, `runs/layout-8.rst`; integration notes, Hand-off views).
- The flow stops a stage whose log has not grown for 20 minutes, every setup repair has an iteration bound and prints each endpoint, every hold repair a buffer bound, and the router stops after 20 passes. Each stage writes its wall time and peak memory to `build/flow/reports/stage_usage.txt`, and the stages and the router run at 14 threads (CI at 8).
- Clock gate enables (synth-6): the stage-5 tests are mapped for delay and each slot's context has its own gate. The placed design reads -67.8 ps before repair (place-5: -170.9 ps), setup is met after repair (+35.5 ps), after the tree (+14.7 ps, placement estimates) and at global route after its repair to a 70 ps margin (+15.6 ps), with no overflow (`runs/layout-6.rst`).
- Lane regions: the split lane is the slots' prior fields placed beside the prior SRAMs, which follow the data; with the context gate fixed it costs no timing, and no region is set (`runs/layout-6.rst`). The route stage makes sure of 56 GB of memory and swap before it starts, adding a swap file where the machine has less (grt-2).
- Clock pin slew at TT: layout run 11 had 11 register clock pins over the 60 ps limit at TT (worst 67.2 ps, signoff-6) on two leaf nets whose gate copies the tree stage had sized by their sink count alone. The tree stage now sizes every leaf driver by its load (`flow/clock_leaf_sizes.tcl`): a gate copy or leaf buffer whose registers see more than 50 ps of clock pin slew at SS on placement estimates steps up its ladder (ICGx2 to ICGx8DC, BUFx3 to BUFx12f) one size a pass, a bound that leaves room for the 1.27 times that routing added to the worst pins of layout run 11. In layout run 12 it made 420 size steps on 393 leaf drivers in three passes (worst estimate 67.1 to 50.5 ps), and `signoff` read the worst register clock pin at TT as 51.56 ps, `clocks` passing 16 of 16 (signoff-7, `runs/layout-12.rst`).
- Post-route ECO as a scripted stage: threshold swaps on the extraction, then sizing, slew and hold buffers on the routed database, legalization of only those cells, an incremental global route and a detailed route of the touched nets. On route-6 it took 70.5 minutes (the router 39.5 of them) and left setup +9.8 ps, FF hold +5.0 ps and no slew pin over the limit, with no router violation (eco-6). When the router stops on a pin without an access point (DRT-1231), which it did in every attempt on layout run 9's ECO database, on pins of nets that no repair touched and not on the same pins twice, the stage destroys every signal wire, keeps the global route's guides and routes the whole block again: on that database the route finished with no violation in 91 minutes (eco-9f, `runs/layout-9.rst`). It then swaps thresholds on the extraction of its routed result, which leaves every wire (touch-9f: setup -13.0 to +7.1 ps with five swaps). In layout run 11 the targeted route stopped on DRT-1231 again, at the start of its first pass, on the scan enable pins of two flip-flops that no repair touched; the full reroute then routed to no violation in about 55 minutes and left setup +23.1 ps and FF hold +4.0 ps on its extraction (eco-11). In layout run 12 the targeted route of 736 nets routed at the first attempt (about 25 minutes, eco-12). Why those pins lose their access points in some targeted routes is open.

Open (`signoff/pending` is empty; signoff-7, of layout run 12, failed on `electrical` alone; signoff-5, the release run, gave SIGNOFF PASS with the release bars):
- Layout of the RTL with the lanes served in turn (layout run 14, `runs/layout-14.rst`): setup fell from +15.4 ps at global route to -20.6 ps on the routed extraction (27 endpoints), 36 ps against a gain of 1 ps in layout run 12, and the ECO's threshold swaps left +1.8 ps. The ECO's full reroute, the fallback after DRT-1231, has not before run with the slew split's buffers (403 here); it stopped at 3,838 violations that the router no longer touched from its sixth pass on, and left setup -16.6 ps. Both causes are open: the loss of setup in routing, and why the full reroute leaves those markers. Commit `3e11327` makes the ECO stage split the nets over the slew limit before any `repair_design`. Run eco-14b is that ECO stage on a copy of layout run 14's build folder, not a clean checkout. It buffered the 3 nets over the limit (26 buffers) and 20 nets near it (90 buffers), and `repair_design` had nothing left to repair. It added 137 cells and left 180 nets to route, against 599 and 767 before, with setup +1.8 ps, hold +23.7 ps at SS and +5.2 ps at FF, and no pin over the slew limit before its route. Its targeted route stopped on DRT-1231 on the same scan enable pin as in layout run 14 (`ring.table_entry[158]`), on a net that the slew split had touched. Its full reroute read 64,015 and 11,591 violations after its first two passes and was stopped in its third pass, so whether it converges is not known, and the run has no sign-off. Layout run 15 (`runs/layout-15.rst`) reached the same ECO state from a clean checkout (setup +1.8 ps before the route, 137 cells added, 180 nets to route); its useful skew step (`d5b7f0f`) refused both registers under +10 ps on hold at an input, which input is not read; its first targeted route stopped on DRT-1231 on `ring.table_entry[158]` again, the stage moved that cell one site and routed the repaired nets again, and that second route had not ended when this was written. With +1.8 ps before the route, setup after it may miss. The sustained rate of this RTL is 49.86 cycles per cell (bench `test=workload`).
- The detailed router needs about 48 GB, against the 40 GB aimed at (route-1, route-6, route-8 47.8 GB, route-11 47.8 GB, the ECO's full reroute of layout run 11 47.8 GB, route-12 47.8 GB and the ECO's route of 736 nets in layout run 12 47.7 GB, and the ECO's route with only 120 nets to route 47.7 GB); the allocator, thread count and layer adjustments did not change that (grt-2), so the route stage adds swap where needed (9 GB in the release run, of which at most 3.9 GB was in use). Run margin-1 found placement estimates 131.0 ps and global-route parasitics 67.8 ps optimistic against the extraction at the 99th percentile in route-1, mostly on nets of 32 or more loads (`runs/margin-1.rst`); the global route stage repairs to 70 ps, and those nets (for example `levels.level_axis` and a lane's `used` register, which synthesis shares between the lanes) are not split.
- Hold and clock before routing (layout-6, layout-7): the tree stage's hold repair stops at its 10% buffer bound with -18.8 ps at SS and -31.2 ps at FF, and the global route stage's at 1% with -3.9 ps at FF; the ECO stage meets hold after routing. In the global route stage about 800 of the 1,602 hold buffers and 10 minutes go to one scan input (`tiles.bank_memories[1].vector_memory.write_data_q[59]/SI`, -4.6 ps) that the repair cannot improve, after every other endpoint is met; a buffer at that pin, as the ECO stage places one, has not been tried there. After routing, all 83 pins over the slew limit at SS lie on four buffer nets of 18 to 91 loads (layout-7). 
- Hand-off views: the Liberty models carry no on-chip variation (optimistic by up to 28.5 ps at SS in the release run) and one clock-to-output table for early and late timing; the FF SPEF is the SS extraction, because the rules have one corner.
- Finding O1 of the design review: the radius clip leaves the stream 2 I bits at full scale in 99.7 to 99.9% of cells (`runs/model-full-scale.rst`). A change of the search order or budget is an architecture change that needs its own review.
- Mutants that survived are read in `runs/bench-mutants.rst` as invisible at the ports. The bench of `signoff` runs without the RTL's immediate assertions; only `make bench` checks them.
- The order run checks one traffic pattern, the ready pattern of one cycle in 150 on both streams, and its count of later cells that leave first also holds cells of the same lane that finish first; the workload vectors that it reuses have zero priors. The other runs, whose consumers are random, do not count overtaking. The bound that the documents give, at most one result of each other lane, has no check of its own; the order run's limit of 30 later cells is looser.
- Documents: in the interface, the register map table (Register ring) has one cell wider than its column, so docutils rejects it as a malformed table, the design review table gives 18 indentation warnings, and the run table (`runs/runs.rst`) is rejected at its row eco-9t. They are left as they are.
- Own checks: on layout run 12 all five pass (clock tree: insertion 314.5 ps and skew 75.0 ps at SS on the routed layout with its extraction; port registers within 27.5 ps of the mean; starting utilization 54.2%; scan flush; four-state reset), as on layout run 11 (320.1 ps, 71.0 ps). On the release layout (`runs/layout-8.rst`) the clock tree check failed on skew (84.5 ps) and the size check on the starting utilization (54.6%); the ECO stage's skew step and the synthesis bound at 16 loads, both in layout run 11, answer those. The four-state rejects target needs a final netlist and is not run in CI.
- Electrical, slew at FF (signoff-7): 9 pins over the 320 ps limit at FF (worst 324.8 ps; 299.9 ps at SS, 307.6 ps at TT), all on `net25329`, 54 loads behind a BUFx24 that the ECO stage's `repair_design` added and timed on a placement estimate; after the ECO's route only threshold swaps remain, and one did not suffice (`runs/layout-12.rst`). Commit `8b65b2c` makes the ECO stage split every net of more than 16 loads that its own cells drive or load, and every such net within 10% of the limit at SS or FF, into groups of at most 16 behind a buffer each, before its route; on layout run 12's final database that picked this net and two others (297.4 and 290.8 ps) and inserted 15 buffers. Run eco-12b, the ECO stage of that commit on a copy of layout run 12's build folder (not a clean checkout), split 164 nets with 516 buffers, routed its 1,254 nets at the first attempt and left no pin over the slew limit at SS or FF on its extraction (setup +23.6 ps, FF hold +5.0 ps); its sign-off (signoff-8) gave SIGNOFF PASS, 29 checks passed, nothing pending, and all five own checks passed, so make signoff ended with status 0 (setup +23.6 ps at SS, hold +5.0 ps at FF and +21.1 ps at SS, no pin over any slew limit, worst register clock pin slew at TT 51.6 ps, routing check with no marker, IR drop 1.18%, power 64.3 mW, cell area 21,998 um2; own checks: insertion 315.3 ps and skew 75.6 ps at SS, port registers within 27.5 ps of the mean, starting utilization 54.2%, SLVT 12.1%). That layout was not built from a clean checkout, so the closure target, one `make signoff` from a clean checkout of one commit with SIGNOFF PASS, is not yet met by it; a clean run of the head is the next step. Setup after routing, a former open item, is met with margin since the result valid copies: +27.1 ps on the route stage's extraction and +29.0 ps after the ECO in layout run 12.
- Record: `runs/signoff.csv` holds signoff-5's figures with the synthesized cell count renewed for the synthesis bound (136,147); signoff-6 passed the record check (16 of 16) with 136,560 synthesized cells, and did not write its figures, because it is not signed off. `signoff run --only bench --record` at `3e11327` added the order run's figure `bench_overtaken_max` (6), whose absence failed the record check of signoff-9.
- Power counts each SRAM twice, the typical view's 2.81 mW and the specification's 1.5 or 2.5 mW (22.48 and 14.0 mW, together 36.48 mW of the 63.88 mW of signoff-5), so the total is an upper estimate (integration notes, Power).
- The planned size of about 48,000 placed cells was corrected to about 140,000 from the first synthesis and to about 155,000 from the placed count of layout run 7 (specification, Derived sizes).

The block is one flat level, so flat timing across a hierarchy does not apply, and no partition or flat-timing script exists.

## Own checks

`make signoff` runs the flow to GDS, the full `signoff` run and then these checks on the final layout (`make own-checks`). Each prints PASS or FAIL on its last line and fails when it cannot run.

| check | command | measures |
|---|---|---|
| scan flush | `make check-scan-flush` (`scripts/scan_flush.py`) | every chain traced from the netlist and shifted in Verilator with `scan_en` high at 100 MHz |
| reset in four states | `make check-xprop` (`scripts/xprop_check.py`) | Icarus runs with flops starting unknown, both resets at their minimum length and both held 100 ns; every control output known and the status register read over the ring at 0x0010 |
| clock tree | `make check-clock-tree` (`scripts/clock_tree_check.tcl`) | `core_clk` insertion at most 350 ps and skew at most 80 ps at SS over every register and the eight SRAM clock pins |
| port insertion | `make check-port-insertion` (`scripts/port_insertion.tcl`) | arrival at every port register at SS and FF, within 40 ps of the mean; writes the report for the top-level owner |
| size | `make check-size` (`scripts/size_check.tcl`) | SLVT share at most 35%, placed cells against the planned 155,000 (within 10%), starting utilization 54% and the 1.2:1 outline |

Bad inputs: `--inject` options of the simulation scripts, `tests/cases/xprop_request_unreset.txt` (`make check-xprop-rejects`), `tests/cases/clock_*_bad*`, `size_*_bad*` and `handoff_*`. Clock-path slew has no own check, because neither SDC sets `set_max_transition -clock_path`. The scan flush does not check hold on the scan path, and the reset runs cover only an idle start.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes, design review, release notes (`release.rst`) |
| `rtl/` | SystemVerilog, one module per file, `ldm_pkg.sv` holds `LANES` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python model, vector generator, full-scale study |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/models/` | simulation models of the ICG cell and the SRAMs for the project's own runs |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow.mk` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Sign-off is the installed `signoff` command, which the project requires; only its verdict SIGNOFF PASS counts as signed off.

Installation step for layout: the detailed router needs about 48 GB, so `make route` first runs `flow/swap.sh`, which checks that memory and swap together hold 56 GB (`FLOW_ROUTE_MEMORY_GB`) and otherwise adds a swap file under `/var/cache` (root, and that much free disk, are needed; `FLOW_SWAP_FILE` names the file).

## Commands

| command | what it does |
|---|---|
| `make test` | model self-test and `signoff run --only lock,design,bench` |
| `make bench` | the testbench with Verilator, the RTL's assertions on, and the project's own simulation models |
| `make mutants` | bench, coverage and mutants in `signoff` |
| `make place` | synthesis, floorplan, global placement with scan stitching, and placement with electrical repair |
| `make repair` | setup repair on the placed database, a stage of its own |
| `make cts` | clock trees, then setup and hold repair at SS and FF |
| `make gds` | global and detailed routing, fill, the post-route ECO stage, final database, extraction and GDS |
| `make layout-picture` | the routed layout picture from the GDS |
| `make signoff` | everything to GDS, the full `signoff` run and the own checks |
| `make picture` | the placement picture by unit |
| `make gpl` | the flow through global placement, as CI runs it |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make early` | `signoff run --early` on the placed database |
| `make cases` | regenerates `tests/cases/` |
| `make handoff` | the hand-off views from the final database into `build/handoff`, then `make check-handoff` |
| `make check-handoff-rejects` | the hand-off check on its bad inputs, each of which it must reject |
| `make check-xprop-rejects` | the four-state reset check on a netlist with one reset removed, which it must reject |

`build/` holds every result and is never committed. CI runs `.ci/run`.
