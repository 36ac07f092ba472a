Layout run 13: make signoff of ada5fa4, stopped in the tree stage
=================================================================

Runs gpl-13 to repair-13 are one ``make signoff`` on a fresh clone of commit ada5fa4 with ``build`` linked to an empty folder, started at 02:25 UTC on 2026-12-28 on a new machine (15 cores, 47 GB of memory, no swap). Commit ada5fa4 is the first layout of the RTL of a014283, whose output unit serves the lanes in turn. Every stage ran at 14 threads, and CI (``.ci/run`` on a clone of ada5fa4 under ``nice 19``, ``ci: passed``) ran beside synthesis and global placement.

Result
------

========== ========= ========= ============= ========== ============
run        WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========== ========= ========= ============= ========== ============
gpl-13     -119.1    -3.34     -8.4 / -14.8  137,524    20,103
place-13   -76.2     -2.33     +8.7 / -13.9  139,886    20,590
repair-13  +19.5     0.0       +8.7 / -13.9  139,886    20,591
cts-13p    +20.4     0.0       -13.7 / -22.9 154,511    21,748
========== ========= ========= ============= ========== ============

Synthesis gave 136,865 cells with 23,178 flip-flops and 24,909 um2 with the macros (layout run 12: 136,560 cells). The mapping moved with the edit, as it does with any RTL change: the worst paths of gpl-13 run from ``lanes[0].lane.stage3_next_target[2]`` to ``stage4_centre_low[22]`` (-119.1 ps), not through the output unit, and repair met setup with +19.5 ps against +42.6 ps in layout run 12.

The tree stage stopped
----------------------

The tree stage ended at once with::

    clock gates made SLVT: 0
    SRAM clock pins taken off the tree: 8
    Error: cts.tcl, 60 invalid command name "NULL"

``flow/clock_gate_split.tcl`` clusters the registers of each clock gate again and gives every cluster after the first a copy of the gate. The placement stage (``flow/clock_gate_copies.tcl``) had already made copies of each gate, named ``G_leaf_k`` with nets ``N_leaf_k``, and the tree stage named its own copies the same way. Where the first cluster of a gate that had placement copies no longer fitted one cluster after repair's legalization, the new copy's name was taken, ``odb::dbNet_create`` returned NULL, and the next command on that net stopped the stage. The earlier netlists never had such a split on a gate with placement copies, so the names never met. Commit 9d4554b names the tree stage's copies ``G_split_k`` and ``N_split_k`` and stops with a message if odb still refuses a name. Its commit message says that the gates of at least ten gated nets split; that count was wrong, as the ten were only the first gates found to have a placement copy named ``_leaf_1``. Probe cts-13p, below, added five copies.

Probe cts-13p ran ``flow/cts.tcl`` of 9d4554b on this run's ``repair.odb`` by hand at 6 threads, beside the first part of layout run 14, so its figures are not those of a 14-thread stage. It added 5 gate copies and 272 ungated leaf buffers on 1,551 leaf nets, and the leaf sizing stepped up 402, 36, 2 and then fewer drivers in its passes (worst clock pin slew on placement estimates 67.6 ps before, 50.0 ps after the fourth pass). The stage ended with status 0, at +20.4 ps of setup and -13.7 / -22.9 ps of hold at SS and FF, which the global route stage repairs.

What was not run
----------------

Nothing of this run after the repair stage was kept. Layout run 14 is ``make signoff`` of 9d4554b from a new clone in an empty build folder.

============== ============ ============ ==============
stage          wall time    peak memory  layout run 12
============== ============ ============ ==============
synthesis      249 s        0.7 GB       203 s
floorplan      29 s         0.9 GB       23 s
gpl            2,310 s      2.1 GB       2,210 s
place          270 s        3.2 GB       297 s
repair         142 s        1.9 GB       172 s
============== ============ ============ ==============
