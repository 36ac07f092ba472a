Layout run 16: the ECO stage and sign-off of ac98c08 on layout run 15's route database
========================================================================================

Layout run 16 is ``make signoff`` of commit ac98c08 in layout run 15's clone and build folder
(``runs/layout-15.rst``), started on 2026-12-29 on the same machine after a restart, whose build
folder had survived while the clone had not. The clone was made again from the repository at
9c70f15 with ``build`` linked to that folder, and then moved to ac98c08. Every stage through the
route stage read as up to date by the content of its inputs, so the route database is layout run
15's: ``make route`` of 79a8f49 from a clean checkout, whose build inputs through the route stage
ac98c08 does not change. The new ``eco-apply`` stage ran first (``make eco-apply``, started at
03:17 UTC from the working tree whose flow files were then committed unchanged as ac98c08), and
``make signoff`` of ac98c08 followed at 03:59 UTC, when it ended. Every flow stage ran at 14 threads. This
is therefore no run from a clean checkout of one commit: the stages up to the route are of
79a8f49, and the ECO stage and everything after it of ac98c08. CI (``.ci/run`` on a clone of
ac98c08, empty HOME, under ``nice 19``) ran beside the eco-apply stage and passed (flow job 936 s).

The ECO stage
-------------

eco-apply (2,520 s, peak 22.9 GB) repeated layout run 15's ECO line for line up to its useful skew
step: 103 setup swaps (-20.6 to +1.8 ps), 2 hold and 3 slew driver swaps, two skew buffers, and
116 slew buffers. With the scan input no longer counted, the useful skew step now took both
registers under +10 ps, on one leaf driver::

    eco useful skew: 2 endpoints under 10.0 ps, 2 registers on 1 drivers (refused: arrival 0 hold 0 launch 0 clock 0), 1 buffers; WNS 1.8 to 13.9 ps, skew 70.2 ps at SS, worst hold 2.3 ps

The hold repair after it added one buffer (FF hold 2.3 to 5.2 ps). The stage added 138 cells and
left 182 nets to route, with setup +13.9 ps, hold +23.7 ps at SS and +5.2 ps at FF and no pin over
the slew limit, the new nets on placement estimates.

The eco stage (4,611 s, peak 47.7 GB) listed the nets whose route-stage wires end on a worker edge
of the router's first three passes over a pin of their own net, and destroyed their wires::

    eco boundary nets: 9245 wire points on worker edges of the first three passes, 113 nets with one on a pin of their own

``net24842``, the net of ``ring.table_entry[158]/SE``, is among them. The first attempt routed the
182 repaired nets and the 113 listed nets with no DRT-1231: pin access 13 min 09 s, then passes of
23:20, 21:54, 1:52, 1:25 and 0:07 (min:s) with 2,476, 287, 156, 7 and 0 violations, 48 min 41 s in
all. On the stage's extraction of the routed database setup read +13.1 ps, hold +23.7 ps at SS and
+5.1 ps at FF, with no pin over the slew limit, and the threshold touch had nothing to swap::

    detailed route: repaired nets, 113 nets with a wire end on a worker edge, attempt 1
    routed   setup WNS    13.1 ps TNS       0.0 ps endpoints     0  hold ss   23.7 ps  hold ff    5.1 ps  slew ss    0  slew ff    0
    cells 157144, SLVT 19611 (12.5 %)

The final stage took 531 s and the GDS stage 210 s. The final stage's report reads setup +13.14 ps
at ``lanes[1].lane.stage1_metric[225]``, the register that the useful skew buffer delays.

Sign-off (signoff-10)
---------------------

``make signoff`` found every stage up to date after the GDS and ran ``signoff`` and the own checks
side by side from 05:29 UTC. ``signoff`` (version 1.6d) ended at 06:46 UTC with::

    SIGNOFF PASS ldm_demapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make signoff`` ended with status 0, 3 h 29 min after the eco-apply stage began. Figures from
``build/signoff/ldm_demapper/report.json`` and the check lines of ``build/signoff.log``:

- slack: setup +13.1 ps at SS in the func mode (``lanes[1].lane.slot_ready[1]`` to
  ``lanes[1].lane.stage1_metric[225]``), +113.2 ps in shift, +191.9 ps at TT and +240.8 ps at FF;
  hold +24.6 ps at SS, +12.5 ps at TT and +5.1 ps at FF in both modes.
- electrical: no pin over a limit; worst slew 306.6 ps at SS, 272.8 ps at TT and 282.0 ps at FF
  against 320 ps, worst load 20.3 fF against 23.04 fF.
- clocks: 16 of 16; worst register clock pin slew at TT 53.7 ps against 60 ps; ``core_clk`` port
  register skew 34.8 ps at SS against 50.2 ps.
- routing: no marker, 1.096 m of signal wire on M2 to M7 and 1,843,966 vias; drc passes with no
  violation; lvs passes.
- ir: 1.23% (8.61 mV) on VSS and 1.13% on VDD, static, with ideal supplies at the M9 pins.
- power: 63.96 mW at TT, of which the SRAMs 36.48 mW.
- size: 157,144 placed standard cells, cell area 22,027 um2, die 47,173 um2; 136,857 synthesized
  cells by the command's count (136,865 in the synthesis report).
- bench: all runs pass, 49.86 cycles per cell in the workload run and at most 6 later cells leaving
  first in the order run; line and branch coverage 98.7% and 98.0%.
- mutants: 28 of 30 over all modules and 18 of 20 in control logic caught, above both bars. The
  survivors over all modules are the ``handshake.configured`` mutant, as in earlier runs, and mutant
  29, ``lanes[1].lane.burst_upper[3]`` stuck at 0 in ``issue_index``, whose equivalence proof left
  an empty log under its 20 s CPU limit in this run and which therefore counts as survived. The
  mutants run of CI on a clone of ac98c08 (same RTL, same draw) proved the same mutant equivalent
  and drew a 30th, so the two runs differ in that one decision.
- record: 17 of 17 items passed against ``runs/signoff.csv``.

Own checks (``build/own-checks.log``), all five passing:

- clock tree: ``core_clk`` insertion 312.6 ps and skew 69.7 ps at SS (limits 350 and 80 ps);
  210.6 ps and 48.8 ps at FF.
- port insertion: 537 port registers within 34.8 ps of the mean at SS and FF (limit 40 ps).
- size: 157,144 placed cells against the planned 155,000 (within 10%), SLVT 12.5% (limit 35%),
  starting utilization 54.2%, core 235.548 x 196.290 um (1.2000:1).
- scan flush: all 16 chains shifted through on the final netlist.
- reset in four states: every control output known and the status register read at 0x0010.

The layout picture of this run is ``doc/layout-16.png``, drawn by ``make layout-picture`` from its
GDS.

Conclusion
----------

The layout of the RTL that serves the lanes in turn (commit a014283 and later) is signed off:
SIGNOFF PASS with 29 checks passed and nothing in ``signoff/pending``, and every own check passing.
It is not one run from a clean checkout of one commit: the stages through the route are of
79a8f49 (layout run 15), whose build inputs to that point ac98c08 leaves unchanged, and the ECO
stage, final, GDS and sign-off are of ac98c08 on that build folder.

The boundary scan lists every net with a wire point on a worker edge of the first three passes over
a pin of its own, 113 nets here; which of them the router would have stopped on, apart from
``net24842``, was not tested, so the list may be longer than it needs to be. The useful skew step
delays ``lanes[1].lane.stage1_metric[225]``, and that register remains the setup endpoint at sign-off
(+13.1 ps).

Hand-off views
--------------

``make handoff HANDOFF_STAGE=`` on this run's final database, in the main checkout with ``build``
linked to the run's build folder, wrote every view and ended with ``HANDOFF PASS`` (about 9 minutes,
beside the synthesis of another run). Its check compared 606 setup and 606 hold figures at each
corner within 0.01 ps and 460 clock-to-output figures within 0.57 ps; against the block's OCV
derates the models are up to 25.7 ps optimistic at SS and 15.2 ps at FF. The insertion report gives
``core_clk`` at 500 port registers a mean of 256.1 ps and a window of 48.2 ps at SS (173.7 ps and
35.1 ps at FF), and ``ring_clk`` at 37 port registers 81.4 ps and 7.6 ps at SS. ``make
check-handoff-rejects`` then rejected all five bad views. The views are build outputs and are not
committed.
