Layout run 11: make signoff from a clean checkout of 8e0fc96
=============================================================

Runs gpl-11 to eco-11 and signoff-6 are one ``make signoff`` on a fresh clone of commit 8e0fc96 with ``build`` linked to an empty folder on a newly set up machine (15 cores, 47 GB of memory, no swap before the run), started at 08:26:09 UTC on 2026-12-27. Commit 8e0fc96 has the build inputs of 652cab4 (layout run 10) and runs the project's own checks beside the ``signoff`` command, which gets 12 cores. Every flow stage ran at 14 threads. The machine was the run's alone except for CI (``.ci/run`` on a clone of 8e0fc96 under ``nice 19``), which ran beside synthesis and global placement and ended at 08:44 with ``ci: passed``.

The run ended at 13:25:51 UTC, 4 h 59 min 42 s after its start, with no stage stopped and nothing done by hand: the flow to GDS took 4 h 18 min, and ``signoff`` and the own checks, side by side, 41 minutes. ``signoff`` gave SIGNOFF FAIL: 28 checks passed, among them slack in both modes at every corner, electrical, routing with no marker, drc, lvs, ir, power and record, and one failed, ``clocks``, on the slew of register clock pins at TT (below). All five own checks passed. So this commit is not signed off, and the issue's target of one ``make signoff`` with SIGNOFF PASS is not met by it.

Result
------

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-11    -76.5     -0.79     -10.3 / -13.3 136,270    19,996
place-11  -82.5     -2.11     +7.7 / -14.0  138,712    20,503
repair-11 +42.6     0.0       +7.7 / -14.0  138,718    20,504
cts-11    +34.7     0.0       -20.6 / -29.6 152,341    21,570
grt-11    +30.4     0.0       +23.5 / +5.6  154,852    22,046
route-11  +12.9     0.0       +0.5 / -4.1   154,852    22,046
eco-11    +23.1     0.0       +21.9 / +4.0  154,918    21,840
signoff-6 +23.1     0.0       +15.8 / +2.8  154,918    21,840
========= ========= ========= ============= ========== ============

Every figure through global route equals layout run 10's, which had the same build inputs on the machine before: the flow is deterministic at a fixed thread count across the two machines, while the stage times differ (below). The route-11 row is the ECO stage's first line, the route stage's wires on the ECO stage's extraction, with 10 pins over the slew limit at SS and none at FF.

Detailed route
--------------

Pin access took 3 min 36 s. The router's passes ended with 46,035, 9,486, 7,855, 193, 11, 3, 3 and 0 violations (layout run 10 on the former machine: 62,622, 10,701, 8,888, 232, 11, 3, 3 and 0), on 1,836,874 vias. The stage's peak was 48,967,696 kB by GNU time (the router's own count 47,820 MB), with ``flow/swap.sh``'s 9 GB swap file in place; about 2 GB of swap was in use during pass 2.

The ECO stage
-------------

On the routed extraction (the route-11 row), ``flow/eco.tcl`` swapped 10 cells to SLVT on the two endpoints under its 15 ps setup margin (setup +12.9 to +21.7 ps), 4 on hold at FF (-4.1 to -0.3 ps) and 4 slew drivers (10 pins to none). ``flow/eco_apply.tcl`` then found a ``core_clk`` skew of 95.7 ps at SS on the routed tree (insertion 223.7 to 319.4 ps) and buffered three groups of early sinks in three rounds (95.7, 80.1 and 70.1 ps), after which hold repair at FF added 12 buffers by ``repair_timing`` and 3 by ``insert_buffer`` (FF hold +5.0 ps, SS +22.9 ps, setup +21.7 ps). The stage added 66 cells in all, resized and moved none, and left 131 nets to route.

The first attempt of ``flow/eco_route.tcl``, the repaired nets only, ran pin access over the whole block (91,101 groups, 3 min 46 s) and stopped at the start of its first pass on DRT-1231 for two scan enable pins, ``lanes[1].lane.start.prefetched[99]$_DFFE_PP_/SE`` and ``levels.axis[1].stored_midpoint[194]$_DFFE_PP_/SE``; neither flip-flop is among the ECO's swaps or changes (``reports/eco_changes.txt``). Its memory had reached 40.5 GB by then. The second attempt destroyed the wires of 155,463 signal nets, kept the global route's guides and routed every signal net afresh: pin access 3 min 59 s, then passes of 46,363, 9,499, 7,943, 241, 3, 1, 1 and 0 violations, about 55 minutes to the end of routing, at a peak of 47,827 MB. The eco-11 row is the extraction of that result: setup +23.1 ps, 8 pins over the slew limit at FF, which ``flow/eco_touch.tcl`` cleared with one driver swap to SLVT. The ECO stage took 5,465 s in all.

Sign-off and own checks
-----------------------

``signoff run signoff/ldm_demapper.toml -j 12`` (signoff-6) and ``make own-checks`` started together at 12:44. The command's last check, ``routing``, ended after 2,456 s (3,207 s at ``-j 8`` in the release run). Its figures line::

    figures: bench_cycles_per_cell=49.86 synth_cells=1.3656e+05 die_area_um2=47173 core_area_um2=46236 cell_area_um2=21840 wire_length_um=1.0986e+06 power_mw=64.089 period_ns=1.0047 setup_slack_ns=0.023138 hold_slack_ns=0.002771 timed_endpoints=96944 exceptions=18 excepted_endpoints=1536 max_delays_ns=1
    SIGNOFF FAIL ldm_demapper (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults

The failed items::

    FAIL  clocks       14 of 16 items passed, 1994 s
            fail slew/func/TT: 67.164 ps (at most 60), lanes[0].lane.start.prefetched[148]$_DFFE_PP_/CLK; 11 of 23134 pins over
            fail slew/shift/TT: 67.164 ps (at most 60), lanes[0].lane.start.prefetched[148]$_DFFE_PP_/CLK; 11 of 23134 pins over

The 11 pins lie on two gated leaf nets of 19 flip-flops each: ``_122773__leaf_4`` (``lanes[0].lane.start.prefetched``, five pins over), driven by the clock gate copy ``_235154__leaf_4``, and ``lanes[1].lane.slot[2].gate.gated_clk_leaf_14`` (``lanes[1].lane.slot[2].state``, six pins over), driven by ``lanes[1].lane.slot[2].gate.icg_leaf_14``; both gates are ICGx4_ASAP7_75t_SL, the size that ``flow/cts_settings.tcl`` gives every leaf gate of more than 12 sinks. The same pins read 83.5 and 84.9 ps at SS on the route stage's extraction and 82.3 and 78.7 ps on the final one (67.2 and 62.8 ps at TT in signoff-6), so the ECO's full reroute did not cause the miss: the routed tree had it. No stage of the flow reads clock pin slew, and the README's own checks name clock-path slew as unchecked; the clock gate sizing by sink count alone, with no bound on the leaf's wire, is the cause. Not yet done: leaf drivers sized by their load and a clock slew bound in the tree stage.

A probe of the tree stage (cts-11p, not in the run table) gave every leaf gate of more than 12 sinks ICGx6p67DC_ASAP7_75t_SL instead of ICGx4_ASAP7_75t_SL (the same function and pins, output slew about 40% lower at 23 to 46 fF in the TT table, clock pin capacitance 6.4 fF against 2.35 fF) and ran ``flow/cts.tcl`` on this run's ``repair.odb``. On the tree before repair (``cts_tree.odb``, SS, placement estimates, the same script on both) the worst register clock pin slew went from 67.1 ps (``lanes[0].lane.slot[1].state``, an ICGx4 leaf; 742 such gates) to 61.5 ps, and the worst pins moved to other leaves (``levels.axis[0].entry[15].stored_value``, ``lanes[1].lane.slot[3].cell_data``). The routed slews of the two failing nets were about 1.25 times their estimate here (67 ps estimated, 83.5 and 84.9 ps extracted), so a bound on the estimate alone must leave that much room, and every kind of leaf driver, not only the gates, needs the load-based size. The probe was stopped in its setup repair, so it gives no skew, insertion or slack figure, and the change is not committed.

The own checks on the final layout::

    insertion at ss   320.1 ps, limit 350.0
    skew at ss         71.0 ps, limit 80.0
    insertion at ff   218.9 ps, skew at ff 55.2 ps (not limited)
    CLOCK TREE PASS
    largest difference from the mean: -28.5 ps, limit 40.0 ps at ss and ff
    PORT INSERTION PASS
    SLVT cells             18383, 11.9 % of standard cells, limit 35 %
    starting utilization    54.2 %, target 54 % within 0.5 points
    SIZE PASS
    SCAN FLUSH PASS
    XPROP PASS

Stage times and memory
----------------------

============== ============ ============ ============ ============
stage          wall time    peak memory  layout run 10 layout run 9
============== ============ ============ ============ ============
synthesis      179 s        0.8 GB       392 s        287 s
floorplan      20 s         0.9 GB       not kept     34 s
gpl            2,305 s      2.2 GB       3,389 s      2,443 s
place          347 s        3.3 GB       556 s        367 s
repair         216 s        1.9 GB       335 s        832 s
cts            726 s        3.0 GB       1,141 s      1,089 s
grt            2,269 s      5.2 GB       3,009 s      2,449 s
route          3,575 s      49.0 GB      not kept     4,321 s
eco            5,465 s      49.0 GB      not reached  4,582 s (stopped)
final          236 s        4.3 GB       not reached  not reached
gds            161 s        0.9 GB       not reached  not reached
sign-off       2,461 s      not read     not reached  not reached
============== ============ ============ ============ ============

Peaks are GNU time's maximum resident size of each stage (``build/flow/reports/stage_usage.txt``). Layout run 10 shared its first two hours with CI and probes; this machine is also faster on the single-threaded parts (synthesis 179 s against 287 s in layout run 9).
