Layout run 12: make signoff from a clean checkout of a40c856
============================================================

Runs gpl-12 to eco-12 and signoff-7 are one ``make signoff`` on a fresh clone of commit a40c856 with ``build`` linked to an empty folder (15 cores, 47 GB of memory, the route stage's 9 GB swap file from ``flow/swap.sh``), started at 14:24:10 UTC on 2026-12-27. Commit a40c856 adds load-based sizing of the leaf clock drivers to the tree stage (``flow/clock_leaf_sizes.tcl``) and takes the clock pin slew row out of ``signoff/pending``. Every flow stage ran at 14 threads. CI (``.ci/run`` on a clone of a40c856 under ``nice 19``) ran beside synthesis and global placement and ended with ``ci: passed``; the tree stage probe cts-12p (below) ran beside synthesis and the first half of global placement.

The run ended at 18:29:30 UTC, 4 h 05 min 20 s after its start, with no stage stopped and nothing done by hand: the flow to GDS took 3 h 23 min, and ``signoff`` and the own checks, side by side, 42 minutes. ``signoff`` gave SIGNOFF FAIL: 28 checks passed, among them ``clocks`` (16 of 16, clock pin slew at TT 51.56 ps against 67.16 ps in signoff-6), slack in both modes at every corner, routing with no marker, drc, lvs, ir, power and record; one failed, ``electrical``, on 9 pins of one net over the slew limit at FF (below). All five own checks passed. So this commit is not signed off.

Result
------

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-12    -76.5     -0.79     -10.3 / -13.3 136,270    19,996
place-12  -82.5     -2.11     +7.7 / -14.0  138,712    20,503
repair-12 +42.6     0.0       +7.7 / -14.0  138,718    20,504
cts-12    +34.4     0.0       -20.6 / -29.6 152,614    21,606
grt-12    +26.0     0.0       +16.9 / +4.1  155,122    22,079
route-12  +27.1     0.0       -15.0 / -14.3 155,122    22,079
eco-12    +29.0     0.0       +19.3 / +5.1  155,499    21,938
signoff-7 +29.0     0.0       +21.1 / +5.1  155,499    21,938
========= ========= ========= ============= ========== ============

The summaries of gpl-12, place-12 and repair-12 are equal to layout run 11's byte for byte (the stages' inputs are unchanged). The route-12 row is the ECO stage's first line, the route stage's wires on the ECO stage's extraction, with 58 pins over the slew limit at SS and 50 at FF. The area of eco-12 and signoff-7 is the command's cell area.

The tree stage
--------------

``size_leaf_drivers`` (``flow/cts.tcl``, after the sinks are back on their leaf nets) read the worst register clock pin slew at SS on placement estimates as 67.1 ps, with 6,813 pins over its 50 ps bound on 393 leaf drivers. It stepped those up one size a pass: 393, 24 and 3 drivers in three passes (420 size steps), after which no pin was over; after legalization the worst read 50.5 ps with 32 pins over 50 ps. The register skew on placement estimates read 114.0 ps (109.8 ps in layout run 11), the latest register 322.9 ps (318.8 ps). After routing the command read the worst register clock pin at TT as 51.56 ps (``lanes[1].lane.slot[5].state[226]``), and the own clock tree check 314.5 ps insertion and 75.0 ps skew at SS.

Probe cts-12p ran the same ``flow/cts.tcl`` on layout run 11's ``repair.odb`` before the commit, at 14 threads; every figure of its log and summary equals cts-12's.

Detailed route
--------------

Pin access took 4 min 23 s. The router's passes ended with 62,411, 10,573, 8,538, 268, 10, 2, 2 and 0 violations, on 1,836,824 vias, in 3,453 s. The stage's peak was 47,829 MB by GNU time (the router's own count 47,829 MB), with the 9 GB swap file in place.

The ECO stage
-------------

On the routed extraction (the route-12 row), ``flow/eco.tcl`` made 95 hold swaps at FF (-14.3 to -10.5 ps), no setup swap and 4 slew driver swaps (58 and 50 pins to 28 and 46). ``flow/eco_apply.tcl`` found a ``core_clk`` skew of 89.3 ps at SS (225.5 to 314.8 ps) and buffered two groups of early sinks (73.7 ps); ``repair_design`` then found 163 slew violations and inserted 202 buffers on 155 nets and resized 9 cells (74 pins over the limit to none), and hold repair added 130 buffers and one by ``insert_buffer`` (FF hold +5.0 ps). The stage added 377 cells, resized 9 and moved 2, and left 736 nets to route. The targeted route of those nets routed in its first attempt: passes of 6,567, 375, 190, 1 and 0 violations, in about 20 minutes, at a peak of 47,741 MB; it did not stop on DRT-1231 this time. Its extraction read setup +29.0 ps, hold +19.3 ps at SS and +5.1 ps at FF and 9 pins over the slew limit at FF, and ``flow/eco_touch.tcl`` swapped one driver to SLVT. The ECO stage took 2,772 s in all (5,465 s in layout run 11, which needed the full reroute).

Sign-off and own checks
-----------------------

``signoff run signoff/ldm_demapper.toml -j 12`` (signoff-7) and ``make own-checks`` started together at 17:47. The command's last check, ``routing``, ended after 2,491 s. Its figures line::

    figures: bench_cycles_per_cell=49.86 synth_cells=1.3656e+05 die_area_um2=47173 core_area_um2=46236 cell_area_um2=21938 wire_length_um=1.0993e+06 power_mw=64.238 period_ns=1.0047 setup_slack_ns=0.028966 hold_slack_ns=0.005085 timed_endpoints=96944 exceptions=18 excepted_endpoints=1536 max_delays_ns=1
    SIGNOFF FAIL ldm_demapper (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The failed items::

    FAIL  electrical   11 of 13 items passed, 720 s
            fail slew/func/FF: 9 pins over; worst _161434_/C 0.3248 ns (at most 0.32), _161432_/C 0.3247 ns (at most 0.32)
            fail slew/shift/FF: 9 pins over; worst _161434_/C 0.3248 ns (at most 0.32), _161432_/C 0.3247 ns (at most 0.32)

The same pins read 299.9 ps at SS and 307.6 ps at TT. All nine lie on ``net25329``, 54 loads (OR4x1 and AO22x1 inputs over about 50 by 27 um) behind ``wire25330``, a BUFx24 that the ECO stage's ``repair_design`` added (``reports/eco_changes.txt``). The ECO timed that new net on a placement estimate, which read it under the limit; after its route the only step left, ``flow/eco_touch.tcl``, may swap thresholds alone, and its one swap, that buffer to SLVT, left the pins at 324.8 ps. On the final extraction, of the 3,220 signal nets of more than 16 loads, one was over 300 ps, three over 288 ps and five over 256 ps. Commit 8b65b2c adds the step that this run lacked: the ECO splits every net of more than 16 loads that its own cells drive or load, and every such net whose worst pin reads within 10% of the 320 ps limit at SS or FF, into groups of at most 16 with a buffer each; on this run's final database it picked ``net25329`` and the two nets at 297.4 and 290.8 ps and inserted 15 buffers.

The own checks on the final layout::

    insertion at ss   314.5 ps, limit 350.0
    skew at ss         75.0 ps, limit 80.0
    insertion at ff   216.7 ps, skew at ff 53.2 ps (not limited)
    CLOCK TREE PASS
    largest difference from the mean: -27.5 ps, limit 40.0 ps at ss and ff
    PORT INSERTION PASS
    SLVT cells             18336, 11.8 % of standard cells, limit 35 %
    starting utilization    54.2 %, target 54 % within 0.5 points
    SIZE PASS
    SCAN FLUSH PASS
    XPROP PASS

The ECO stage of 8b65b2c on this run's route database (eco-12b, signoff-8)
-------------------------------------------------------------------------

Run eco-12b is ``make signoff`` of a clone of commit 8b65b2c whose build folder is a copy of this run's (``build/flow`` after the GDS stage), started at 18:24 UTC: every stage through the route stage read as up to date by the content of its inputs, which 8b65b2c does not change, and the ECO, final and GDS stages and sign-off ran again. It is not a run from a clean checkout. Its ECO stage repeated eco-12 up to the slew step, where ``eco_slew_near_buffers`` split 162 nets of more than 16 loads that the ECO's cells drive or load and 2 nets within 10% of the limit (516 buffers; on placement estimates for the new nets setup read +36.3 ps against +27.1 ps before). The stage added 893 cells and left 1,254 nets to route; the targeted route routed at the first attempt (passes of 8,109, 605, 423, 6 and 0 violations, 22 min 09 s, peak 47,746 MB), and its extraction read setup +23.6 ps, hold +19.2 ps at SS and +5.0 ps at FF, and no pin over the slew limit at SS or FF. The ECO stage took 3,135 s in all.

The final and GDS stages took 234 s and 145 s. ``signoff run signoff/ldm_demapper.toml -j 12`` (signoff-8) and the own checks started at 19:22 UTC on that layout; their result: SIGNOFF PASS, 29 checks passed, nothing pending, and all five own checks passed, so make signoff ended with status 0 (setup +23.6 ps at SS, hold +5.0 ps at FF and +21.1 ps at SS, no pin over any slew limit, worst register clock pin slew at TT 51.6 ps, routing check with no marker, IR drop 1.18%, power 64.3 mW, cell area 21,998 um2; own checks: insertion 315.3 ps and skew 75.6 ps at SS, port registers within 27.5 ps of the mean, starting utilization 54.2%, SLVT 12.1%). The run's ``make signoff`` ended at 20:01:10 UTC.

Stage times and memory
----------------------

============== ============ ============ ==============
stage          wall time    peak memory  layout run 11
============== ============ ============ ==============
synthesis      203 s        0.7 GB       179 s
floorplan      23 s         0.9 GB       20 s
gpl            2,210 s      2.1 GB       2,305 s
place          297 s        3.2 GB       347 s
repair         172 s        1.9 GB       216 s
cts            638 s        2.9 GB       726 s
grt            2,149 s      5.0 GB       2,269 s
route          3,453 s      47.8 GB      3,575 s
eco            2,772 s      47.7 GB      5,465 s
final          168 s        4.3 GB       236 s
gds            117 s        0.9 GB       161 s
sign-off       2,491 s      not read     2,456 s
============== ============ ============ ==============

Peaks are GNU time's maximum resident size of each stage (``build/flow/reports/stage_usage.txt``).
