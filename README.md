# ldm_demapper

`ldm_demapper` is the joint MIMO layered-division-multiplexing demapper of a terrestrial TV demodulator, built as an ASAP7 hard macro at 995.328 MHz. For each cell of two cross-polarized streams it runs a prior-weighted sorted-enumeration sphere search over a four-level real tree (core QPSK or 16QAM superposed on enhanced 16QAM or 64QAM) in two six-slot search lanes, and sends extrinsic 8-bit LLRs for both layers. Cells and priors are held in ping-pong tiles of eight SRAM macros. Configuration comes over a 100 MHz register ring.

![placed layout](doc/place.png)

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 995.328 MHz (1.004694 ns) at SS, OCV 5% | not met: setup WNS -57.9 ps, 891 endpoints, TNS -18.3 ns at SS in `signoff` on the routed layout after the ECO's threshold swaps (-137.4 ps in signoff-1) | signoff-2 |
| hold | met at SS and FF | met at every corner in both modes, worst +2.1 ps in `signoff` | signoff-2 |
| sustained throughput | at most 50 cycles per cell | 49.86 | bench `test=workload` |
| placed standard cells | about 48,000 planned, corrected to about 140,000 | 148,416 routed (145,868 after the tree) | route-1 |
| synthesized cells | at most 1.5 x 96,000 logic cells | 136,702 (22,835 flip-flops) | synth-2 |
| SLVT share | at most 35% of cells | 14.0% after the ECO (11.4% after the tree, cts-5) | eco-2 |
| starting utilization | 54% | 53.9% | synth-2 |
| outline | 1.2:1 rectangle | core 235.5 x 196.3 um, die 237.7 x 198.5 um | synth-2 |
| scan | full scan, 15 + 1 chains | 15 chains on core_clk and 1 on ring_clk, stitched by location | place-2 |
| clock insertion and skew | at most 350 ps and 80 ps at SS | 316.3 ps and 58.8 ps at SS, 216.3 ps and 45.9 ps at FF (placement estimate) | cts-5 |
| port registers | within 40 ps of the mean arrival at SS and FF | worst 26.6 ps from the mean (placement estimate) | cts-5 |
| setup and hold after the tree | met at SS and FF | setup WNS -2.9 ps, TNS -8.9 ps; hold +22.5 / +1.5 ps (SS / FF) after 8,647 hold buffers | cts-5 |
| static IR drop | at most 3% per rail | 1.17% on VDD, 1.06% on VSS (static, with ideal supplies) | signoff-2 |
| routing layers | signals on M2 to M7, M8 and M9 power | routed on M2 to M7; drc and lvs pass; the routing check finds only the router's 4 M4 spacing markers at the stacked SRAMs | route-1, signoff-2 |

## Status

Figures come from the runs in `runs/runs.rst` that each row names: place-2 and repair-2 (RTL of commit `def2972`, flow of `d820665` and `84becb4`), cts-5 (clock tree stage of `b7e9dfc`, `runs/cts-4.rst`), route-1 (route stage of `92c233f`, `runs/route-1.rst`), and eco-2 and signoff-2 (`runs/signoff-2.rst`): the ECO stage of commit `1a53f08` on route-1, and the second full `signoff` run, made by `make signoff SIGNOFF_ARGS=--record` at `1a53f08` on the GDS that `make gds` built. The RTL of every layout run is that of `def2972`. The first picture is the placed database of place-2, drawn by `make picture` (flow/picture_dump.tcl and flow/picture.py): registers coloured by unit (lane 0 red, lane 1 blue, level table purple, ring node black, LLR unit cyan, tile store brown, dispatcher green), other cells grey, SRAMs green. The second is M2 to M9 of the GDS of route-1, drawn by `make layout-picture` (flow/layout_picture.py); the ECO changed only threshold implants, which the picture does not draw. Both are committed as generated files.

![routed layout, M2 to M9](doc/layout.png)

RTL freeze is declared at commit `def2972` (specification, RTL freeze): from here on an RTL change needs a reason from a report, a review or a failing test.

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes and the design review table, with the second review's cases R1 to R5 fixed in the specification and RTL. Every serious finding (O1, O2, L1 to L5, B2) names its test or run there.
- Bit-exact Python model and twelve vector cases; full-size RTL of every unit with `LANES = 2` and all eight SRAMs; the self-checking testbench passes all ten runs bit-exact in `signoff` (bench), with line and branch coverage of 98.3% and 97.3% (at least 90% each, checked in CI by `make mutants`) and the mutant bars met (28 of 30 and 18 of 20 in the run recorded in `runs/bench-mutants.rst`).
- Constraints by mode, the flow through placement and setup repair with scan stitching (15 chains on `core_clk`, one on `ring_clk`), the floorplan check and early sign-off in CI.
- Clock tree (cts-5): a copy of each clock gate or a leaf buffer for every register cluster, so that the tree ends at the leaf drivers at equal depth. Insertion, skew, port-register window and SLVT share meet their targets on placement estimates.
- Layout to GDS by `make gds` from committed files: global route without overflow (grt-1), detailed route on M2 to M7 in 3 h 29 min at 8 threads with 4 router markers left (route-1), fill and decap after the router, the post-route ECO stage, extraction and GDS.
- The post-route ECO stage times on its own extraction read back for each corner (its setup figure equals the command's) and repairs by threshold swaps only, which leave placement and wires as routed: 4,202 LVT-to-SLVT swaps for setup, 88 one step slower for hold, 22 slew drivers to SLVT (eco-2).
- The outline is fixed in the floorplan script from the measured synthesis area of synth-2: core 235.548 x 196.290 um, die 237.708 x 198.450 um (47,173 um2).
- Two full `signoff` runs in both modes at every corner on the GDS of `make gds`: signoff-1 (commit `cf4bdee`, SIGNOFF FAIL, `runs/signoff-1.rst`) and signoff-2 (commit `1a53f08`, SIGNOFF OPEN: every failing item is a row of `signoff/pending`). In signoff-2 these pass: lock, size, design, bench, placement, structure, coverage, grid, crossings, equiv, lvs, parasitics, gatesim, corners, macros, power, mutants, drc, ir, rtl, exceptions, clocks, constrained, sdc and goals; frozen, rebuilt, antenna, levels and faults are not applicable; record wrote `runs/signoff.csv`. Hold now passes at every corner, and the crossing entries and the shift-mode reset delay were corrected after signoff-1.
- The own checks on the final layout, run by `make signoff` after the command, all pass on signoff-2's layout (figures in `runs/signoff-2.rst`).

Open (each `signoff` miss is a row of `signoff/pending`):
- The block is not signed off: signoff-2 leaves routing, electrical and slack open.
- Setup at SS is -57.9 ps over 891 endpoints (signoff-2). The paths run from the lanes' `stage5_select` registers through the select fanout and eight-cell MAJ ripple chains that ABC made of the metric update's compares when it mapped the flat design; every cell on them is already SLVT.
- 232 pins exceed the 320 ps slew limit at SS (210 at TT, 261 at FF) on 27 buffer nets of 30 to 130 loads whose routed wires came out longer than the estimates, and 18 ports meet logic with no buffer.
- Routing: the router's 4 M4 spacing markers between stacked SRAMs, which the floorplan places with no gap.
- The fixes for the four items above are in the flow from commit `6495f97` on and not yet routed: the metric update mapped by ABC on its own (the worst `stage5_select` path has 332 ps of slack in its synthesized netlist against 176 ps; 1% more cell area, 139,252 cells), a 2.16 um gap between stacked SRAMs, a buffer on every data port, repairs with a 60 ps setup margin and a 20% slew margin, and a 15 ps hold margin. Through placement (place-3, `runs/place-3.rst`) setup reads -39.6 ps and TNS -0.70 ns against -71.1 ps and -12.3 ns in place-2. A fanout bound of 32 tried in the same run strung weak buffers in series (setup -333 ps) and was taken out. These changes rerun the whole flow, whose detailed route takes about 3.5 hours, so `make signoff` at the current commit rebuilds a layout that no sign-off run has judged yet; signoff-2's layout is that of `1a53f08`.
- The detailed router needs the whole 47 GB of the machine (peak 47.8 GB, with a swap file added outside the repository); the cause is not found.
- `scan_en` is repaired before global routing; its slew after routing is part of the slew miss above.
- Nineteen ports pass one gate before their registers (`m_llr_*_tready` into the output queue's load enable, `ring_in_valid` and `ring_in_data` through the ring node's reset gate and read multiplexer), as the interface section on ports explains.
- In four-state simulation with both resets at their minimum length from power-up, the configuration handshake stays unknown, because the core leaves reset before the ring's request register is reset. The control outputs stay known in the idle run, and in silicon the 48-cycle rule discards a copy taken in that window.
- Finding O1 of the design review: the radius clip leaves the stream 2 I bits at full scale in 99.7 to 99.9% of cells (`runs/model-full-scale.rst`). A change of the search order or budget is an architecture change that needs its own review.
- Mutants that survived are read in `runs/bench-mutants.rst` as invisible at the ports. The RTL's immediate assertions fire from an all-ones start before the reset has acted.
- The planned size of about 48,000 placed cells was corrected to about 140,000 from the first synthesis (specification, Derived sizes). The routed count is 148,416 (route-1).
- CI takes about 26 minutes, above the 20-minute aim.

The block is one flat level, so flat timing across a hierarchy does not apply, and no partition, abstract or flat-timing script exists.

## Own checks

`make signoff` runs the flow to GDS, the full `signoff` run and then these checks on the final layout (`make own-checks`). Each prints PASS or FAIL on its last line and fails when it cannot run.

| check | command | measures |
|---|---|---|
| scan flush | `make check-scan-flush` (`scripts/scan_flush.py`) | every chain traced from the netlist and shifted in Verilator with `scan_en` high at 100 MHz |
| reset in four states | `make check-xprop` (`scripts/xprop_check.py`) | Icarus run with flops starting unknown; every control output known after the reset |
| clock tree | `make check-clock-tree` (`scripts/clock_tree_check.tcl`) | `core_clk` insertion at most 350 ps and skew at most 80 ps at SS over every register and the eight SRAM clock pins |
| port insertion | `make check-port-insertion` (`scripts/port_insertion.tcl`) | arrival at every port register at SS and FF, within 40 ps of the mean; writes the report for the top-level owner |
| size | `make check-size` (`scripts/size_check.tcl`) | SLVT share at most 35%, placed cells against the planned 140,000 (within 10%), starting utilization 54% and the 1.2:1 outline |

Bad inputs: `--inject` options of the two simulation scripts, and `tests/cases/clock_*_bad*` and `size_*_bad*`. Clock-path slew has no own check, because neither SDC sets `set_max_transition -clock_path`. The scan flush does not check hold on the scan path, and the reset run covers only an idle start.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface (`interface.rst`), integration notes, design review |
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

## Commands

| command | what it does |
|---|---|
| `make test` | model self-test and `signoff run --only lock,design,bench` |
| `make bench` | the testbench with Verilator and the project's own simulation models |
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

`build/` holds every result and is never committed. CI runs `.ci/run`.
