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
widened across to a track. Synthesis reports a chip area of 24,909.4 um2, as in layout run 18.
