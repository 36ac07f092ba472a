Placement run 8b: synthesis buffering bounded at 16 loads
=========================================================

The size check fails on layout run 7 with a starting utilization of 54.6% against the specification's 54% within 0.5 points: the synthesized cells take 18,235.6 um2 before the scan swap, against the 17,898.2 um2 of synth-2 from which the outline was fixed at RTL freeze. Run 8b reads where the area goes and tries the synthesis change that the reading suggests, through the clock tree stage.

Reading
-------

In the synthesis report of layout run 7 (``build/flow/reports/synth_stat.txt``), 13,079 of the 140,526 cells are buffers, 966.9 um2 of Liberty area; 224 of them come from ``insbuf`` (connected wires and tie cells), the rest from the ``buffer -c`` step of ``flow/abc_delay.script``. ABC's ``buffer`` bounds every net at 10 loads by default (``buffer -h``), and it buffers without placement, so the placement and repair stages buffer the same nets again from the placed wires. The rest of the growth since synth-2 (337.4 um2) came with the RTL changes after the freeze, which the specification lists under RTL freeze, and with the synthesis script's changes since; they were not split up here.

Synthesis alone, with ``buffer -c -N 16`` and ``-N 24`` in the ABC script (one-off copies of the synthesis script, every other line as committed), gave:

================= ========= ========= ================= ====================== ============
bound             cells     buffers   buffer area       cell area before scan  starting
================= ========= ========= ================= ====================== ============
10 (layout-7)     140,526   13,079    966.9 um2         18,235.6 um2           54.6%
16                136,155   8,708     678.7 um2         17,949.4 um2           54.0%
24                134,077   6,630     550.0 um2         about 17,822 um2       about 53.7%
================= ========= ========= ================= ====================== ============

Buffer and total areas are the Liberty areas of the synthesis report; the cell area before scan is the floorplan stage's LEF area (``reports/outline.txt``). The 24-load synthesis was not floorplanned, and its two figures add the 142.7 um2 by which the LEF area exceeds the Liberty area at bounds 10 and 16.

Run
---

Run 8b is ``make cts FLOW_THREADS=2`` at ``nice 19`` on a clone of ca1a3d5 with ``buffer -c -N 16`` as its only change to the flow, in a build folder of its own, while the release run (layout run 8) ran at 14 threads beside it. The thread count is not the flow's 14, and global placement and repair do not give the same result at another thread count, so the comparison with layout run 8 (the same flow at 14 threads, bound 10) holds the bound and the thread count changed together.

============ ========================= ============================== ==============================
stage        figure                    layout run 8 (10 loads)        run 8b (16 loads)
============ ========================= ============================== ==============================
floorplan    starting utilization      54.6%                          54.0%
gpl          WNS / TNS                 -57.2 ps / -5.80 ns            -92.7 ps / -1.56 ns
place        WNS / TNS                 -67.8 ps / -6.48 ns            -113.3 ps / -3.59 ns
place        cells / area              138,536 / 20,441 um2           139,651 / 20,566 um2
repair       WNS                       +35.5 ps                       +60.2 ps
cts          WNS                       +14.7 ps                       +26.8 ps
cts          hold SS / FF              -18.8 / -31.2 ps               -27.5 / -36.7 ps
cts          cells / area / SLVT       151,928 / 21,491 um2 / 11.4%   153,620 / 21,657 um2 / 10.5%
============ ========================= ============================== ==============================

With the bound at 16 the starting utilization meets its target, and setup after repair and after the clock tree has 25 and 12 ps more slack. The placed design is 0.6% (placement) to 0.8% (clock tree) larger, because the placement stages add buffers where synthesis no longer does, and the clock tree stage's hold repair leaves more to the global route stage (-36.7 ps at FF against -31.2 ps). Stage times at 2 threads: global placement 2,358 s, placement 408 s, repair 910 s, clock tree 1,215 s.

Decision: the bound goes to 16 in ``flow/abc_delay.script``. The global route, routing and ECO stages have not run on it; the next ``make signoff`` judges it at 14 threads together with the skew step of eco-8a.
