Clock tree, runs cts-1 to cts-3
===============================

Both runs start from the database of repair-2 (setup WNS +0.7 ps with ideal clocks) and build the ``core_clk`` and ``ring_clk`` trees with SLVT buffers, SLVT clock gates and wires estimated on M5. The SRAM clock pins are taken off the tree first, so that the tree builder does not give them a separate macro tree, and are connected again afterwards. Parasitics are the placement estimate with clock wires on M5. Neither run was routed.

Cause
-----

In cts-1 the tree reached 546 ps at SS with 202 ps of skew. Synthesis had put 113 of its 172 clock gates behind the slot gates of the RTL, so a gated branch held two gates, each with a subtree of two or three levels. The tree builder then balanced the ungated registers against those branches with 281 delay buffers, up to 13 in a row ahead of the register tree. Setup repair after the tree started at -293.9 ps on 7,122 endpoints and had not finished its first pass after 20 minutes, so the run was stopped.

Fix
---

The stage moves each stacked gate onto its parent's clock and ANDs the two enables in front of it. Both latches are open in the same phase and both test pins are on ``scan_en``, so the gated clock is the same in every mode. In cts-2 the tree needed 69 balancing buffers. Setup repair on the worst 5% of the failing endpoints, one pass, took WNS from -218.9 to -68.4 ps. Hold repair then inserted 13,600 buffers, the 10% limit of the stage, and left hold failing.

========================== ============ ============ ======================================
figure                     cts-1        cts-2        target
========================== ============ ============ ======================================
balancing buffers          281          69
insertion at SS, max       546 ps       410.6 ps     350 ps
skew at SS                 202 ps       136.4 ps     80 ps
insertion at FF, max                    278.9 ps
skew at FF                              103.0 ps
port registers off mean                 57.0 ps      40 ps (10 registers over)
setup WNS / TNS at SS      -293.9 ps    -68.4 ps / -1.38 ns
hold WNS SS / FF                        -95.1 / -83.4 ps
placed cells                            151,313      about 140,000
SLVT share                              11.7%        at most 35%
========================== ============ ============ ======================================

The cts-2 figures for insertion, skew and port registers are from ``scripts/clock_tree_check.tcl`` and ``scripts/port_insertion.tcl`` on the cts-2 database with the placement estimate, and the rest from the stage's own summary. The cts-1 latency is from ``report_clock_latency`` on the tree before repair.

Hold
----

Of the hold misses left at SS, most are inside the SRAM wrappers: the macro clock pins were hung on the register leaf nearest to each macro, so the macro was clocked 100 to 130 ps after the gated registers that drive its address and data, and the macro wants 50 ps of hold. The next largest groups are the cell and prior input ports into their port registers. In cts-3 each SRAM clock pin is hung on the clock net of its wrapper's input-register gate instead, which clocks the macro one gate and one subtree ahead of those registers. The macro pins then arrive at 282 to 333 ps at SS (366 to 407 ps in cts-2). The tree is otherwise the same, and hold repair inserted 12,685 buffers and left -90.2 ps at SS and -79.9 ps at FF, on 12,005 endpoints before repair against 12,336. The largest groups are now the cell and prior input ports and the lane pipeline, whose capture registers sit up to 136 ps after their launch registers in the tree. Hold will not close with buffers alone until the skew is near its target.

========================== ============ ======================================
figure                     cts-3        target
========================== ============ ======================================
insertion at SS, max       410.6 ps     350 ps
skew at SS                 136.4 ps     80 ps
SRAM clock pins at SS      282 to 333 ps
port registers off mean    56.1 ps      40 ps (8 registers over)
setup WNS / TNS at SS      -68.4 ps / -1.38 ns
hold WNS SS / FF           -90.2 / -79.9 ps
placed cells               150,398      about 140,000
SLVT share                 11.8%        at most 35%
========================== ============ ======================================

The cts-3 run is the clock tree stage of commit 7b30fc2 as committed, and its insertion, skew and port figures are from the same two scripts.

Still open
----------

Insertion and skew are over their targets. The deepest branch is a gate at the leaf of the top tree followed by its own subtree of two to four levels, and the register tree is delayed to match it. Bringing insertion under 350 ps needs fewer levels below each gate (gates that drive their leaf clusters directly) and a shallower top tree. The clock report of the stage was empty in cts-2 because the commands ran inside ``with_output_to_variable``, which has its own scope; the stage now writes the reports directly.

Gate-level checks on the cts-2 netlist: ``scripts/scan_flush.py`` gave SCAN FLUSH PASS and ``scripts/xprop_check.py`` XPROP PASS, after the clock-gate AND instances, which had the names of their nets, were renamed in a copy. The stage now names them apart.
