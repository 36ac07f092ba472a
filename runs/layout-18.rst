Layout run 18: make signoff of eedafea from a clean checkout
============================================================

Layout run 18 is ``make signoff`` of commit eedafea in a fresh clone with ``build`` linked to an
empty folder, started at 06:23 UTC on 2026-12-30 on a new machine of the same kind (15 cores, 48
GB), at 14 threads. All work on the machine was stopped during the ECO stage, after 09:18 UTC; at 14:11 UTC
``make signoff`` of the same commit was started again in a new clone of eedafea with ``build``
linked to the same build folder, and, since every stage before the ECO stage was up to date by the
content of its inputs, it went on from the ECO stage and ended at 15:41 UTC with status 2:
``signoff`` gave SIGNOFF PASS (signoff-12), five own checks passed and the metal rules check failed.
Without the stopped ECO attempt its stages took 4 h 25 min: 2 h 55 min from synthesis to the end of
eco-apply and 1 h 30 min from the ECO stage to the end of sign-off.

It is the first layout with the three changes after layout run 17:

* ``flow/pins.tcl``: the ``core_clk`` pin is as wide as an M5 wire (24 nm), where it was 48 nm, which
  breaks the kit's rule M5.W.3 (no M5 width across the routing direction that is an even multiple of
  the minimum width);
* ``flow/pdn.tcl``: an M3 obstruction 13 nm larger on every side than the M3 pads of each supply via
  stack (M2 to M5), so that the router keeps wires 31 nm from the pads' short edges, where the
  technology LEF lets it pass at 18 nm and the kit's M1-M3 rules ask for 25 to 31 nm;
* ``make check-metal-rules`` (``scripts/metal_rules.py``), an own check of ``make signoff``, which
  measures W.3 of M4 to M7 and the gaps at short edges of M1 to M7 over the whole die.

Floorplan
---------

The floorplan log reports 25,938 M3 keep-outs, one for each M2-M5 via stack. The ``core_clk`` pin
is a 24 x 480 nm box on M5 at x 118.848 to 118.872 um, on an M5 track, at the north edge.

Stages to the ECO stage
-----------------------

Wall times from ``build/flow/reports/stage_usage.txt``:

========== ========= ==========
stage      wall (s)  peak (MB)
========== ========= ==========
synth      181       749
floorplan  34        1,040
gpl        1,906     2,111
place      258       3,212
repair     105       1,933
cts        840       2,957
grt        1,951     5,109
route      3,723     47,811
eco-apply  1,515     22,860
========== ========= ==========

The summaries of gpl, place, repair and cts equal those of layout run 17; the obstructions first
act in the global route stage, which ends with 156,999 cells of 22,218 um2, setup +15.4 ps and hold +28.6 ps at SS
and +7.0 ps at FF (layout run 17: 22,222 um2, +15.4, +26.6 and +7.5 ps). The route stage's router
passes ended with 61,996, 9,939, 7,383, 169, 5 and 0 violations, in 54 min 43 s, and the antenna
check found no net or pin violation. The ECO stage's first line, on the extraction of the routed
database, reads setup -32.8 ps (TNS -646 ps over 53 endpoints), hold +21.8 ps at SS and +1.3 ps at
FF, and 8 pins over the slew limit at SS; after 168 threshold swaps and 162 added cells (2 skew, 2
useful skew, 131 slew and 1 hold buffers) its repairs end at setup +8.8 ps, hold +24.5 ps at SS and
+5.0 ps at FF, no pin over the slew limit, with 218 nets to route. The boundary scan lists 113
nets.

ECO stage
---------

The ECO stage (2,527 s, peak 47,649 MB) destroyed the wires of the 113 listed nets and routed them
with the repaired nets in its first attempt: the router's passes went from 2,849 to 224, 161 and 0 violations in 25 min 54 s,
with no DRT-1231. It ended at setup +9.2 ps, hold +24.7 ps at SS and +5.0 ps at FF, no pin over
the slew limit, 157,161 cells and SLVT 12.6% (19,811); the threshold swaps after the route found
nothing to do.

Final, GDS and sign-off (signoff-12)
------------------------------------

Final took 221 s and GDS 117 s (14:59 UTC). ``signoff`` (version 1.6d) and the own checks then ran
side by side; ``signoff`` ended with::

    SIGNOFF PASS ldm_demapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from ``build/signoff/ldm_demapper/report.json`` and the check lines of
``build/signoff.log``:

- slack: setup +9.2 ps at SS in the func mode (``lanes[1].lane.slot_ready[1]`` to
  ``lanes[1].lane.stage1_metric[225]``), +103.4 ps in shift, +186.8 ps at TT and +232.7 ps at FF;
  hold +26.3 ps at SS, +13.8 ps at TT and +5.2 ps at FF in both modes.
- electrical: no pin over a limit; worst slew 310.8 ps at SS, 268.8 ps at TT and 274.8 ps at FF
  against 320 ps, worst load 21.5 fF against 23.04 fF.
- clocks: 16 of 16; worst register clock pin slew at TT 51.0 ps against 60 ps; ``core_clk`` port
  register skew 32.5 ps at SS against 50.2 ps.
- routing: no marker, 1.097 m of signal wire on M2 to M7 and 1,848,201 vias; lvs passes.
- drc: passes; the deck ran on 96 of the die's 480 windows, and 52,638 markers lie in 20 rules that
  the command does not judge. ``signoff run --only drc --seed 4`` on the same GDS, with other
  windows, passed as well (96 windows, 52,084 markers in 18 rules not judged, 491 s). With the row
  ``ldm_demapper:drc``, a 'tool:' row, in ``signoff/pending``, ``signoff run --only drc`` passed and
  noted that nothing fails under the pending row (462 s).
- ir: 1.26% (8.82 mV) on VSS and 1.13% (7.89 mV) on VDD, static, with ideal supplies at the M9 pins.
- power: 63.98 mW at TT, of which the SRAMs 36.48 mW.
- size: 157,161 placed standard cells, cell area 22,025 um2, die 47,173 um2; 136,857 synthesized
  cells by the command's count (136,865 in the synthesis report).
- bench: all runs pass, 49.86 cycles per cell in the workload run and at most 6 later cells leaving
  first in the order run; line and branch coverage 98.7% and 98.0%.
- mutants: 29 of 30 over all modules and 18 of 20 in control logic caught; mutant 29
  (``lanes[1].lane.burst_upper[3]`` stuck at 0) was proved equivalent, and the survivors are the
  ``handshake.configured`` mutant and control mutant 91 (``levels.rotating`` stuck at 0).
- record: 17 of 17 items passed against ``runs/signoff.csv``.

Own checks
----------

From ``build/own-checks.log`` and the checks' logs: clock tree, ``core_clk`` insertion 311.8 ps and
skew 66.1 ps at SS (limits 350 and 80 ps), 209.2 ps and 46.9 ps at FF; port insertion, 537 port
registers within 32.5 ps of the mean (limit 40 ps); size, 157,161 placed cells, SLVT 12.6%, starting
utilization 54.2%, core 235.548 x 196.290 um; scan flush, all 16 chains shifted through; reset in
four states, every control output known and the status register read at 0x0010. All five pass.

The metal rules check (``build/flow/reports/metal_rules.txt``, 204 s and 1.9 GB when run again by
hand on the same GDS, with the same table) fails::

    merged shapes: M1 1369852, M2 834432, M3 606598, M4 181088, M5 28457, M6 7212, M7 538
    rule           limit nm   broken  smallest nm
    M1.S.2               25    28255           18
    M1.S.3               27        0           32
    M1.S.4               31    16333           19
    M1.S.5               31     7008           18
    M2.S.2               25        0            -
    M2.S.3               27        0            -
    M2.S.4               31        0           31
    M2.S.5               31        0            -
    M3.S.2               25        0           32
    M3.S.3               27        0            -
    M3.S.4               31        0           32
    M3.S.5               31        0            -
    M4.W.3      not 2N x 24        0            -
    M4.S.2               40        0           48
    M4.S.3               40      113            7
    M4.S.4               40     2571            0
    M4.S.5               44     5608            1
    M5.W.3      not 2N x 24        0            -
    M5.S.2               40        0           50
    M5.S.3               40        0           40
    M5.S.4               40      210            0
    M5.S.5               44      393            1
    M6.W.3      not 2N x 32        0            -
    M6.S.2               40        0           50
    M6.S.3               40        0           50
    M6.S.4               40       34            0
    M6.S.5               44        6            1
    M7.W.3      not 2N x 32        0            -
    M7.S.2               40        0            -
    M7.S.3               40        0            -
    M7.S.4               40        0            -
    M7.S.5               44        0            -

(A dash: no gap within 20 nm above the limit.) The clock pin breaks no W.3 rule any more, and the
smallest M3 gap at a short edge is 32 nm, so the two faults that these commits mend are gone from
this layout. What is left was read with short KLayout scripts on the same GDS, which were not
committed:

- M1: the check was run again with every place listed (``--places 1000000 --layers M1``). Of the
  router's 502,098 V1 vias (``VIA_VIA12``), the merged M1 pads have 183,086 parts outside every other
  M1 shape (cell pins, supply rails, the supply vias' pads). 26,307 of the 28,255 M1.S.2 markers,
  16,328 of the 16,333 M1.S.4 markers and all 7,008 M1.S.5 markers lie within 15 nm of such a part,
  as in the gcd design below; the other 1,953 were not read.
- M4 to M6: all 113 M4.S.3 markers (7 to 37 nm, 111 of them 15 or 21 nm) lie within 60 nm of the M4 pads
  of the supply via stacks (``VIA_VIA34_1_2_58_52`` and ``VIA_VIA45_1_2_58_58``), which stand 18 nm
  off the M4 tracks: at the two read, a router wire ends on the adjacent track 15 nm short of the
  pad. Of the M4.S.4 and M4.S.5 markers all but 27 lie farther from those pads. At the places read
  they are between the router's own wire ends and via pads on adjacent tracks: two wires that end at
  one x (offset 0; 166 on M4, 21 on M5, 9 on M6), and short wire pieces with a via pad whose run
  beside the neighbour's pad is 1 nm (4,149 on M4). The check reads S.4 as the offset between the
  ends of two wires with a parallel run on adjacent tracks, as the design rule manual's figure for
  M4 to M7 draws it, so ends in line count as broken; nothing in the manual's table exempts them.

Conclusion
----------

The M5.W.3 fault at the clock pin and the 21 nm M3 gaps are mended, and ``signoff`` still gives
SIGNOFF PASS with the timing met. The layout still breaks the kit's metal rules over the whole die:
51,596 M1 gaps at short edges, nearly all beside the parts of the router's V1 pads that stick out of
the cells' metal, and 8,935 wire ends on adjacent tracks of M4 to M6. The technology LEF gives the
router only plain spacings on these layers, so it cannot see either; no fix has been tried in a run
of this design.

The flow's gcd design
---------------------

The gcd design of OpenROAD-flow-scripts, routed on this machine from its tree database with the
same router (``detailed_route``, one thread), shows what the obstructions change. Without them
``scripts/metal_rules.py`` found 9 gaps of 21 nm at M3.S.2, all between a wire and the 28 nm side of
a supply via stack's M3 pad; with them none, and the router ended with no violation. M1.S.2, S.4 and
S.5 stayed (81, 10 and 12 markers, the smallest 18, 19 and 20 nm, with the obstructions). 101 of
these 103 lie within 15 nm of a part of a router via's M1 pad (V1) that sticks out of the cell's pin,
by 1 nm where the via stands on an M1 track 1 nm off the pin's centre, and up to 9 nm at the corner
of an L-shaped pin; the other two are gaps of 18 nm within 25 nm of a V1 pad. 458 of the 1,177 M1
pads of vias stick out of the cells' metal. The cells' own M1 and the supply rails, without the
router's pads, give no marker. The technology LEF has
only a plain 18 nm spacing on M1, so the router does not see these gaps.
