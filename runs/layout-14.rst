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
eco-14    -16.6     -0.03     +22.8 / +3.4  157,605
========= ========= ========= ============= ========== ============

The summaries of gpl-14 to repair-14 equal those of layout run 13, and cts-14 equals probe cts-13p, which ran at 6 threads. The route-14 row is the ECO stage's first line, the route stage's wires on the ECO stage's extraction, with 75 pins over the slew limit at SS and 74 at FF.

Setup lost 36 ps from global route to the extraction of the routed block (grt-14 +15.4 ps, route-14 -20.6 ps on 27 endpoints), against a gain of 1.1 ps in layout run 12. The worst global-route paths start at the lanes' ``start.prefetched`` registers (+15.4 ps) and at the new ``group_served`` copies of the output unit (+28.7 ps to ``llr_output.rounded[196]``).

Detailed route
--------------

Pin access took 7 min 45 s. The router's passes ended with 63,182, 10,408, 8,495, 242, 7 and 0 violations, on 1,842,530 vias, in 65 min 48 s. The stage took 4,596 s against 3,453 s in layout run 12, and its peak was 47,841 MB with the swap file in place (up to 2.8 GB of swap in use).

The ECO stage
-------------

On the routed extraction, ``flow/eco.tcl`` made 103 setup swaps to SLVT (-20.6 to +1.8 ps), 2 hold swaps and 3 slew driver swaps. ``flow/eco_apply.tcl`` found a ``core_clk`` skew of 99.3 ps at SS and buffered two sinks (70.2 ps); its slew repair cleared the 137 pins over the limit, and the split of nets of more than 16 loads that the ECO's cells drive picked 135 nets and inserted 403 buffers, with no net within 10% of the limit; hold repair added one buffer (FF hold +5.2 ps). The stage added 599 cells and left 767 nets to route, at setup +1.8 ps on placement estimates for the new nets. The targeted route stopped about 9 minutes into its first pass with DRT-1231 on ``ring.table_entry[158]$_SDFFE_PN0P_/SE``, a scan enable pin of a flip-flop that no repair touched, as in layout runs 9 and 11. The stage then destroyed the wires of all 157,522 signal nets, kept the global route's guides and routed the whole block again.

The full reroute did not converge. Its passes ended with 66,980, 14,262, 12,143, 4,109, 3,840 and then 3,838 violations in every pass up to the router's bound of 20, and from the sixth pass on each pass took under a second, so the router found nothing it would rip up. The stage took 7,935 s and ended with status 0, with the violations left in the database::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0     85      0     26      0      4      0      2      0
    EOL                  0     85      0     56      0     34      0      6      0      4      0      1
    Metal Spacing        1     99      0    132      0     26      0      4      0      5      0      1
    Short                0    752     21    435      5    397      6     84      1    137      0      6
    eolKeepOut           0    819      0    238      0    267      0     48      0     48      0      3

Of the 3,838 markers in ``reports/eco_route_drc.rpt``, 1,954 involve a net of the ECO's slew split (``eco_slew_net_*``) and 1,154 a net numbered 27,000 or above, which the ECO's repairs name; 121 involve a supply net. They lie over the whole block, about half of them in its north-east quarter. Many are shorts on M2 that repeat every 4 um along one track between an original net and a net of the split (for example ``net7190`` and ``net27161`` at y 97.85 um). The full reroute served layout runs 9 and 11, which had no slew split; this is its first run with the split's 403 buffers, and why the router leaves these markers untouched has not been found.

The extraction after the reroute read setup -16.5 ps on 3 endpoints, hold +22.8 ps at SS and +3.4 ps at FF, and no pin over the slew limit; ``flow/eco_touch.tcl`` made 9 setup swaps and left -16.6 ps. The final stage (239 s) and the GDS stage ran, and ``make signoff`` went on to ``signoff`` and the own checks at about 08:45 UTC. With routing violations and a setup miss in its database this layout cannot pass sign-off; the command's routing check was still running at 09:20 UTC, when this record was written.

By then ``signoff run signoff/ldm_demapper.toml -j 12`` (signoff-9) had passed 20 checks, among them bench (15 of 15, the order run included), mutants, gatesim, equiv, lvs, drc, electrical, power, ir and rtl, and failed one::

    FAIL  slack        35 of 36 items passed, 1295 s
            fail setup/func/SS: -0.016558 ns (at least 0), lanes[1].lane.slot_ready[1]$_SDFF_PN0_/QN to lanes[1].lane.stage1_metric[225]$_DFF_P_/D; 3 of 48241 endpoints miss, by 0.02691 ns in all

The drc check passed with the router's 3,838 markers in the layout; the command notes that its deck ran on 96 of the die's 480 windows, so that pass does not show that the markers are gone. The command ended at 09:45 UTC::

    PASS  routing      6 of 6 items passed, 3291 s
    FAIL  record       14 of 16 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_overtaken_max
            fail setup_slack_ns: -0.016558, recorded as 0.009828 (within 0.0201)
    SIGNOFF FAIL ldm_demapper (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

The routing check passed although the router's report lists 3,838 markers; the two reports have not been compared. The record check fails on the setup figure and on the order run's new figure ``bench_overtaken_max`` (6), which ``runs/signoff.csv`` does not hold because no signed-off run has written it yet. Power read 64.0 mW, cell area 22,111 um2 and FF hold +3.2 ps. The own checks were not read before this record was written.

The ECO stage of 3e11327 on this run's route database (eco-14b)
---------------------------------------------------------------

Run eco-14b is ``make signoff`` of a clone of commit fdb9642 (the ECO stage of 3e11327) whose build folder is a copy of this run's, started at 14:34 UTC. Every stage through the route stage read as up to date by the content of its inputs, and the ECO stage ran again at 14 threads. It is not a run from a clean checkout, and it was stopped at 16:09 UTC in the third pass of the ECO's full reroute, so it has no sign-off.

Commit 3e11327 changes the ECO's slew step. The routed extraction of this run has its 75 pins over the slew limit at SS on 4 nets of 45 to 130 loads (``net8615``, 130 loads behind ``place8615``, a BUFx10; ``net4683``, 86; ``net9027``, 71; ``net4557``, 45), each behind one buffer of the placement stage. In eco-14 the stage ran ``repair_design`` first, which inserted 175 buffers in 143 nets, and then split every one of its new nets of more than 16 loads (403 buffers). The stage now splits the nets with a pin over the limit first and runs ``repair_design`` only on what is left over it. Its sizing rounds, judged on the extraction, now aim at +10 ps instead of 0.

What the stage printed, with the same threshold swaps and skew buffers as eco-14::

    eco slew buffers round 1: 3 nets with a pin over the limit, 26 buffers, pins over the limit after 0 at SS and 0 at FF
    eco slew near the limit: 0 nets of more than 16 loads added by the ECO, 20 within 10% of 320 ps, 90 buffers
    eco setup round 1: WNS -2.9 ps on the extraction (15.2 ps on estimates, 1.8 ps before)
    eco setup round 1 undone: 1 cells back to their masters, WNS 1.8 ps
    hold     setup WNS     1.8 ps TNS       0.0 ps endpoints     0  hold ss   23.7 ps  hold ff    5.2 ps  slew ss    0  slew ff    0
    threshold swaps 108; cells added 137 (2 skew, 116 slew and 1 hold buffers by insert_buffer), resized 0, moved 0; nets to route 180

``repair_design`` did not run, since the split left no pin over the limit. The ECO added 137 cells and left 180 nets to route, against 599 cells and 767 nets in eco-14. The one sizing round read +15.2 ps on its estimates and -2.9 ps on the extraction, so it was undone, and setup before the route stays +1.8 ps on the same all-SLVT path as in eco-14.

The targeted route ran pin access in 6 min 33 s and stopped in its first pass on the same pin as in eco-14::

    [ERROR DRT-1231] Pin ring.table_entry\[158\]$_SDFFE_PN0P_/SE does not have access point

The two ECO inputs share the route stage's database but differ by 462 added cells, and both stops are on this pin. In the route stage's final DEF the pin is one of 70 loads of ``net24842``, a branch of the scan enable tree behind ``wire24842``. A one-off OpenROAD session on this run's ``eco_placed.odb`` read it as one of 39 loads of ``net24842``, now driven by ``load_slew24843``. So the ECO's slew split touched that net, and it was among the nets to route. Why its pin has no access point has not been found. The full reroute that followed read 64,015 violations after its first pass (20 min 53 s, peak 47,058 MB) and 11,591 after its second, against 66,980 and 14,262 in eco-14 and 46,363 and 9,499 in eco-11. It was stopped in its third pass. Whether it converges with the smaller ECO is not known.
