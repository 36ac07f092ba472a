# ldm_demapper

`ldm_demapper` is the joint MIMO layered-division-multiplexing demapper of a terrestrial TV demodulator, built as an ASAP7 hard macro at 995.328 MHz. For each cell of two cross-polarized streams it runs a prior-weighted sorted-enumeration sphere search over a four-level real tree (core QPSK or 16QAM superposed on enhanced 16QAM or 64QAM) in two six-slot search lanes, and sends extrinsic 8-bit LLRs for both layers. Cells and priors are held in ping-pong tiles of eight SRAM macros. Configuration comes over a 100 MHz register ring.

The figures in this README come from layout run 16 (`runs/layout-16.rst`), the layout of commit `ac98c08`, whose RTL is that of `a014283`; the commits after `ac98c08` change documents and run records only. `signoff` gave SIGNOFF PASS on it (signoff-10): 29 checks passed, among them slack in both modes at every corner (setup +13.1 ps at SS, hold +5.1 ps at FF), electrical, clocks, routing with no marker, drc, lvs, ir, power and record; `signoff/pending` is empty, all five own checks pass, and `make signoff` ended with status 0. Layout run 16 is not one `make signoff` from a clean checkout of one commit: its stages through the detailed route are those of layout run 15, `make route` of `79a8f49` from a clean checkout, whose build inputs to that point `ac98c08` leaves unchanged, and its ECO stage, final database, GDS and sign-off are of `ac98c08` in the same build folder. The closure target of the specification, one `make signoff` from a clean checkout with SIGNOFF PASS and every own check passing, is therefore not yet met by a single run. Layout run 17 (`runs/layout-17.rst`), `make signoff` of `ac98c08` from a clean checkout in an empty build folder, was in its ECO stage's detailed route at this commit: its netlist, every stage summary through the ECO stage's repairs and the route stage's router counts equal layout runs 15 and 16, and it has no sign-off yet.

Release 1.0 is commit `44ca946` (tag `release-1.0`, release notes `doc/release.rst`), built from the RTL before the last two RTL changes: `make signoff SIGNOFF_ARGS=--release` from a clean checkout of `ca1a3d5` gave SIGNOFF PASS with the release bars (layout run 8, signoff-5, `runs/layout-8.rst`), and two own checks failed on that layout (`core_clk` skew 84.5 ps against 80 ps at SS, starting utilization 54.6% against 54%).

![routed layout of layout run 16 (commit ac98c08)](doc/layout-16.png)

The picture is drawn by `make layout-picture` (`flow/layout_picture.py`) from the GDS of layout run 16 and committed as a generated file: SRAMs labelled, standard-cell density in grey, M8 and M9 straps faint, pins coloured by interface. `doc/layout.png` is the same picture of the release layout, and `doc/layout-11.png` and `doc/layout-12.png` of layout runs 11 and 12.

## Targets and results

| target | specification | measured in layout run 16 (commit `ac98c08`) | run |
|---|---|---|---|
| core clock | 995.328 MHz (1.004694 ns) at SS, OCV 5% | met: setup +13.1 ps at SS in the func mode, +113.2 ps in shift, on the extracted layout | signoff-10 |
| hold | met at SS and FF | met in both modes at every corner, worst +5.1 ps at FF (+24.6 ps at SS) | signoff-10 |
| sustained throughput | at most 50 cycles per cell | 49.86 | signoff-10, bench `test=workload` |
| LLR order | a finished cell is overtaken by at most one result of each other lane | no own check of the bound; the order run's cells leave after at most 6 cells accepted after them (the run fails above 30) | signoff-10, bench `test=order` |
| placed standard cells | about 48,000 planned, corrected to about 155,000 | 157,144 | signoff-10, own size check |
| synthesized cells | at most 1.5 x 96,000 logic cells | 136,865 in the synthesis report (23,178 flip-flops) | layout run 15 |
| SLVT share | at most 35% of cells | 12.5% (19,611 of 157,144 cells) | own size check |
| starting utilization | 54% | 54.2% (own size check, 0.5 points allowed) | own size check |
| outline | 1.2:1 rectangle, die area at most 47,180 um2 | core 235.548 x 196.290 um, die 237.708 x 198.450 um (47,173 um2) | signoff-10 |
| scan | full scan, 15 + 1 chains | 15 chains on core_clk and 1 on ring_clk, stitched by location; all shifted through on the final netlist | own scan flush check |
| clock insertion and skew | at most 350 ps and 80 ps at SS | met: 312.6 ps and 69.7 ps at SS, 210.6 ps and 48.8 ps at FF, on the routed layout with its extraction | own clock tree check |
| port registers | within 40 ps of the mean arrival at SS and FF | worst 34.8 ps from the mean | own port insertion check |
| static IR drop | at most 3% per rail | 1.23% (8.61 mV) on VSS, 1.13% on VDD (static, with ideal supplies at the M9 pins) | signoff-10 |
| power | from the sustained workload | 63.96 mW at TT (SRAMs 36.48 mW from their typical views) | signoff-10 |
| routing layers | signals on M2 to M7, M8 and M9 power | routed on M2 to M7, 1.096 m of signal wire and 1.84 million vias; no routing marker, and drc and lvs pass | signoff-10 |

## Status

Figures come from the runs in `runs/runs.rst` that each row names; the own checks are those that `make signoff` ran on layout run 16 (`build/own-checks.log` of that run, quoted in `runs/layout-16.rst`).

RTL freeze was declared at commit `def2972` (specification, RTL freeze). Six changes followed, each with its reason in that section: the core waits 48 cycles after a core reset before it reads the ring's request (the four-state reset run), the slot select register is copied per group of loads (synth-4), the slot metric registers get a clock gate with an enable from flip-flops (synth-5), the stage-5 tests with the end-of-cell decision are mapped on their own while each slot's context gets a gate of its own (synth-6), each lane's result valid register is copied 21 times for the output unit's lane select (layout run 9, commit `43eb57c`), and the output unit serves the lanes in turn (bench run `test=order`, commit `a014283`). Layout run 16 is built from the RTL with all six.

Closed:
- Layout of the current RTL: layout run 16 gave SIGNOFF PASS with 29 checks passed and nothing in `signoff/pending`, and all five own checks passed on it (signoff-10, `runs/layout-16.rst`); not one clean-checkout run, as said above. `make handoff HANDOFF_STAGE=` on its final database is recorded in `runs/layout-16.rst`.
- Release 1.0 (`doc/release.rst`): `make signoff SIGNOFF_ARGS=--release` from a clean checkout gave SIGNOFF PASS with the release bars and nothing open in `signoff/pending` (signoff-5); `make handoff` built every hand-off view from its final database, its own check passed, and `make check-handoff-rejects` rejected its five bad views. The integration notes (`doc/integration.rst`) give the release run's figures.
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes (`doc/integration.rst`) and the design review table. Every serious finding (O1, O2, L1 to L5, B2) names its test or run there.
- Bit-exact Python model and twelve vector cases; full-size RTL of every unit with `LANES = 2` and all eight SRAMs; the self-checking testbench passes all its runs bit-exact in `signoff` (bench), with line and branch coverage of 98.7% and 98.0%. Mutant bars met: 28 of 30 over all modules and 18 of 20 in control logic in signoff-10, 29 of 30 and 18 of 20 in CI's `make mutants` at `ac98c08` (`runs/bench-mutants.rst` reads the survivors). The run `test=order` sends 200 cells at the full budget in five tiles of 40 with both LLR streams ready one cycle in 150, and fails when a cell leaves after more than 30 cells accepted after it: on the RTL with lane 0 first it failed (183), and it passes with the lanes served in turn (6). `make bench` builds the same testbench with the RTL's immediate assertions on, and CI runs it.
- Reset from power-up: with both resets at their minimum length, the four-state run of the RTL and of its synthesized netlist ends with every control output known and the status register read over the ring at 0x0010. The RTL's immediate assertions act only after their unit has seen its reset, so runs can start from any state.
- Constraints by mode, the flow through placement with scan stitching, the floorplan check and early sign-off in CI. CI runs the function checks and the flow through global placement side by side; on `ac98c08` the flow job took 936 s under `nice 19` beside a layout stage.
- Layout to GDS by `make gds` from committed files, and full `signoff` runs in both modes at every corner; those with SIGNOFF PASS are signoff-4 (`a8c2b57`), signoff-5 (the release run, `ca1a3d5`), signoff-8 (`8b65b2c` on layout run 12's route, RTL before `a014283`) and signoff-10 (layout run 16).
- Hand-off views by `make handoff` (GDS, LEF abstract, Liberty at SS and FF each written with one corner loaded, netlists, SPEF, SDC per mode, the insertion report), with their own check and `make check-handoff-rejects` (integration notes, Hand-off views).
- The flow stops a stage whose log has not grown for 20 minutes, every setup repair has an iteration bound and prints each endpoint, every hold repair a buffer bound, and the router stops after 20 passes. A stage reruns when the content of its inputs changes, not their dates. Each stage writes its wall time and peak memory to `build/flow/reports/stage_usage.txt`, and the stages and the router run at 14 threads (CI at 8).
- Clock: the tree stage sizes every leaf driver by its load (`flow/clock_leaf_sizes.tcl`), and signoff-10 reads the worst register clock pin slew at TT as 53.7 ps against 60 ps. The ECO stage's skew step buffers early sinks, and the own clock tree check passes with 69.7 ps of skew at SS.
- Post-route ECO as scripted stages. `eco-apply` (`flow/eco.tcl`, `flow/eco_apply.tcl`) swaps thresholds on the extraction of the routed database, buffers early clock sinks, splits the nets over the slew limit into groups of at most 16 loads and those of its own near the limit, sizes for setup in rounds that are undone when the extraction reads them worse, delays the clock of capture registers under +10 ps of setup where their inputs have hold slack for it (useful skew; the scan input is left out, since the hold repair after it mends that input), repairs hold, and legalizes only its own cells. `eco` (`flow/eco_route.sh`) first lists the nets whose route-stage wires end on a worker edge of the router's first three passes over a pin of their own net (`flow/eco_boundary_nets.py`), the cause of DRT-1231 (a pin without an access point) found in layout run 15, destroys their wires, and routes them with the repaired nets; each attempt runs in an OpenROAD process of its own, a DRT-1231 all the same moves the named cells a few sites (at most two attempts) and then routes every signal net with the global route's guides kept. Then `flow/eco_touch.tcl` swaps thresholds on the extraction of the routed result. In layout run 16 the first attempt routed the 182 repaired nets and 113 listed nets with no violation in 48 min 41 s of passes and left setup +13.1 ps, FF hold +5.1 ps and no pin over the slew limit (eco-16).

Open (`signoff/pending` is empty):
- Closure from one run: no single `make signoff` from a clean checkout of a commit with the current RTL has yet given SIGNOFF PASS with every own check passing; layout run 16 joins the route of `79a8f49` and the ECO stage and sign-off of `ac98c08` (see above), and layout run 17, the clean run of `ac98c08`, had reached the ECO stage's route at this commit.
- Run time on this machine: the stages of layout runs 15 and 16 add up to 7 h 45 min: synthesis to detailed route 4 h 17 min (global placement 45, tree 19, global route 46, detailed route 2 h 08 min), eco-apply 42 min, eco 77 min, final and GDS 12 min, and `signoff` with the own checks beside it 77 min. That is over the 6.5 hours that the release run was held to (5 h 14 min then, with the route stage at 71 minutes on another machine). This machine's router is the slower part: the same route took 4,596 s in layout run 14 and 7,705 s in layout run 15.
- The detailed router needs about 48 GB, against the 40 GB aimed at (47.8 GB in route-8, route-11, route-12 and route-15, 47.7 to 47.8 GB in the ECO routes of layout runs 11, 12 and 16); the allocator, thread count and layer adjustments did not change that (grt-2), so the route stage adds swap where needed. Run margin-1 found placement estimates 131.0 ps and global-route parasitics 67.8 ps optimistic against the extraction at the 99th percentile in route-1, mostly on nets of 32 or more loads (`runs/margin-1.rst`); the global route stage repairs to 70 ps, and those nets are not split. With the current RTL, setup fell from +15.4 ps at global route to -20.6 ps on the routed extraction (route-14, route-15), and the ECO stage's swaps and useful skew recover it (+13.1 ps in eco-16).
- The ECO stage: the boundary scan listed 113 nets in layout run 16, of which only `net24842` is known to stop the router; which others would have, is not tested, so the list may be longer than it needs to be. The move of cells and the route of every net, its later fallbacks, did not run in layout run 16; the route of every net left setup -16.6 ps and 3,838 router violations in layout run 14 (`runs/layout-14.rst`).
- Hold and clock before routing (layout-6, layout-7): the tree stage's hold repair stops at its 10% buffer bound and the global route stage's at 1%; the ECO stage meets hold after routing. In the global route stage about 800 hold buffers and 10 minutes go to one scan input (`tiles.bank_memories[1].vector_memory.write_data_q[59]/SI`) that the repair cannot improve; a buffer at that pin, as the ECO stage places one, has not been tried there.
- Hand-off views: the Liberty models carry no on-chip variation (optimistic by up to 28.5 ps at SS in the release run) and one clock-to-output table for early and late timing; the FF SPEF is the SS extraction, because the rules have one corner. The integration notes and release notes give the release run's figures, not layout run 16's.
- Finding O1 of the design review: the radius clip leaves the stream 2 I bits at full scale in 99.7 to 99.9% of cells (`runs/model-full-scale.rst`). A change of the search order or budget is an architecture change that needs its own review.
- Mutants that survived are read in `runs/bench-mutants.rst` as invisible at the ports; in signoff-10 one of them, proved equivalent in CI's run of the same commit, counted as survived because its proof did not end within its CPU limit. The bench of `signoff` runs without the RTL's immediate assertions; only `make bench` checks them.
- The order run checks one traffic pattern, the ready pattern of one cycle in 150 on both streams, and its count of later cells that leave first also holds cells of the same lane that finish first; the workload vectors that it reuses have zero priors. The other runs, whose consumers are random, do not count overtaking. The bound that the documents give, at most one result of each other lane, has no check of its own; the order run's limit of 30 later cells is looser.
- Documents: in the interface, the register map table (Register ring) has one cell wider than its column, so docutils rejects it as a malformed table, the design review table gives 18 indentation warnings, and the run table (`runs/runs.rst`) is rejected at its row eco-9t. They are left as they are.
- Own checks: all five pass on layout run 16. The four-state rejects target needs a final netlist and is not run in CI.
- Record: `runs/signoff.csv` holds signoff-5's figures with the synthesized cell count renewed for the synthesis bound and the order run's figure `bench_overtaken_max` (6); signoff-10's figures lie within its 2% (record 17 of 17) and were not written into it.
- Power counts each SRAM twice, the typical view's 2.81 mW and the specification's 1.5 or 2.5 mW (together 36.48 mW of the 63.96 mW of signoff-10), so the total is an upper estimate (integration notes, Power).
- The planned size of about 48,000 placed cells was corrected to about 140,000 from the first synthesis and to about 155,000 from the placed count of layout run 7 (specification, Derived sizes); layout run 16 places 157,144.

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
