Layout run 17: make signoff of ac98c08 from a clean checkout (running)
======================================================================

Layout run 17 is ``make signoff`` of commit ac98c08 in a fresh clone with ``build`` linked to an empty
folder, started at 14:34 UTC on 2026-12-29 on the machine of layout runs 15 and 16, at 14 threads.
Other work shared the machine at low priority for part of it: CI on a clone of 43c2ea7 under
``nice 19`` and ``make handoff`` of layout run 16 (8 threads, about 9 minutes).

This record was written while the run was in the ECO stage's detailed route, at about 19:45 UTC. It
has no ECO result and no sign-off yet.

Stages so far
-------------

Wall times from ``build/flow/reports/stage_usage.txt``:

========== ========= ==========
stage      wall (s)  peak (MB)
========== ========= ==========
synth      362       749
floorplan  31        921
gpl        2,324     2,109
place      379       3,216
repair     140       1,935
cts        954       2,960
grt        2,419     5,109
route      7,771     47,787
eco-apply  2,397     22,853
========== ========= ==========

Synthesis to the end of eco-apply took 4 h 40 min. The synthesized netlist equals layout run 15's
byte for byte, and the summaries of gpl, place, repair, cts and grt and the eco-apply summary equal
those of layout runs 15 and 16 (compared with ``cmp`` and ``diff`` against the build folder of those
runs): global route +15.4 ps, hold +26.6 ps at SS and +7.5 ps at FF. The route stage's router passes
ended with 63,182, 10,408, 8,495, 242, 7 and 0 violations, as in layout runs 14 and 15. The eco
stage's boundary scan listed the same 113 nets (9,245 wire points on worker edges), and its first
route attempt had started.

So through eco-apply this clean run repeats the build of layout run 16, which
``runs/layout-16.rst`` describes, at the same thread count.
