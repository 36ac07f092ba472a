Run rules-1: the router rules for M1 and M4 to M7 on the flow's gcd example
=========================================================================

Run rules-1 is no run of this block. It lays out the small ``gcd`` design that the kit's reference
flow ships (``$FLOW_HOME/designs/asap7/gcd``), with that flow's own scripts, once without and then
with each of the rule changes that the block's flow takes in 3a3fee9, 8aabdd9 and 5cd9339, and measures
each GDS with ``scripts/metal_rules.py --layers M1,M2,M3,M4,M5,M6`` (the example has no M7). It was
run on 2026-12-30 and 2026-12-31 on the machine of layout run 19, at 4 threads a run.

Command, in an empty folder for each variant::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=CONFIG [TECH_LEF=LEF] \
      [VIA_IN_PIN_MIN_LAYER=M1 VIA_IN_PIN_MAX_LAYER=M1] [POST_PDN_TCL=HOOK]

CONFIG is the example's ``config.mk`` with ``CORE_UTILIZATION`` 60 and ``PLACE_DENSITY`` 0.65
("sparse", the example has 0.35) or 70 and 0.80 ("dense"), so that the router has neighbours to
come close to. LEF is the output of ``flow/tech_lef.py`` of the commit named in the table, written
outside the repository; HOOK is one line, ``source flow/pdn_keepouts.tcl`` with the path of the
checkout, so that the example's power grid gets the block's M3 and M4 keep-outs. The example's
power grid has M2 to M5 via stacks like the block's.

Results
-------

Broken gaps by rule, from the check's report of each final GDS; every other rule had none. The
router ended each run with no violation of its own.

======= ====================================== ===================================== ======================
variant changes                                sparse                                dense
======= ====================================== ===================================== ======================
base    none (kit's technology LEF)            M1.S.2 93, M1.S.4 16, M1.S.5 6,       M1.S.2 70, M1.S.4 11,
                                               M3.S.2 15, M4.S.4 1, M4.S.5 5         M1.S.5 10, M3.S.2 10,
                                                                                     M4.S.4 2, M4.S.5 5
v1      M4-M7 keep-outs of 3a3fee9's LEF,      M3.S.2 10 (no M3 keep-outs here),
        via in pin on M1                       M4.S.5 1 (15 nm)
v2      v1 and the M3 and M4 keep-outs         M1.S.2 1 (18 nm)                      none
        (3a3fee9)
v3a     v2 and the M1 keep-out of 8aabdd9      M1.S.2 1 (18 nm), the same place      none
v3b     v3a and ``MINSTEP 0.019 MAXEDGES 1``   none                                  none
        on M1 (5cd9339)
======= ====================================== ===================================== ======================

Reading
-------

* With the router's V1 pads kept in the cell pins (``-via_in_pin_bottom_layer M1
  -via_in_pin_top_layer M1``), the 115 and 91 M1 gaps of the base runs went: none in v1, and one in
  the sparse v2 and v3a runs, whose routes differ from v1's by the M3 and M4 keep-outs.
* The M4.S.5 gap of 15 nm in v1 lies beside a supply via stack's M4 pad at (6.38 to 6.484, 5.118
  to 5.142) um, 18 nm below the M4 track at 5.148 um, and a router wire on the next track (5.184 to
  5.208 um), 42 nm away across the direction, which the end-of-line keep-outs (25 nm to the side)
  do not reach. The M4 keep-out of v2 covers the pad and the wire position of the track that it
  cuts into, and the gap went.
* The gap that stays in v2 and v3a, M1.S.2 of 18 nm at (5.8085, 5.346) um, is at the output pin Y
  of an OR5x1 cell, an L-shaped pin: the router's VIA12 at (5.841, 5.355) um has its 18 x 22 nm M1
  pad 11 nm below the pin's upper arm, beside its upright. The pad shortens the arm's lower edge to
  29 nm, a short edge in the M1-M3 rules, 18 nm from another M1 shape of the cell, where S.2 asks
  for 25 nm. As the router's pin access source reads, it measures a pad's overhang across the M2
  direction only for access points more than three M1 widths (54 nm) from the cell's side; this
  access point is 45 nm from it. The pad edge that breaks the rule is not an end (one of its
  corners is concave), so no end-of-line rule sees it.
* ``MINSTEP 0.019 MAXEDGES 1`` on M1 (v3b) removed that gap: the pad makes two edges under 19 nm in
  a row (11 and 18 nm). 42 of the 636 cell masters of the three threshold libraries (14 of 212 in
  each) have two such edges in a row in their own M1: AND2x4, AND2x6, DFFASRHQNx1, FAx1 and the ICG
  cells. The example's v3b runs place 4 AND2x4 and 6 FAx1 cells and routed with no violation and
  no pin without access, so the router does not count the cells' own steps; the ICG cells, among
  them the block's clock gate ICGx1, are not in the example.

So the block's flow from 5cd9339 has every change of v3b; layout run 19 is its first layout of the
block. The sparse v3b layout has 1,140 VIA12 vias, against about 500,000 in the block, so the
example shows the kinds of gap, not their rate on the block.
