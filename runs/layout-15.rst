Layout run 15: make route of 79a8f49, then make signoff of d5b7f0f, in one clone and build folder
================================================================================================

Layout run 15 ran on a new machine (15 cores, 47 GB of memory, the route stage's 9 GB swap file from ``flow/swap.sh``) whose build folders from earlier runs were gone. It is ``make route`` on a fresh clone of commit 79a8f49 with ``build`` linked to an empty folder, started at 16:46:51 UTC on 2026-12-28, and then, in the same clone and build folder, ``make signoff`` of commit d5b7f0f, started at 21:04:26 UTC once the route stage had ended. Commit d5b7f0f changes only the ECO stage's scripts (``flow/eco_apply.tcl``, ``flow/eco_procs.tcl``, ``flow/eco_route.tcl``) against 79a8f49, so every stage through the route stage read as up to date by the content of its inputs, and the ECO stage was the first to run at d5b7f0f. Every flow stage ran at 14 threads. CI (``.ci/run`` on a clone of d5b7f0f under ``nice 19``) ran beside the route stage's first pass and ended with ``ci: passed`` (flow job 971 s).

Result
------

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-15    -119.1    -3.34     -8.4 / -14.8  137,524    20,103
place-15  -76.2     -2.33     +8.7 / -13.9  139,886    20,590
repair-15 +19.5     0.0       +8.7 / -13.9  139,886    20,591
cts-15    +20.4     0.0       -13.7 / -22.9 154,511    21,748
grt-15    +15.4     0.0       +26.6 / +7.5  157,006    22,222
route-15  -20.6     -0.24     +19.8 / +1.5  157,006    22,222
========= ========= ========= ============= ========== ============

Every summary from gpl-15 to grt-15 equals layout run 14's, and the route stage's router passes ended with the same counts as in layout run 14 (63,182, 10,408, 8,495, 242, 7 and 0 violations) on the same 1,842,530 vias. The route-15 row is the ECO stage's first line, as in layout run 14: the route stage's wires on the ECO stage's extraction. The flow is therefore repeatable on this machine at 14 threads, and layout run 14's findings on the routed database hold for this one.

This machine is slower in detailed routing than layout run 14's. Stage wall times (``build/flow/reports/stage_usage.txt``): synthesis 373 s, floorplan 40 s, global placement 2,712 s, placement 467 s, repair 209 s, tree 1,163 s, global route 2,768 s and route 7,705 s (peak 47,790 MB), against 4,596 s for the route stage of layout run 14. The router's pin access took 12 min 13 s (7 min 45 s in layout run 14) and its passes 1 h 53 min (65 min 48 s), of which the first two took 36 min 19 s and 35 min 10 s; up to 2.2 GB of swap was in use during the second pass.

The ECO stage
-------------

The stage's threshold swaps, clock skew buffers and slew split repeated eco-14b line for line (``runs/layout-14.rst``): 103 setup swaps to SLVT (-20.6 to +1.8 ps), 2 hold and 3 slew driver swaps, two skew buffers (core_clk skew at SS 99.3 to 70.2 ps), 26 buffers on the 3 nets with a pin over the slew limit and 90 on 20 nets within 10% of it, and one sizing round of +15.2 ps on estimates and -2.9 ps on the extraction, undone. The new useful skew step of d5b7f0f found no register that it could delay::

    eco useful skew: 2 endpoints under 10.0 ps, 0 registers on 0 drivers (refused: arrival 0 hold 2 launch 0 clock 0), 0 buffers; WNS 1.8 to 1.8 ps, skew 70.2 ps at SS, worst hold 2.3 ps

Both capture registers of the endpoints under +10 ps have an input with less hold slack than the step's 30 ps (its 10 ps guard and the 20 ps taken for a buffer). The step does not say which input; whether it is the scan input, whose hold the hold repair after the step could mend, has not been read. So the ECO entered its detailed route with setup +1.8 ps, as eco-14b did.

The stage added 137 cells (2 skew, 116 slew and 1 hold buffer) and left 180 nets to route, of which 43 had wires to destroy; setup +1.8 ps, hold +23.7 ps at SS and +5.2 ps at FF, and no pin over the slew limit, all on the extraction with the new nets on placement estimates. Its first targeted route ran pin access in 12 min 10 s, and in its first pass, between 60 and 70% of the workers, it printed::

    [ERROR DRT-1231] Pin ring.table_entry\[158\]$_SDFFE_PN0P_/SE does not have access point

the same pin as in layout run 14 and eco-14b. The step of d5b7f0f then moved that flip-flop by one site along its row, destroyed the wires of its 5 nets, made their global route again and started the second targeted route at about 22:16 UTC::

    eco route attempt 1: DRT-1231, 1 of 1 cells moved (ring.table_entry\[158\]$_SDFFE_PN0P_ by 1 sites), wires of 5 nets destroyed
    eco route attempt 2: repaired nets, 1 cells moved

The second targeted route ran pin access in 13 min 48 s and started its first pass with the 991
violations that the first attempt had left, then read 14,065 violations at 30% of its workers and
26,817 at 70%, the profile of a route of every net (the route stage read 12,769 at 30% and 25,458 at
60%), against 600 and 991 in the first attempt. The run was stopped at 22:48 UTC in that pass, so
layout run 15 has no ECO database and no sign-off. The stage's log is ``build/flow/logs/eco.log`` of
this run; the figures above are read from it.

Findings
--------

- The second attempt ran in the OpenROAD process in which the first had stopped, and routed as if no
  net had wires. A stopped detailed route leaves the database's wires unusable for another route in
  the same process, so the earlier fallbacks of the stage in that process (layout runs 9 and 11,
  eco-14 and eco-14b) were routes of every net whatever they were meant to be.
- Cause of DRT-1231 on ``ring.table_entry[158]/SE``, read from the router's source (its worker's net
  set-up) and from the route stage's database of this run: the pin's 1.02 um M2 strip runs from
  x = 130.675 to 131.693 um, with M1 at both ends, and its access point in the database lies at
  x = 130.689 um. The net of the pin (``net24842``, 40 scan enable loads) keeps its wires in the
  ECO's route, and one of its M2 wires ends on the strip at x = 131.670 um, which is 33 x 7 global
  routing cells of 0.570 um: an edge of the router's first-pass worker grid of 7 x 7 cells. The
  worker to the right of that edge takes the pin into the net because a wire end of the net inside
  the worker lands on it, finds none of the pin's access points inside the worker, and stops. The
  route stage met no such case, since no net had wires when its first pass ran. The move of the cell
  in this run's ECO destroyed that net's wires as well, which removes the cause; whether the second
  attempt would then have routed is not known, since it ran on unusable wires.
