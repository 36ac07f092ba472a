Setup margin before routing, run margin-1
=========================================

The flow repairs setup before routing against ``setup_margin`` (60 ps), which was set from the gap between two worst slacks: -2.9 ps on placement estimates after the tree (cts-5) and -137.4 ps on the extraction of the routed layout (signoff-1). Run margin-1 compares the two timings endpoint by endpoint instead, together with the global-route timing in between, to find how far the estimate is optimistic and on which paths.

Method
------

The three timings belong to one layout chain (cts-5, grt-1 and route-1, flow of 64b3fc0 and 92c233f, RTL of def2972). Each was made by ``scripts/slack_pairs.tcl`` in an OpenROAD session of its own at 4 threads, with the libraries, ``constraints/func.sdc``, propagated clocks, the SDC's OCV derates and the platform's RC settings as the flow stages load them. Setup slack was read at SS in the func mode for the worst path of every one of the 47,769 endpoints.

================ ========================= =================================================================
timing           database                  parasitics
================ ========================= =================================================================
placement        ``cts.odb`` of cts-5      ``estimate_parasitics -placement``, clock wires on M5, as the global route stage times it
global route     ``grt.odb`` of grt-1      routed again with the stage's layers and adjustment, then ``estimate_parasitics -global_routing``
extracted        ``route.odb`` of route-1  ``eco.spef``, the ECO stage's extraction of that database, read for both corners
================ ========================= =================================================================

The compared set is the 3,000 worst endpoints of the extracted timing together with the 3,000 worst of the placement timing, 4,346 endpoints in all. Optimism is the estimated slack minus the extracted slack, so a positive figure is an estimate that is too kind. ``scripts/slack_pairs.py`` pairs the tables and prints the statistics below. Every session took at most 4.3 GB and about 5 minutes.

The stage's guides (``grt.guide``) cannot serve as parasitics. ``read_guides`` warns that it does not allow parasitics estimation (GRT-0008), and the estimate read on top of it gave +3.0 ps with a clock insertion about 80 ps short, so that timing was dropped. The database was routed again instead, which reads -80.8 ps and -58.5 ns against -73.4 ps and -71.9 ns in grt-1, because the stage's own wires came from an incremental route after its repair.

Results
-------

The placement and extracted timings reproduce cts-5 and signoff-1 exactly. From the sessions' logs, each line cut before its file name::

    placement: worst setup slack -2.9 ps
    global: worst setup slack -80.8 ps
    extracted: worst setup slack -137.4 ps

and from the summary of ``scripts/slack_pairs.py``::

    endpoints: 4346 (worst 3000 extracted and worst 3000 of placement.tsv)
    extracted: worst -137.4 ps, 3518 of them under 0
    optimism: n 4346, mean 66.8, std 33.5, p1 -3.0, p10 19.1, p50 76.6, p90 104.2, p99 131.0, max 158.2, min -16.3 ps
    optimism: n 4346, mean 18.3, std 22.3, p1 -23.3, p10 -11.3, p50 23.5, p90 42.2, p99 67.8, max 94.9, min -33.9 ps

The first optimism line is the placement estimate, the second the global route. Over the whole design the three timings have 4, 3,287 and 4,058 endpoints under 0, with TNS of -8.9 ps, -58.5 ns and -143.3 ns.

=========================================== =========== ============ =========
figure over the 4,346 endpoints             placement   global route extracted
=========================================== =========== ============ =========
worst setup slack of the design             -2.9 ps     -80.8 ps     -137.4 ps
endpoints under 0 in the design             4           3,287        4,058
optimism, mean                              66.8 ps     18.3 ps
optimism, standard deviation                33.5 ps     22.3 ps
optimism, 50th percentile                   76.6 ps     23.5 ps
optimism, 90th percentile                   104.2 ps    42.2 ps
optimism, 99th percentile                   131.0 ps    67.8 ps
largest optimism                            158.2 ps    94.9 ps
largest pessimism                           16.3 ps     33.9 ps
change of the data path delay, mean         +70.3 ps    +21.7 ps
change of launch clock and clock-to-output  -16.0 ps    -23.1 ps
change of the required time, mean           -12.5 ps    -19.7 ps
=========================================== =========== ============ =========

The optimism lies in the data path. After extraction the launch (clock and clock-to-output) comes 16.0 ps earlier and the required time 12.5 ps earlier, which gives back 3.5 ps on average. Against the placement estimate the wires of the path grow by 90.1 ps on average and its cells shrink by 19.8 ps, because the worst path often moves to other cells.

The wire delay of every driver-to-load wire that lies on a worst path in both timings shows where the estimate falls short. It follows fanout, not length.

================ ======== ============================== ==============================
loads on the net wires    extracted / placement estimate extracted / global route
================ ======== ============================== ==============================
fewer than 4     63,577   1.04                           1.01
4 to 15          19,020   1.34                           1.05
16 to 31         3,121    1.58                           1.11
32 to 63         2,755    2.13                           1.15
64 or more       383      2.71                           1.17
================ ======== ============================== ==============================

Split by the largest fanout on the extracted path, the 415 endpoints whose path has no net of 32 loads or more have an optimism of 37.5 ps at the 99th percentile and 54.8 ps at most. The other 3,931 have 132.0 ps at the 99th percentile. Of the 4,058 endpoints under 0 after extraction, 3,984 have such a net on their worst path. The length of the longest net on the path correlates weakly with the optimism (0.08), and the total net length of the path somewhat more (0.32).

The 50 largest optimisms (128 to 158 ps) all end under 0 after extraction, at a mean estimated slack of 60.7 ps. They run through three nets.

================================= ================================ ====== ================================================= =====
driver                            net                              loads  endpoints                                         count
================================= ================================ ====== ================================================= =====
``lanes[1].lane.stage5_level[0]`` ``wire11336``                    128    ``lanes[1].lane.slot[*].state[254:260]``          20
``levels.level_axis``             ``place9231``, ``wire11308``     66, 43 clock gate enables (10), level table entries (14) 24
``lanes[1].lane.slot_ready[4]``   ``load_slew11273``               91     ``lanes[1].lane.burst_lower_value[*]``            6
================================= ================================ ====== ================================================= =====

The clock gate enables are those of ``_242628_`` and ``_242720_`` and their leaf copies. On these nets a single wire reads 19 to 38 ps on the placement estimate, 50 to 75 ps on the global route and 57 to 121 ps extracted. For example, ``wire11308`` to ``place9232/A`` reads 34.6, 52.1 and 71.5 ps. The worst path of an endpoint often changes between estimate and extraction (1,868 of 4,346 keep their startpoint), which is why the wires of ``wire11336`` that read 95 to 121 ps extracted lie on no estimated worst path. The worst endpoints start at the lanes' ``stage5_select`` registers (3,487 of the 4,346), whose fanout the RTL since synth-4 spreads over copies of at most 25 loads.

Margin
------

An endpoint that repair lifts up to the margin keeps its own optimism, so it misses after extraction when its optimism exceeds both its estimated slack and the margin. Counted that way over the whole design, placement estimate after the tree:

======== ============================== =================================
margin   endpoints under it (cts-5)     under 0 extracted after repair
======== ============================== =================================
0 ps     4                              4,058
60 ps    4,983                          3,178
80 ps    6,582                          2,069
100 ps   7,603                          641
120 ps   8,589                          113
131 ps   9,137                          55
======== ============================== =================================

Meeting the 99th-percentile endpoint after extraction needs a margin of 131 ps on the placement estimate, so ``setup_margin`` would be 135 ps at placement repair and after the tree. On global-route parasitics the same point is 67.8 ps (no endpoint of the design misses at 100 ps), so a repair at the global route stage would need about 70 ps. The global route stage now skips timing repair (``grt_repair_timing``), because one pass did not finish in 20 minutes.

The margin cannot cover these classes, which need another fix:

- Nets of 32 loads or more, whose estimate is short by a factor of 2 to 2.7, which repair on the same estimate cannot see. At 131 ps the margin leaves 55 endpoints of the design under 0, every one behind such a net: 32 behind ``levels.level_axis`` (22 level table entries and the 10 clock gate enables), 17 behind ``lanes[1].lane.stage5_level[0]`` and 6 behind ``lanes[1].lane.slot_ready[4]``. Their fix is fewer loads per driver, through copies in the RTL as synth-4 made for the select, or a fanout bound in repair before the tree.
- Paths that repair cannot lift to the margin at all. After the tree 4,983 endpoints sat under the present 60 ps, because repair takes on 5% of the violating endpoints in at most 400 moves (``cts_repair_tns``, ``cts_repair_iterations``) and the stage-5 loop has fixed depth. A larger margin makes that set larger.

Without nets of 32 loads or more, the present 60 ps covers the largest optimism seen (54.8 ps).

Not checked
-----------

- The layout is that of the RTL of def2972 and the flow of route-1. The RTL of this commit spreads the select fanout (synth-4) and gates the metric and context registers on their own (synth-5, synth-6), so the share of nets of 32 loads or more, and with it the margin, must be measured again on its routed layout.
- Placement repair before the tree times with ideal clocks and the gate clock lead, and was not compared. Only the timing after the tree was.
- The global route timing is a fresh route of ``grt.odb``, not the stage's own wires, which could not be read back.
- Each endpoint is assumed to keep its optimism after repair, although buffering and sizing on estimates change its nets.
- Setup at SS in the func mode only. Hold, slew and the FF corner were not compared, and the extraction has one rules corner for SS and FF.
- Why the estimate of a net with many loads falls short (tree length against resistance and capacitance per micron) was not split.

Running it
----------

From the top of the checkout, with a database and its parasitics per timing::

    SLACK_TIMING=placement SLACK_DB=build/flow/cts.odb SLACK_OUT=placement.tsv openroad -no_init -exit scripts/slack_pairs.tcl
    SLACK_TIMING=global SLACK_DB=build/flow/grt.odb SLACK_OUT=global.tsv openroad -no_init -exit scripts/slack_pairs.tcl
    SLACK_TIMING=extracted SLACK_DB=build/flow/route.odb SLACK_SPEF=build/flow/eco.spef SLACK_OUT=extracted.tsv openroad -no_init -exit scripts/slack_pairs.tcl
    python3 scripts/slack_pairs.py extracted.tsv placement.tsv global.tsv --pairs pairs.tsv

Each session writes a table and a trace of every worst path beside it (``.points``). The run's tables and summary are in the build folder of the run and are not committed.
