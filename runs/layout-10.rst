Layout run 10: make signoff from a clean checkout of 652cab4
=============================================================

Runs synth-10 to route-10 are one ``make signoff`` on a fresh clone of commit 652cab4 (the copies of each lane's result valid register of 43eb57c, and the ECO stage's full reroute after DRT-1231, its threshold swaps on the routed extraction and its 15 ps setup margin) with ``build`` linked to an empty folder, started at 04:09:25 UTC on 2026-12-27. Before it started, the swap file of the earlier session was switched off and removed, so the machine had 47 GB of memory and no swap; the route stage's ``flow/swap.sh`` set up its own 9 GB file ("route memory: 47 GB of memory and swap, adding 9 GB of swap in /var/cache/ldm_route.swap"). Every stage ran at 14 threads.

The run did not end. The machine was shut down at about 08:16 UTC, a few minutes after the route stage's router had printed the end of its detailed routing, and everything in the build folder was lost with it; the route stage's database, its extraction and the ECO stage were not reached or not kept. So the run gives no routed timing, no ECO figure, no sign-off verdict and no own check. The figures below are those that the stage logs printed while the run was watched and that were noted at the time.

The machine was not the run's alone in its first two hours: CI (``.ci/run`` on a clone of 652cab4, function and flow jobs at 7 and 8 threads) ran beside synthesis and the start of global placement until about 04:25, and from 04:10 to 05:22 three probes at 3 or 4 threads under ``nice 19`` ran beside global placement, placement and repair (the stage profiles of global placement and global route and run eco-9p, ``layout-9.rst``), with short one-off OpenROAD sessions until 06:00. Global placement took 3,389 s against 2,443 s in layout run 9, which this sharing explains at least in part.

Result
------

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-10    -76.5     -0.79     -10.3 / -13.3 136,270    19,996
place-10  -82.5     -2.11     +7.7 / -14.0  138,712    20,503
repair-10 +42.6     0.0       +7.7 / -14.0  138,718    20,504
cts-10    +34.7     0.0       -20.6 / -29.6 152,341    21,570
grt-10    +30.4     0.0       +23.5 / +5.6  154,852    22,046
========= ========= ========= ============= ========== ============

Synthesis gives 136,568 cells (including the eight SRAMs) and 24,915 um2, with 40 more flip-flops than layout run 9 for the copies.

The copies moved every later stage: the tree stage ends at +34.7 ps against +26.8 ps in cts-9, and the global route stage at +30.4 ps against +7.7 ps in grt-9, with FF hold at +5.6 ps against -6.7 ps. No path from a lane's ``result_valid`` or its copies is among the worst after the tree; at global route the worst endpoints are ``lanes[0].lane.stage5_above`` from ``lanes[0].lane.stage4_centre_high[0]`` (+30.4 ps), and the first path from a copy is fifth (``lanes[1].lane.valid_copy[17].copy`` to ``llr_output.rounded[322]``, +37.0 ps). The global route stage's hold repair stopped at its buffer bound again (1,605 buffers, RSZ-0060).

The route stage started at about 06:41 UTC; ``flow/swap.sh`` added its swap file as above. Pin access took 5 min 41 s, and the router's passes ended with 62,622, 10,701, 8,888, 232, 11, 3, 3 and 0 violations ("Complete detail routing" by 08:12). Its peak memory and wall time were not read before the machine was shut down.

Stage times and memory
----------------------

============== ============ ============
stage          wall time    peak memory
============== ============ ============
synthesis      392 s        not noted
gpl            3,389 s      not noted
place          556 s        not noted
repair         335 s        not noted
cts            1,141 s      not noted
grt            3,009 s      5.2 GB
route          about 5,700 s to the router's end, not kept
============== ============ ============

The floorplan stage's time and the other peaks were in ``build/flow/reports/stage_usage.txt``, which was lost with the machine. The time to the router's end, about 4 h 3 min from the start, is the basis of the run time estimate in the README.
