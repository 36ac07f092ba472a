Layout run 9: make signoff from a clean checkout of 93083ef, stopped in the ECO stage
====================================================================================

Runs synth-9 to eco-9 are one ``make signoff`` on a fresh clone of commit 93083ef (the ECO stage's clock skew step of fe74adc and synthesis buffering bounded at 16 loads) with ``build`` linked to an empty folder, started at 19:52:46 UTC. Before it started, the swap file of the earlier session was switched off and removed, so the machine had 47 GB of memory and no swap; the route stage's ``flow/swap.sh`` set up its own 9 GB file ("route memory: 47 GB of memory and swap, adding 9 GB of swap"). Every stage ran at 14 threads.

The run did not reach sign-off: the ECO stage's detailed route stopped with DRT-1231 at 00:26:09 UTC, 4 h 33 min after the start, and the make ended with exit status 2. The ``signoff`` command and the own checks did not run on this layout, so this run gives no verdict.

The machine was not the run's alone until 22:28 UTC. Under ``nice 19``, a probe of an RTL change (below) ran its function checks and its flow through the clock tree stage at 3 and 4 threads beside synthesis to the clock tree stage; its global route stage, started at 21:25, was meant to be stopped when the run's router started, but only its wrapper was stopped, and its OpenROAD process (1.8 GB) ran on beside the first 25 minutes of the run's detailed route until it was found and stopped at 22:28, together with a bench build of the probe. Swap use peaked at 6.0 GB at 22:27 and at 2.5 GB after 22:30. The repair and tree stages took 832 s and 1,089 s against 431 s and 828 s in layout run 8, which this sharing explains at least in part.

Result
------

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-9     -92.7     -1.56     -10.5 / -14.4 137,137    20,033
place-9   -113.3    -3.59     +7.4 / -14.0  139,651    20,566
repair-9  +60.2     0.0       +7.4 / -14.0  139,654    20,568
cts-9     +26.8     0.0       -27.5 / -36.7 153,620    21,657
grt-9     +7.7      0.0       +17.4 / -6.7  156,133    22,133
route-9   +2.0      0.0       +12.8 / -8.2  156,133    22,133
eco-9     +2.0      0.0       +23.0 / +5.0  156,347
========= ========= ========= ============= ========== ============

Runs place-9 to cts-9 equal runs place-8b to cts-8b (2 threads) and a ``make grt`` of the same commit at 14 threads in the working folder to the last digit, and grt-9 equals that ``make grt``. The route-9 row is the first line of the ECO stage (route stage's wires, extraction of the ECO stage); the eco-9 row is the ECO stage's last line before its detailed route, with the new nets on placement estimates.

Synthesis gives 136,155 cells (including the eight SRAMs) and 24,829 um2, and the starting utilization reads 54.0% (the size check's own figure is not available, because the own checks did not run).

Global route: grt-9 ends at +7.7 ps against +15.6 ps in grt-8. The worst endpoints are ``lanes[0].lane.stage2_cross_i[21]`` and ``[23]`` (+7.7 and +9.0 ps), on a path whose second net (``place9567``, ``BUFx10``, six loads and 28.8 fF) reaches an ``XOR2x2`` input 123 ps after it, and then the output unit's ``llr_output.rounded`` registers from a lane's ``result_valid`` (+10.4 ps and more). In grt-8 the worst were the radius stage's ``stage2_relevant`` registers from ``lanes[1].lane.used[1]`` (+15.6 ps). The global route stage's setup repair stops on different endpoints of a different netlist in both runs; no single cause of the 7.9 ps difference was found.

Detailed route: passes of 61,120, 10,224, 7,873, 245, 3, 1, 1 and 0 violations, 65.2 minutes in all (19.4, 20.6, 15.5 and 8.2 minutes for the first four), peak 47,755 MB in pass 1 (45.3 GB in pass 0).

ECO stage, lines of its summary before its detailed route::

    before   setup WNS     2.0 ps TNS       0.0 ps endpoints     0  hold ss   12.8 ps  hold ff   -8.2 ps  slew ss   59  slew ff   29
    hold     setup WNS     2.0 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff    2.0 ps  slew ss   59  slew ff   29
    slew     setup WNS     2.0 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff    2.0 ps  slew ss   20  slew ff   18
    eco skew round 1: core_clk at ss from 215.4 to 309.7 ps, skew 94.3 ps; 2 sinks under 234.7 ps on 1 drivers
    eco skew round 2: core_clk at ss from 229.9 to 309.7 ps, skew 79.8 ps; 2 sinks under 234.7 ps on 1 drivers
    eco skew round 3: core_clk at ss from 243.3 to 309.7 ps, skew 66.4 ps; 0 sinks under 234.7 ps on 0 drivers
    slew     setup WNS     2.0 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff    2.0 ps  slew ss    0  slew ff    0
    hold     setup WNS     2.0 ps TNS       0.0 ps endpoints     0  hold ss   23.0 ps  hold ff    5.0 ps  slew ss    0  slew ff    0
    threshold swaps 123; cells added 214 (2 skew, 0 slew and 2 hold buffers by insert_buffer), resized 0, moved 0; nets to route 424

The skew step met its aim on the placement estimate: two registers under ``core_clk_leaf_buffer_169`` took the edge 28 ps before any other sink, and two buffers in series brought the skew from 94.3 to 66.4 ps. The added cells are 173 hold buffers of ``repair_timing``, 2 of the hold step, 35 slew buffers of ``repair_design`` and the 2 skew buffers. The setup WNS of +2.0 ps is untouched by the stage, whose setup swaps and sizing act only below 0 ps. Its path (``llr_output.rounded[88]`` from ``lanes[0].lane.result_valid``) runs from the register through a hold buffer and five buffers (fanouts 4, 11, 46 and 58) to the first multiplexer gate, 303 ps after the clock edge; the capture register's clock arrives 27.6 ps earlier than the launch register's.

Stop
----

The ECO stage's detailed route of its 424 nets reached 90% of pass 0 with 2,170 violations after 12 min 52 s and then stopped::

    [ERROR DRT-1231] Pin lanes\[0\].lane.stage3_sibling\[17\]$_DFF_P_/SE does not have access point
    Error: eco_route.tcl, 68 ECO detailed route failed: DRT-1231

The stage is written to destroy the wires of the nets on such pins and run the router again, but its retry found no pin name in the output that it captured from the router, and so it stopped at its first attempt. That path of the script had never run before: no earlier ECO route met DRT-1231.

``flow/eco_route.tcl`` now reads the stage log (``logs/eco.log`` in the flow's output folder) for such pins as well as the captured output. Run eco-9t is that script, at 14 threads, on this run's ``eco_placed.odb`` and ``eco_route_nets.txt`` in a folder of its own, with its output written to that folder's ``logs/eco.log`` as the stage does. Its router stopped 20% into pass 0, with three pins this time::

    [ERROR DRT-1231] Pin lanes\[0\].lane.slot\[2\].state\[148\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin lanes\[0\].lane.slot\[1\].minimum\[182\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin lanes\[1\].lane.slot\[1\].minimum\[120\]$_DFF_P_/SE does not have access point
    eco route attempt 1: DRT-1231, 10364 characters captured, 6 pin lines without access point
    eco route attempt 1: DRT-1231 on 6 pins, wires of 3 more nets destroyed

so the retry found the pins (each once in the captured output and once in the stage log) and ran the router again. The second attempt stopped the same way, 30% into its pass 0, on a pin that no attempt had named before::

    [ERROR DRT-1231] Pin levels.axis\[0\].stored_midpoint\[23\]$_DFFE_PP_/SE does not have access point
    eco route attempt 2: DRT-1231, 8301 characters captured, 5 pin lines without access point
    eco route attempt 2: DRT-1231 on 5 pins, wires of 1 more nets destroyed

and run eco-9t was stopped in its third and last attempt, to free the machine. All five pins, the one of layout run 9 and these four, are scan enable inputs of flip-flops, and each attempt names other ones, so destroying the wires of the named nets does not converge here: the retry now works as written, but the ECO's detailed route of layout run 9 does not finish. Why these scan enable pins lose their access points has not been found. A one-off OpenROAD session on the ECO's placed database (``eco_placed.odb`` of eco-9) ruled out one candidate: none of the five flip-flops has a cell that the ECO added within one site of it, and the nets on their scan enable pins still carry their wires from the route stage, so no repair touched them.

A second one-off session on the same database read every pin of the five flip-flops (``SDFHx1_ASAP7_75t_L``, four in orientation R0 and one in MX): the nets on their D, SI, QN, SE and clock pins all carry their wires, and no pin of any cell within 2 um sideways and 0.6 um up or down of them lies on a net whose wires the ECO destroyed. Against the route stage's database, no cell within 3 um sideways in their rows or the rows next to them was added or changed its master (the ECO's 123 threshold swaps), except one hold buffer 2.6 um from one of them. So the router stops on pins of nets that no ECO edit touched, far from any edit. Nor does it stop the same way on the same input: the first attempt of eco-9t had the database, nets and thread count of the run's ECO route and stopped on three other pins 1 to 3 minutes into pass 0, where the run's stopped on one pin after 12 min 52 s. The stored access points of the database give each of the 23,094 scan enable pins of ``SDFHx1`` flip-flops a preferred access point, these five included.

Run eco-9f: every signal net routed afresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run eco-9f is ``flow/eco_route.tcl`` of 27000db, at 14 threads in a folder of its own, on eco-9's ``eco_placed.odb``, with one change made for the probe: before the router, the wires of every net that is neither special nor a supply were destroyed ("wires of 156600 nets destroyed"), and the guides of the ECO's incremental global route were kept. The router ran pin access in 6 min 11 s and then passes of 60,797, 10,183, 8,115, 246, 4, 3, 3 and 0 violations (26.7, 28.8, 22.6 and 11.4 minutes for the first four), 1 h 31 min 17 s in all, with no DRT-1231; its own peak was 47,823 MB (GNU time 48,970,656 kB), and the script took 6,430 s from start to end. The last line of its summary, on the new extraction::

    routed   setup WNS   -13.0 ps TNS     -13.0 ps endpoints     1  hold ss   23.9 ps  hold ff    2.9 ps  slew ss    1  slew ff    6

The one failing endpoint is ``llr_output.rounded[70]`` from ``lanes[1].lane.result_valid``: 290 ps from the launch clock to the output of the fifth buffer of the select tree (``place9058``, ``BUFx12f``, 55 loads, 116.6 ps), and a capture clock 37.5 ps earlier than the launch clock. The pins over the slew limit are six inputs of the net ``net5607`` (``place5607``, ``BUFx6f_ASAP7_75t_SL``, 55 loads), up to 323.5 ps at FF, which the ECO's extraction had under the limit. The clock nets are routed afresh too. ``scripts/clock_tree_check.tcl`` on eco-9f's database and extraction (one-off, with ``CHECK_DB``, ``CHECK_SPEF_SS`` and ``CHECK_SPEF_FF`` set to them) gave::

    insertion at ss   309.4 ps, limit 350.0
    skew at ss         65.4 ps, limit 80.0
    insertion at ff   212.4 ps, skew at ff 52.0 ps (not limited)
    CLOCK TREE PASS

so the skew step's 66.4 ps on the estimate held after the new route. A full route finishes where the targeted one does not, at about 65 minutes more than the targeted route of eco-8a, and it moves the timing of nets that the ECO did not touch: 15.0 ps of setup on the worst path.

Threshold swaps on the routed result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/eco_touch.tcl`` (new in 652cab4) reads the ECO's routed database without extraction, reads the ECO route's extraction of it back at SS and FF, and swaps thresholds only, which leaves every wire. Run on eco-9f's ``eco.odb`` and ``eco_routed.spef`` at 4 threads (321 s, 4.7 GB)::

    eco setup round 1: 1 endpoints under 5 ps, 5 swaps to SLVT, 0 held by the hold guard, WNS 7.1 ps, SLVT 11.7 %
    eco slew: 1 nets with a pin over the limit, 0 drivers swapped to SLVT
    routed   setup WNS   -13.0 ps TNS     -13.0 ps endpoints     1  hold ss   23.9 ps  hold ff    2.9 ps  slew ss    1  slew ff    6
    touch    setup WNS     7.1 ps TNS       0.0 ps endpoints     0  hold ss   23.9 ps  hold ff    2.9 ps  slew ss    1  slew ff    6

Setup is met at +7.1 ps with five swaps. The slew misses stay, because the driver of ``net5607`` is already SLVT and a swap can do nothing more for it; the ECO stage now repairs slew before its route with the 20% margin of the stages before routing instead of 10%. Commit 652cab4 makes the ECO's route try the repaired nets first and, if the router stops on DRT-1231, destroy every signal wire and route again, and it adds this script as the ECO stage's last step; its setup swaps before the route now act on paths under 15 ps (the loss of eco-9f) instead of 0 ps. These changes have not yet been through a complete run.

Run eco-9p: the ECO of 652cab4 before its route, on route-9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run eco-9p is ``flow/eco.tcl`` and ``flow/eco_apply.tcl`` of 652cab4 with a time stamp printed after each top-level command, at 4 threads under ``nice 19`` beside layout run 10, on route-9's ``route.odb``. Its summary::

    before   setup WNS     2.0 ps TNS       0.0 ps endpoints     0  hold ss   12.8 ps  hold ff   -8.2 ps  slew ss   59  slew ff   29
    setup    setup WNS    15.1 ps TNS       0.0 ps endpoints     0  hold ss   12.8 ps  hold ff   -8.2 ps  slew ss   59  slew ff   29
    hold     setup WNS    15.1 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff    2.0 ps  slew ss   59  slew ff   29
    slew     setup WNS    15.1 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff    2.0 ps  slew ss   20  slew ff   18
    swaps: setup 34, hold 119, slew drivers 4
    swapped  setup WNS    15.1 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff    2.0 ps  slew ss   20  slew ff   18
    slew     setup WNS    16.7 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff   -1.9 ps  slew ss    0  slew ff    0
    setup    setup WNS    16.7 ps TNS       0.0 ps endpoints     0  hold ss   16.7 ps  hold ff   -1.9 ps  slew ss    0  slew ff    0
    hold     setup WNS    10.6 ps TNS       0.0 ps endpoints     0  hold ss   23.0 ps  hold ff    5.0 ps  slew ss    0  slew ff    0
    threshold swaps 157; cells added 399 (2 skew, 0 slew and 2 hold buffers by insert_buffer), resized 3, moved 0; nets to route 751

The 15 ps margin took 34 swaps in two rounds (+2.0 to +15.1 ps); the slew repair at 20% added more buffers than at 10% (399 cells added against 214 in eco-9, 751 nets to route against 424) and left FF hold at -1.9 ps, and the hold buffers that followed took setup back to +10.6 ps. ``flow/eco.tcl`` took 556 s, of which extraction 150 s and each of its two SPEF reads about 78 s; ``flow/eco_apply.tcl`` took 1,436 s at a peak of 14.4 GB, of which about 900 s went to reading the 303 MB SPEF again, at SS and at FF, each time a repair step restores the extraction (about 150 s a time). Reading the SPEF once without a corner is no shortcut: on eco-9f's extraction it gave FF hold +0.5 ps and no slew pin over the limit at FF, against +2.9 ps and six pins with a read for each corner, so the FF scene did not get the same parasitics.

Stage times
-----------

============== ============ ============ ============================================
stage          wall time    peak memory  layout run 8
============== ============ ============ ============================================
synthesis      287 s        0.7 GB       215 s
floorplan      34 s         0.9 GB       24 s
gpl            2,443 s      2.1 GB       2,792 s
place          367 s        3.2 GB       331 s
repair         832 s        2.0 GB       431 s
cts            1,089 s      3.0 GB       828 s
grt            2,449 s      5.1 GB       2,682 s
route          4,321 s      47,755 MB    4,287 s
eco            4,582 s      47,607 MB    3,029 s
                            (stopped)
============== ============ ============ ============================================

The ECO stage's peak is the router's own count (the stage's GNU time gives 48,749,252 kB); it took 4,582 s up to its stop, of which the ECO's router took 7 min 45 s for pin access and 12 min 52 s for 90% of its pass 0.

The record check
----------------

Had the run reached ``signoff``, its record check would have failed: synthesis bounded at 16 loads gives 136,147 synthesized cells by the size check's count, 3.1% under the 140,518 of ``runs/signoff.csv``, against the 2% allowed, and commit 93083ef did not renew that figure. ``signoff run signoff/ldm_demapper.toml --only size --record`` on the synthesized netlist of this commit (the same netlist, by SHA-256, as this run's) renewed it; the other figures of ``runs/signoff.csv`` are still signoff-5's.

Probe beside the run: copies of the result valid register
----------------------------------------------------------

The worst paths of cts-9 and grt-9 start at a lane's ``result_valid``, which selects that lane's operands for every bit of the output unit's subtractors (about 500 loads through five buffers). A probe copied the register 21 times in each lane, once for the operands of each hypothesis bit and once for the rest, with the selects of the output unit taken from the copies; the bench passed with the RTL's assertions on, and ``make mutants`` passed with the survivors of the run record of the bench mutants (15, 91 and 98). Its flow at 4 threads read:

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl       -160.3    -2.30     -9.4 / -14.4  136,501    19,954
place     -77.6     -3.78     +7.8 / -14.0  138,923    20,457
repair    +31.9     0.0       +7.8 / -14.0  138,931    20,459
cts       +13.9     0.0       -13.2 / -26.3 152,562    21,521
========= ========= ========= ============= ========== ============

Its global route stage was stopped in the last phase of its setup repair, at a worst slack of +4.8 ps. The synthesized netlist, read afterwards, held one copy register in each lane and no other: the copies were one vector register with a keep attribute, and synthesis merged its equal bits and the valid register itself into one flip-flop. So the probe measured a different mapping of the same logic, not the copies, and its figures decide nothing about them; the ``result_valid`` paths left the top of its reports while lane paths took their place (cts +13.9 ps at ``lanes[1].lane.stage5_above[14]``). With each copy written as a register of its own with keep, synthesis keeps 40 more flip-flops (23,134) and gives 136,568 cells and 24,915 um2; that form has not been run through the flow nor through the bench and mutants, and the change is not on the main line.
