Layout run 19: make signoff of 5cd9339 from a clean checkout
============================================================

Layout run 19 is ``make signoff`` of commit 5cd9339 in a fresh clone with ``build`` linked to an
empty folder, started at 00:54 UTC on 2026-12-31 on a new machine of the same kind (15 cores, 48
GB), at 14 threads. It is the first layout of the block with the router rules of 3a3fee9 to 5cd9339:

* the flow's own technology LEF (``flow/tech_lef.py``), whose end-of-line keep-outs reach the
  adjacent track on M4 to M7, count the 18 nm ends on M1, and which has a minimum step on M1;
* pin access and both detailed routes keep a via's M1 pad inside the cell pin
  (``flow/route_settings.tcl``);
* an M4 obstruction over each supply via stack's off-track M4 pad and the track wire that it cuts
  into, beside the M3 keep-outs of layout run 18 (``flow/pdn_keepouts.tcl``).

Its effect on the kit's reference flow's gcd example is run rules-1 (``rules-1.rst``).

Floorplan
---------

The floorplan log reports 25,938 M3 keep-outs and 29,232 M4 keep-outs, 22,755 of which are
widened across to a track. Synthesis reports 136,865 cells and 24,909.4 um2, the cell count of
layout run 18's synthesis report, since the RTL and the synthesis script are the same.

Stages to the detailed route
----------------------------

Wall times from ``build/flow/reports/stage_usage.txt`` (global placement ran beside CI's run of
5cd9339 under ``nice 19``):

========== ========= ==========
stage      wall (s)  peak (MB)
========== ========= ==========
synth      375       750
floorplan  96        1,068
gpl        2,675     2,113
place      420       3,203
repair     180       1,936
cts        1,203     2,964
grt        2,602     5,164
========== ========= ==========

The summaries of gpl-19 to cts-19 equal those of layout run 18 figure for figure (placed cells,
SLVT share, cell area, setup and hold), so the rules change nothing before global routing. At the
end of the global route stage (grt-19): 157,013 placed cells, SLVT share 12.4%, cell area
22,225 um2, setup +10.1 ps, hold +26.0 ps at SS and +7.1 ps at FF (grt-18: +15.4 ps, +28.6 and
+7.0 ps, 22,218 um2).

Detailed route
--------------

The route stage started at about 03:01 UTC after the swap step had added a 9 GB swap file. The
router's first pass ended with 83,258 violations (layout run 18: 61,996), at 37 GB at half of the
pass. When this record was last written, at 03:46 UTC, the second pass was running; the run goes
on, and nothing after this line has been read.
