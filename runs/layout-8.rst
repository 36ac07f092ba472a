Layout run 8: the release run, from a clean checkout of ca1a3d5
===============================================================

Runs synth-8 to eco-8 and signoff-5 are one ``make signoff SIGNOFF_ARGS=--release`` on a fresh clone of commit ca1a3d5 with ``build`` linked to an empty folder, started at 11:53:47 UTC and left to run to its end. Before it started, the swap files of the earlier session were switched off and removed, so the machine had 47 GB of memory and no swap, and the route stage's ``flow/swap.sh`` set up its own 9 GB file. Every stage ran at 14 threads. Stage times and peak memory are the build folder's ``flow/reports/stage_usage.txt`` (GNU time); used memory and swap were sampled every 30 seconds.

The machine was not the run's alone in its first two hours: one-off probes ran beside synthesis, global placement, placement, repair and the clock tree stage (the session of the cause reading of eco-8a and eco-8a itself at 2 and 4 threads from 11:56 to 12:14, two one-off syntheses from 12:03 to 12:13, and run 8b at 2 threads under ``nice 19`` from 12:17 to 13:45). The global route, route, ECO, final and GDS stages had the machine to themselves. ``make handoff HANDOFF_STAGE=``, which reads the final database and runs no flow stage, ran beside the sign-off command from 16:04 UTC.

Result
------

Every stage summary through the ECO equals layout run 7's to the last digit (``runs/layout-7.rst``):

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-8     -57.2     -5.80     -10.2 / -15.2 136,097    19,925
place-8   -67.8     -6.48     +7.5 / -14.0  138,536    20,441
repair-8  +35.5     0.0       +7.5 / -14.0  138,551    20,444
cts-8     +14.7     0.0       -18.8 / -31.2 151,928    21,491
grt-8     +15.6     0.0       +25.4 / -3.9  154,540    22,007
route-8   +5.7      0.0       +23.7 / -6.4  154,540    22,007
eco-8     +9.8      0.0       +24.1 / +5.0  154,603
========= ========= ========= ============= ========== ============

The final DEF equals layout run 7's line for line below its header, and the two GDS files differ only in the dates of their library and structure records, so the layout picture of the README (drawn from layout run 7's GDS) shows this layout. The detailed router's passes did not all repeat: route-8 took twelve passes (62,950, 11,200, 8,794, 234, 5, 2, 2, 2, 2, 1, 1 and 0 violations) where route-7 took nine, and the ECO's route seven (1,590, 90, 65, 3, 3, 8 and 0) where eco-7's took five; both ended with no violation and the same wires.

Stage times
-----------

============== ============ ============ ============================================
stage          wall time    peak memory  layout run 7
============== ============ ============ ============================================
synthesis      215 s        0.7 GB       296 s
floorplan      24 s         0.9 GB       32 s
gpl            2,792 s      2.1 GB       3,518 s
place          331 s        3.2 GB       330 s
repair         431 s        1.9 GB       365 s
cts            828 s        2.9 GB       714 s
grt            2,682 s      5.1 GB       2,424 s
route          4,287 s      47,804 MB    3,987 s
eco            3,029 s      47,735 MB    2,807 s
final          270 s        4.3 GB       251 s
gds            143 s        0.9 GB       131 s
============== ============ ============ ============================================

The stages add up to 15,033 s (4 h 11 min), and the make reached the sign-off command at 16:04:41 UTC, 4 h 11 min after it started. The router's passes took 20.2, 20.5, 15.1, 7.5 and 0.7 minutes for the first five and seconds each for the rest, 64.9 minutes of detailed routing and 13 h 7 min of CPU; its memory peaked at 47.0 GB in pass 0 and 47.8 GB in pass 1. With 47 GB of memory and the stage's 9 GB swap file, the sampled use of swap peaked at 3.9 GB, during the ECO's route.

Sign-off and own checks
-----------------------

The sign-off part of the make, ``signoff run signoff/ldm_demapper.toml -j 8 --release``, started at 16:04:41 UTC and ended at 16:58:18 UTC (54 min; the routing check was the last, at 3,207 s, with the hand-off views beside it). Its lines (``build/signoff.log``, notes left out, as they are those of signoff-4, and the lock line left out, see below)::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  structure    6 of 6 items passed, 82 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  bench        14 of 14 items passed, 91 s
    PASS  grid         7 of 7 items passed, 107 s
    PASS  coverage     3 of 3 items passed, 173 s
    PASS  crossings    5 of 5 items passed, 235 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  macros       11 of 11 items passed, 709 s
    PASS  lvs          7 of 7 items passed, 763 s
    PASS  electrical   13 of 13 items passed, 1027 s
    PASS  parasitics   3 of 3 items passed, 1029 s
    PASS  slack        36 of 36 items passed, 1035 s
    PASS  corners      11 of 11 items passed, 1035 s
    PASS  gatesim      20 of 20 items passed, 1052 s
    PASS  power        4 of 4 items passed, 1161 s
    PASS  ir           2 of 2 items passed, 1459 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  mutants      2 of 2 items passed, 1648 s
    PASS  rtl          7 of 7 items passed, 1749 s
    PASS  exceptions   3 of 3 items passed, 2141 s
    PASS  clocks       16 of 16 items passed, 2142 s
    PASS  constrained  19 of 19 items passed, 2142 s
    PASS  sdc          21 of 21 items passed, 2142 s
    PASS  routing      6 of 6 items passed, 3207 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ldm_demapper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The verdict is SIGNOFF PASS with exit status 0, and every figure of ``report.json`` equals signoff-4's (setup +9.8 ps func SS, +73.4 ps shift SS, hold +2.2 ps at FF and +23.8 ps at SS, 154,603 placed cells, 1,114,265 um of wire, 1,837,436 vias, 0 router violations, 63.88 mW, IR drop 1.25% or 8.75 mV); the record check compared them with ``runs/signoff.csv`` and passed. The lock check was not made in this run: it gave N/A because the locked files that it compares with cannot be reached from the folder of the fresh clone, and it is not counted among the 28 passed. Run at the same commit in the project's working folder, ``signoff run signoff/ldm_demapper.toml --only lock`` passed (2 of 2 items), as it did in signoff-4.

Own checks
----------

``make own-checks`` then ran on the same final layout from 16:58 to 17:07 UTC (``build/check-*.log``), and every figure equals layout run 7's:

- scan flush: all 16 chains traced on the final netlist and shifted through in Verilator, 3,010 cycles at 10 ns. PASS.
- reset in four states: every control output known after both resets at their minimum length, the status register read at 0x0010. PASS.
- port insertion: 537 port registers, largest difference from the mean arrival 26.8 ps against 40 ps, at SS and FF on the extraction. PASS.
- clock tree: ``core_clk`` insertion 315.4 ps at SS (limit 350 ps) and 217.5 ps at FF; skew 84.5 ps at SS against 80 ps, 64.5 ps at FF. FAIL, on the three early write data registers that eco-8a reads.
- size: SLVT 12.2%; 154,603 placed standard cells within the planned 155,000 +-10%; starting utilization 54.6% against 54% within 0.5 points. FAIL on the utilization, which run 8b reads.

So ``make signoff`` ended with exit status 2 at 17:07:54 UTC, 5 h 14 min 6 s after it started (GNU time: 586% of a core on average, 48.95 GB maximum resident set). ``make handoff HANDOFF_STAGE=`` (beside the sign-off command, 428 s) wrote every view, and its check passed with the figures of layout run 7: 538 ports, the Liberty setup and hold within 0.01 ps and clock-to-output within 0.80 ps of the block's own timing, ``core_clk`` port registers at a mean of 264.2 ps and a window of 49.9 ps at SS. ``make check-handoff-rejects`` rejected each of its five bad views for its reason.
