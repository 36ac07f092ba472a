# ldm_demapper

`ldm_demapper` is the joint MIMO layered-division-multiplexing demapper of a terrestrial TV demodulator, built as an ASAP7 hard macro at 995.328 MHz. For each cell of two cross-polarized streams it runs a prior-weighted sorted-enumeration sphere search over a four-level real tree (core QPSK or 16QAM superposed on enhanced 16QAM or 64QAM) in two six-slot search lanes, and sends extrinsic 8-bit LLRs for both layers. Cells and priors are held in ping-pong tiles of eight SRAM macros. Configuration comes over a 100 MHz register ring.

The figures in this README come from layout run 18 (`runs/layout-18.rst`), `make signoff` of commit `eedafea` from a clean checkout in an empty build folder, whose RTL is that of `a014283`; the commits after `eedafea` up to `484eca8` change documents and run records only, and those from `405c425` on change the metal rules check and the flow's router rules (Status, Open), so no finished layout has them yet. The run was stopped once in its ECO stage and went on from that stage in a new clone of the same commit with the same build folder, every earlier stage being up to date by the content of its inputs. `signoff` gave SIGNOFF PASS on it (signoff-12): 29 checks passed, among them slack in both modes at every corner (setup +9.2 ps at SS, hold +5.2 ps at FF), electrical, clocks, routing with no marker, drc in its sample of windows, lvs, ir, power and record. `signoff/pending` holds one row, a 'tool:' row for drc added after that run (below). Five of the six own checks pass. The sixth, the metal rules check (`make check-metal-rules`), fails: over the whole die the GDS breaks the kit's rules M1.S.2, M1.S.4 and M1.S.5 (51,596 gaps of 18 to 30 nm beside the M1 pads of the router's vias) and S.3 to S.5 of M4, M5 and M6 (8,935 wire ends on adjacent tracks), which `signoff`'s drc does not show, since it reads 96 of the die's 480 windows of 10 um and its deck does not measure these gaps (Status, Open). So `make signoff` ended with an error, and the closure target of the specification, one `make signoff` from a clean checkout with SIGNOFF PASS and every own check passing, is not met. The clock pin that broke M5.W.3 in the GDS of layout runs 16 and 17 is now as wide as an M5 wire, and the M3 gaps of 21 nm beside the supply via stacks are gone (M3 smallest gap 32 nm at S.2 and S.4).

Release 1.0 is commit `44ca946` (tag `release-1.0`, release notes `doc/release.rst`), built from the RTL before the last two RTL changes: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of `ca1a3d5` gave SIGNOFF PASS with the release bars (layout run 8, signoff-5, `runs/layout-8.rst`), and two own checks failed on that layout (`core_clk` skew 84.5 ps against 80 ps at SS, starting utilization 54.6% against 54%). Its GDS has the 48 nm clock pin that breaks M5.W.3, which signoff-5's drc sample did not show, and, made by the same flow and router, most likely the M3, M1 and M4 to M6 faults above, which were not measured on it (release notes, Open in 1.0).

![routed layout of layout run 18 (commit eedafea)](doc/layout-18.png)

The picture is drawn by `make layout-picture` (`flow/layout_picture.py`) from the GDS of layout run 18 and committed as a generated file: SRAMs labelled, standard-cell density in grey, M8 and M9 straps faint, pins coloured by interface. `doc/layout.png` is the same picture of the release layout, and `doc/layout-11.png`, `doc/layout-12.png` and `doc/layout-16.png` of layout runs 11, 12 and 16.

## Targets and results

| target | specification | measured in layout run 18 (commit `eedafea`) | run |
|---|---|---|---|
| core clock | 995.328 MHz (1.004694 ns) at SS, OCV 5% | met: setup +9.2 ps at SS in the func mode, +103.4 ps in shift, on the extracted layout | signoff-12 |
| hold | met at SS and FF | met in both modes at every corner, worst +5.2 ps at FF (+26.3 ps at SS) | signoff-12 |
| sustained throughput | at most 50 cycles per cell | 49.86 | signoff-12, bench `test=workload` |
| LLR order | a finished cell is overtaken by at most one result of each other lane | no own check of the bound; the order run's cells leave after at most 6 cells accepted after them (the run fails above 30) | signoff-12, bench `test=order` |
| placed standard cells | about 48,000 planned, corrected to about 155,000 | 157,161 | signoff-12, own size check |
| synthesized cells | at most 1.5 x 96,000 logic cells | 136,865 in the synthesis report (23,178 flip-flops) | layout run 18 |
| SLVT share | at most 35% of cells | 12.6% (19,811 of 157,161 cells) | own size check |
| starting utilization | 54% | 54.2% (own size check, 0.5 points allowed) | own size check |
| outline | 1.2:1 rectangle, die area at most 47,180 um2 | core 235.548 x 196.290 um, die 237.708 x 198.450 um (47,173 um2) | signoff-12 |
| scan | full scan, 15 + 1 chains | 15 chains on core_clk and 1 on ring_clk, stitched by location; all shifted through on the final netlist | own scan flush check |
| clock insertion and skew | at most 350 ps and 80 ps at SS | met: 311.8 ps and 66.1 ps at SS, 209.2 ps and 46.9 ps at FF, on the routed layout with its extraction | own clock tree check |
| port registers | within 40 ps of the mean arrival at SS and FF | worst 32.5 ps from the mean | own port insertion check |
| static IR drop | at most 3% per rail | 1.26% (8.82 mV) on VSS, 1.13% on VDD (static, with ideal supplies at the M9 pins) | signoff-12 |
| power | from the sustained workload | 63.98 mW at TT (SRAMs 36.48 mW from their typical views) | signoff-12 |
| routing layers | signals on M2 to M7, M8 and M9 power | routed on M2 to M7, 1.097 m of signal wire and 1.85 million vias; no routing marker, and drc (96 of 480 windows) and lvs pass | signoff-12 |
| design rules | the kit's rules (design rule manual) | not met over the whole die: 51,596 M1 gaps at short edges (M1.S.2, S.4, S.5, smallest 18 nm) and 8,935 wire ends on adjacent tracks of M4 to M6 (S.3 to S.5); W.3 of M4 to M7 and every rule of M2 and M3 met | own metal rules check |

## Status

Figures come from the runs in `runs/runs.rst` that each row names; the own checks are those that `make signoff` ran on layout run 18 (`build/own-checks.log` and `build/flow/reports/metal_rules.txt` of that run, quoted in `runs/layout-18.rst`).

RTL freeze was declared at commit `def2972` (specification, RTL freeze). Six changes followed, each with its reason in that section: the core waits 48 cycles after a core reset before it reads the ring's request (the four-state reset run), the slot select register is copied per group of loads (synth-4), the slot metric registers get a clock gate with an enable from flip-flops (synth-5), the stage-5 tests with the end-of-cell decision are mapped on their own while each slot's context gets a gate of its own (synth-6), each lane's result valid register is copied 21 times for the output unit's lane select (layout run 9, commit `43eb57c`), and the output unit serves the lanes in turn (bench run `test=order`, commit `a014283`). Layout runs 16 to 18 are built from the RTL with all six.

Closed:
- Release 1.0 (`doc/release.rst`), but for the faults in its GDS that its release notes list as open: `make signoff SIGNOFF_ARGS=--release` from a clean checkout gave SIGNOFF PASS with the release bars and nothing open in `signoff/pending` (signoff-5); `make handoff` built every hand-off view from its final database, its own check passed, and `make check-handoff-rejects` rejected its five bad views. The integration notes (`doc/integration.rst`) give the release run's figures.
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the design review table. Every serious finding (O1, O2, L1 to L5, B2) names its test or run there.
- Bit-exact Python model and twelve vector cases; full-size RTL of every unit with `LANES = 2` and all eight SRAMs; the self-checking testbench passes all its runs bit-exact in `signoff` (bench), with line and branch coverage of 98.7% and 98.0%. Mutant bars met: 29 of 30 over all modules and 18 of 20 in control logic in signoff-12 (28 of 30 in signoff-10), 29 of 30 and 18 of 20 in CI's `make mutants` at `ac98c08` (`runs/bench-mutants.rst` reads the survivors). The run `test=order` sends 200 cells at the full budget in five tiles of 40 with both LLR streams ready one cycle in 150, and fails when a cell leaves after more than 30 cells accepted after it: on the RTL with lane 0 first it failed (183), and it passes with the lanes served in turn (6). `make bench` builds the same testbench with the RTL's immediate assertions on, and CI runs it.
- Reset from power-up: with both resets at their minimum length, the four-state run of the RTL and of its synthesized netlist ends with every control output known and the status register read over the ring at 0x0010. The RTL's immediate assertions act only after their unit has seen its reset, so runs can start from any state.
- Constraints by mode, the flow through placement with scan stitching, the floorplan check and early sign-off in CI. CI runs the function checks, with the metal rules check on its legal and broken layouts, and the flow through global placement side by side; on `eedafea` the function job took 895 s and the flow job 1,507 s under `nice 19` beside the ECO stage's route.
- Layout to GDS by `make gds` from committed files, and full `signoff` runs in both modes at every corner; those with SIGNOFF PASS are signoff-4 (`a8c2b57`), signoff-5 (the release run, `ca1a3d5`), signoff-8 (`8b65b2c` on layout run 12's route, RTL before `a014283`), signoff-10 (layout run 16), signoff-11 (layout run 17, `ac98c08`) and signoff-12 (layout run 18, `eedafea`). None of these layouts meets every metal rule of the kit over the whole die (Open).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF each written with one corner loaded, netlists, SPEF, SDC per mode, the insertion report), with their own check and `make check-handoff-rejects` (integration notes, Hand-off views).
- The flow stops a stage whose log has not grown for 20 minutes, every setup repair has an iteration bound and prints each endpoint, every hold repair a buffer bound, and the router stops after 20 passes. A stage reruns when the content of its inputs changes, not their dates. Each stage writes its wall time and peak memory to `build/flow/reports/stage_usage.txt`, and the stages and the router run at 14 threads (CI at 8).
- Clock: the tree stage sizes every leaf driver by its load (`flow/clock_leaf_sizes.tcl`), and signoff-12 reads the worst register clock pin slew at TT as 51.0 ps against 60 ps. The ECO stage's skew step buffers early sinks, and the own clock tree check passes with 66.1 ps of skew at SS. The `core_clk` pin is one M5 wire wide (24 nm) on an M5 track.
- Post-route ECO as scripted stages. `eco-apply` (`flow/eco.tcl`, `flow/eco_apply.tcl`) swaps thresholds on the extraction of the routed database, buffers early clock sinks, splits the nets over the slew limit into groups of at most 16 loads and those of its own near the limit, sizes for setup in rounds that are undone when the extraction reads them worse, delays the clock of capture registers under +10 ps of setup where their inputs have hold slack for it (useful skew; the scan input is left out, since the hold repair after it mends that input), repairs hold, and legalizes only its own cells. `eco` (`flow/eco_route.sh`) first lists the nets whose route-stage wires end on a worker edge of the router's first three passes over a pin of their own net (`flow/eco_boundary_nets.py`), the cause of DRT-1231 (a pin without an access point) found in layout run 15, destroys their wires, and routes them with the repaired nets; each attempt runs in an OpenROAD process of its own, a DRT-1231 all the same moves the named cells a few sites (at most two attempts) and then routes every signal net with the global route's guides kept. Then `flow/eco_touch.tcl` swaps thresholds on the extraction of the routed result. In layout run 18 the first attempt routed the 218 repaired nets and 113 listed nets with no violation in 25 min 54 s of passes and left setup +9.2 ps, FF hold +5.0 ps and no pin over the slew limit (eco-18).

Open (`signoff/pending` holds the 'tool:' row of the first item):
- Closure from one run: layout run 18, one `make signoff` of `eedafea` from a clean checkout (stopped once and continued from its ECO stage), gave SIGNOFF PASS and five passing own checks, but the metal rules check failed, so no run yet meets the specification's closure target. Layout run 19, `make signoff` of `5cd9339` from a clean checkout, the first layout with the router rules of the next item, was started at 00:54 UTC on 2026-12-31. Up to the global route its figures equal layout run 18's but for global route (setup +10.1 ps against +15.4 ps, hold +7.1 ps at FF); its detailed route's first pass ended with 83,258 router violations against 61,996 in layout run 18, and the route was still running when this README was last written, so it has no GDS, sign-off or own check yet (`runs/layout-19.rst`, runs gpl-19 to grt-19).
- Metal rules over the whole die: the own metal rules check (`scripts/metal_rules.py`) fails on the GDS of layout run 18 (`build/flow/reports/metal_rules.txt`, quoted in `runs/layout-18.rst`). Broken, as the check of `eedafea` counted them, with the smallest measured value: M1.S.2 28,255 gaps (18 nm against 25), M1.S.4 16,333 (19 nm against 31), M1.S.5 7,008 (18 nm against 31); M4.S.3 113 (7 nm against 40), M4.S.4 2,571 (0 nm against 40), M4.S.5 5,608 (1 nm against 44); M5.S.4 210 and M5.S.5 393 (0 and 1 nm); M6.S.4 34 and M6.S.5 6 (0 and 1 nm). Met: W.3 of M4 to M7, every rule of M2 and M3 (smallest M3 gap at a short edge 32 nm), S.2 of M4 to M7 and M7 throughout. That check counted two ends in line on adjacent tracks (offset 0) as breaking S.4: 166 of the M4.S.4 markers, 21 of M5's and 9 of M6's. From `405c425` the check reads S.4 as the manual's figure of the M4-M5 rules (Fig. 3.14.2) draws it, with ends in line meeting it and offsets of 1 to 39 nm breaking it, and its cases in CI hold one of each; the GDS of layout run 18 was not measured again with it, since that build folder is on the machine before. Causes as read on layout run 18: 49,643 of the 51,596 M1 markers lie within 15 nm of a part of a router via's M1 pad (V1) that sticks out of every other M1 shape; all 113 M4.S.3 markers lie within 60 nm of the off-track M4 pads of supply via stacks; the other M4 to M6 markers lie between ends of the router's wires and via pads on adjacent tracks. The flow from `5cd9339` gives the router these rules (`flow/tech_lef.py`, `flow/route_settings.tcl`, `flow/pdn_keepouts.tcl`): the kit's end-of-line keep-outs of M4 to M7, which at 1000 database units per micron reach exactly to the adjacent track and so never saw it, reach one unit past it; its M1 keep-out, which at those units never counted an 18 nm end, counts them; pin access and both detailed routes keep a via's M1 pad inside the cell pin; a minimum step on M1 forbids two M1 edges under 19 nm in a row, which a pad standing out of the inner corner of an L-shaped pin makes within three M1 widths of a cell's side, where pin access does not measure the overhang; and each supply via stack's M4 pad gets an obstruction over the track wire that it cuts into. On the kit's reference flow's gcd example (run rules-1, `runs/rules-1.rst`) these took the broken gaps from 136 and 108 (at 65% and 80% placement density) to none, with no router violation; the example has no ICG cell, whose own M1 has two edges under 19 nm in a row, as 42 of the 636 cell masters do. Whether they hold on this block is open until layout run 19 (Closure, above) is measured. `signoff`'s drc passes on layout run 18, with `--seed 4` too: it reads 96 of the die's 480 windows, and its deck does not measure these gaps, so it cannot judge the design rules of this die, and the own check stands in over the whole die. That is the 'tool:' row for drc in `signoff/pending`, added after signoff-12; `signoff run --only drc` with the row passes and notes that nothing fails under it. It has not been run again, since no GDS of the current flow exists yet.
- Run time: no uninterrupted `make signoff` of the current flow has been timed on this machine. Layout run 18 was stopped once in its ECO stage; its stages without the stopped attempt add up to 4 h 25 min, within the 6.5 hours that the release run was held to: synthesis to eco-apply 2 h 55 min (global placement 32 min, tree 14, global route 33, detailed route 62, eco-apply 25), and, after the stop, eco 42 min, final and GDS 6 min, and `signoff` with the own checks beside it 42 min. Layout run 17, one uninterrupted run of `ac98c08` on the machine before, took 7 h 28 min, its detailed route 2 h 10 min.
- The detailed router needs about 48 GB, against the 40 GB aimed at (47.8 GB in route-8, route-11, route-12, route-15 and route-18, 47.6 to 47.8 GB in the ECO routes of layout runs 11, 12, 16 and 18); the allocator, thread count and layer adjustments did not change that (grt-2), so the route stage adds swap where needed. Run margin-1 found placement estimates 131.0 ps and global-route parasitics 67.8 ps optimistic against the extraction at the 99th percentile in route-1, mostly on nets of 32 or more loads (`runs/margin-1.rst`); the global route stage repairs to 70 ps, and those nets are not split. With the current RTL, setup fell from +15.4 ps at global route to -20.6 ps on the routed extraction (route-14, route-15) and to -32.8 ps with the M3 keep-outs (route-18), and the ECO stage's swaps and useful skew recover it (+13.1 ps in eco-16, +9.2 ps in eco-18).
- The ECO stage: the boundary scan listed 113 nets in layout runs 16 and 18, of which only `net24842` is known to stop the router; which others would have, is not tested, so the list may be longer than it needs to be. The move of cells and the route of every net, its later fallbacks, did not run in layout runs 16 to 18; the route of every net left setup -16.6 ps and 3,838 router violations in layout run 14 (`runs/layout-14.rst`).
- Hold and clock before routing (layout-6, layout-7): the tree stage's hold repair stops at its 10% buffer bound and the global route stage's at 1%; the ECO stage meets hold after routing. In the global route stage about 800 hold buffers and 10 minutes go to one scan input (`tiles.bank_memories[1].vector_memory.write_data_q[59]/SI`) that the repair cannot improve; a buffer at that pin, as the ECO stage places one, has not been tried there.
- Hand-off views: the Liberty models carry no on-chip variation (optimistic by up to 28.5 ps at SS in the release run) and one clock-to-output table for early and late timing; the FF SPEF is the SS extraction, because the rules have one corner. The integration notes and release notes give the release run's figures, not layout run 18's.
- Finding O1 of the design review: the radius clip leaves the stream 2 I bits at full scale in 99.7 to 99.9% of cells (`runs/model-full-scale.rst`). A change of the search order or budget is an architecture change that needs its own review.
- Mutants that survived are read in `runs/bench-mutants.rst` as invisible at the ports; in signoff-10 one of them, proved equivalent in CI's run of the same commit, counted as survived because its proof did not end within its CPU limit; signoff-12 proved it equivalent. The bench of `signoff` runs without the RTL's immediate assertions; only `make bench` checks them.
- The order run checks one traffic pattern, the ready pattern of one cycle in 150 on both streams, and its count of later cells that leave first also holds cells of the same lane that finish first; the workload vectors that it reuses have zero priors. The other runs, whose consumers are random, do not count overtaking. The bound that the documents give, at most one result of each other lane, has no check of its own; the order run's limit of 30 later cells is looser.
- Documents: in the interface, the register map table (Register ring) has one cell wider than its column, so docutils rejects it as a malformed table, the design review table gives 18 indentation warnings, and the run table (`runs/runs.rst`) is rejected at its row eco-9t. They are left as they are.
- Own checks: five of six pass on layout run 18, and the metal rules check fails (first item). The four-state rejects target needs a final netlist and is not run in CI.
- Record: `runs/signoff.csv` holds signoff-5's figures with the synthesized cell count renewed for the synthesis bound and the order run's figure `bench_overtaken_max` (6); signoff-12's figures lie within its 2% (record 17 of 17) and were not written into it.
- Power counts each SRAM twice, the typical view's 2.81 mW and the specification's 1.5 or 2.5 mW (together 36.48 mW of the 63.98 mW of signoff-12), so the total is an upper estimate (integration notes, Power).
- The planned size of about 48,000 placed cells was corrected to about 140,000 from the first synthesis and to about 155,000 from the placed count of layout run 7 (specification, Derived sizes); layout run 18 places 157,161.

The block is one flat level, so flat timing across a hierarchy does not apply, and no partition or flat-timing script exists.

## Own checks

`make signoff` runs the flow to GDS, then the full `signoff` run and, beside it, these checks on the final layout (`make own-checks`). Each prints PASS or FAIL on its last line and fails when it cannot run.

| check | command | measures |
|---|---|---|
| scan flush | `make check-scan-flush` (`scripts/scan_flush.py`) | every chain traced from the netlist and shifted in Verilator with `scan_en` high at 100 MHz |
| reset in four states | `make check-xprop` (`scripts/xprop_check.py`) | Icarus runs with flops starting unknown, both resets at their minimum length and both held 100 ns; every control output known and the status register read over the ring at 0x0010 |
| clock tree | `make check-clock-tree` (`scripts/clock_tree_check.tcl`) | `core_clk` insertion at most 350 ps and skew at most 80 ps at SS over every register and the eight SRAM clock pins |
| port insertion | `make check-port-insertion` (`scripts/port_insertion.tcl`) | arrival at every port register at SS and FF, within 40 ps of the mean; writes the report for the top-level owner |
| size | `make check-size` (`scripts/size_check.tcl`) | SLVT share at most 35%, placed cells against the planned 155,000 (within 10%), starting utilization 54% and the 1.2:1 outline |
| metal rules | `make check-metal-rules` (`scripts/metal_rules.py`) | over the whole die of the GDS, from the kit's design rule manual: the gaps at short edges of M1 to M3 (S.2 to S.5), W.3 of M4 to M7 (no width across the routing direction that is an even multiple of the minimum) and the gaps at wire ends of M4 to M7 (S.2 to S.5; two ends in line on adjacent tracks meet S.4, as the manual's Fig. 3.14.2 draws lines A and C), each with its count and smallest measured value; writes `build/flow/reports/metal_rules.txt` |

Bad inputs: `--inject` options of the simulation scripts, `tests/cases/metal_rules_cases.py` (`make check-metal-rules-cases`, run in CI: one layout with each arrangement at its limit, which must pass, and one with each just inside, which must fail with exactly the rules that it breaks), `tests/cases/xprop_request_unreset.txt` (`make check-xprop-rejects`), `tests/cases/clock_*_bad*`, `size_*_bad*` and `handoff_*`. Clock-path slew has no own check, because neither SDC sets `set_max_transition -clock_path`. The scan flush does not check hold on the scan path, and the reset runs cover only an idle start.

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

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, GNU make and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The flow reads its own technology LEF, which `make tech-lef` writes into the build folder from the kit's with the changes that `flow/tech_lef.py` lists and explains; the repository holds only that generator. Sign-off is the installed `signoff` command, which the project requires; only its verdict SIGNOFF PASS counts as signed off. On this die its drc reads a sample of windows and does not measure every gap at a short edge, so the own metal rules check stands in for the design rules over the whole die, and `signoff/pending` keeps a 'tool:' row for drc (Status, Open).

Installation step for layout: the detailed router needs about 48 GB, so `make route` first runs `flow/swap.sh`, which checks that memory and swap together hold 56 GB (`FLOW_ROUTE_MEMORY_GB`) and otherwise adds a swap file under `/var/cache` (root, and that much free disk, are needed; `FLOW_SWAP_FILE` names the file).

## Commands

| command | what it does |
|---|---|
| `make test` | model self-test and `signoff run --only lock,design,bench` |
| `make bench` | the testbench with Verilator, the RTL's assertions on, and the project's own simulation models |
| `make mutants` | bench, coverage and mutants in `signoff` |
| `make tech-lef` | the flow's technology LEF, `build/flow/tech.lef`, written from the kit's by `flow/tech_lef.py` |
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
| `make check-metal-rules` | the metal rules check on `build/flow/final.gds` |
| `make check-metal-rules-cases` | the metal rules check on its legal and broken layouts |

`build/` holds every result and is never committed. CI runs `.ci/run`.
