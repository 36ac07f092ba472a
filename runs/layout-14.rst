Layout run 14: make signoff from a clean checkout of 9d4554b
============================================================

Runs gpl-14 to eco-14 are one ``make signoff`` on a fresh clone of commit 9d4554b with ``build`` linked to an empty folder (15 cores, 47 GB of memory, the route stage's 9 GB swap file from ``flow/swap.sh``), started at 03:25:25 UTC on 2026-12-28. Commit 9d4554b is the RTL of a014283, whose output unit serves the lanes in turn, with the bench run ``test=order`` and the tree stage's copy names of its own (``runs/layout-13.rst``). Every flow stage ran at 14 threads. CI (``.ci/run`` on a clone of 9d4554b under ``nice 19``) ran beside synthesis and global placement and ended with ``ci: passed``; probe cts-13p ran beside synthesis and the start of global placement.

Result
------

========= ========= ========= ============= ========== ============
run       WNS (ps)  TNS (ns)  hold SS/FF    cells      area (um2)
========= ========= ========= ============= ========== ============
gpl-14    -119.1    -3.34     -8.4 / -14.8  137,524    20,103
place-14  -76.2     -2.33     +8.7 / -13.9  139,886    20,590
repair-14 +19.5     0.0       +8.7 / -13.9  139,886    20,591
cts-14    +20.4     0.0       -13.7 / -22.9 154,511    21,748
grt-14    +15.4     0.0       +26.6 / +7.5  157,006    22,222
route-14  -20.6     -0.24     +19.8 / +1.5  157,006    22,222
========= ========= ========= ============= ========== ============

The summaries of gpl-14 to repair-14 equal those of layout run 13, and cts-14 equals probe cts-13p, which ran at 6 threads. The route-14 row is the ECO stage's first line, the route stage's wires on the ECO stage's extraction, with 75 pins over the slew limit at SS and 74 at FF.

Setup lost 36 ps from global route to the extraction of the routed block (grt-14 +15.4 ps, route-14 -20.6 ps on 27 endpoints), against a gain of 1.1 ps in layout run 12. The worst global-route paths start at the lanes' ``start.prefetched`` registers (+15.4 ps) and at the new ``group_served`` copies of the output unit (+28.7 ps to ``llr_output.rounded[196]``).

Detailed route
--------------

Pin access took 7 min 45 s. The router's passes ended with 63,182, 10,408, 8,495, 242, 7 and 0 violations, on 1,842,530 vias, in 65 min 48 s. The stage took 4,596 s against 3,453 s in layout run 12, and its peak was 47,841 MB with the swap file in place (up to 2.8 GB of swap in use).

The ECO stage
-------------

On the routed extraction, ``flow/eco.tcl`` made 103 setup swaps to SLVT (-20.6 to +1.8 ps), 2 hold swaps and 3 slew driver swaps. ``flow/eco_apply.tcl`` found a ``core_clk`` skew of 99.3 ps at SS and buffered two sinks (70.2 ps); its slew repair cleared the 137 pins over the limit, and the split of nets of more than 16 loads that the ECO's cells drive picked 135 nets and inserted 403 buffers, with no net within 10% of the limit; hold repair added one buffer (FF hold +5.2 ps). The stage added 599 cells and left 767 nets to route, at setup +1.8 ps on placement estimates for the new nets. The targeted route stopped about 9 minutes into its first pass with DRT-1231 on ``ring.table_entry[158]$_SDFFE_PN0P_/SE``, a scan enable pin of a flip-flop that no repair touched, as in layout runs 9 and 11. The stage then destroyed the wires of all 157,522 signal nets, kept the global route's guides and routed the whole block again.

The run was in that full reroute at 08:10 UTC, when this record was written; its result is not yet known.
