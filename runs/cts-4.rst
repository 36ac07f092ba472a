Clock tree run cts-4
====================

Run cts-4 is the clock tree stage of commit e85835b on the placed and repaired database of repair-2. It was run with ``openroad -no_init -threads 3 -exit flow/cts.tcl`` on the same files in a separate folder, and its database was taken into the flow folder with the stage's content stamp, so ``make cts`` finds it up to date. The figures are from placement estimates with the clock wires on M5. Nothing was routed.

Cause
-----

Following the levels from the root to the worst sinks of cts-3 showed four causes of its 410.6 ps insertion and 136.4 ps skew.

The tree builder put its root buffer at the centre of the sinks, about 97 um from the north pin, so the clock port's own driver took that whole wire, 72 to 93 ps before the first tree buffer.

The tree builder treats clock gates as macro sinks. It built a separate four-level tree to the gates and then a subtree of two or three levels under each ICGx1, so gated branches were seven or eight stages deep. Even a gate of 12 registers had two buffers below it.

The ungated registers sat five or six levels deep and were then delayed by chains of five BUFx16f cells to match the gated depth.

An SRAM clock pin (25 fF) hung on a tree net slowed every driver on that net. One such net cost 91 ps in its buffer stage, and the macro was clocked 75 ps after its input registers rather than ahead of them.

Fix
---

Every clock gate is copied once for each cluster of at most 20 of its registers within a 40 um half perimeter, found by bisecting across the wider side. The copies share the gate's clock, enable and test pins, so the gated clock is the same in every mode, and are sized by load (ICGx2, ICGx3 or ICGx4, SLVT). Ungated registers get one leaf buffer a cluster (BUFx3, BUFx4f or BUFx5). The registers are off their leaf nets while the tree is built, so the tree builder stops at the leaf drivers. A BUFx16f stands beside the north pin, each SRAM clock pin has a BUFx6f beside its macro, and the enable nets, which now reach many gate copies, are repaired before the tree. The tree's own clusters are 12 sinks and 30 um.

Results
-------

=========================================== ===================== ====================== ========
figure                                      cts-3                 cts-4                  target
=========================================== ===================== ====================== ========
insertion at SS, latest sink                412.1 ps              317.9 ps               350 ps
skew at SS, every sink                      136.2 ps              58.7 ps                80 ps
insertion and skew at FF                    279.9 / 101.5 ps      217.6 / 46.1 ps
SRAM clock pins at SS, late                 282.9 to 333.7 ps     279.1 to 298.6 ps
worst port register from the mean           55.2 ps               26.9 ps                40 ps
clock buffers, both clocks                  1,869                 519
clock gates                                 172                   1,263
setup WNS / TNS after repair                -68.4 ps / -1.38 ns   -2.9 ps / -8.9 ps
hold WNS at SS / FF after repair            -90.2 / -79.9 ps      +22.5 / +1.5 ps
hold buffers                                12,685                8,647
placed cells, SLVT share                    150,398, 11.8%        145,868, 11.4%
utilization                                 61.3%                 60.6%
=========================================== ===================== ====================== ========

The cts-3 column of the first rows was measured again on its database before repair with the same scripts, so it differs slightly from the figures of ``cts-2.rst``. On the repaired database of cts-4, ``scripts/clock_tree_check.tcl`` gives 316.3 ps and 58.8 ps.

From ``build/flow/reports/cts_summary.txt``::

    placed cells          145868
    SLVT share              11.4 %
    setup WNS               -2.9 ps
    hold WNS at ss          22.5 ps
    hold WNS at ff           1.5 ps

Open
----

The ``scan_en`` net was never buffered, because the functional SDC holds it by case analysis and repair then skips it. Its slew at the gates' test pins read about 307 ns against a limit of 320 ps, and the 1,091 gate copies add loads. The global-route stage now frees the port while it repairs slew and capacitance. The gate copies use ICGx2 to ICGx4, which the don't-use list keeps from synthesis and repair. They are placed by the stage and not resized. A smaller leaf driver for small clusters was tried and gave 324.6 ps and 66.6 ps of skew, so it was dropped. The ``ring_clk`` tree follows the new cluster setting, with 78 buffers instead of 47, and the tree builder still adds 142 dummy loads. The figures are placement estimates, and the clock slew at TT was not measured.

The stage as run gave 263 leaf, SRAM and entry buffers the names of the nets that they drive. The netlist written from the cts-4 database is then refused by ``scripts/scan_flush.py`` and ``scripts/xprop_check.py`` ("263 instances have the name of a net"), and a Verilog netlist cannot hold both. The buffers now carry a ``_buffer`` suffix, and the stage is run again at 8 threads as cts-5. The global route started on cts-4 was stopped for it.

Run cts-5 is ``make cts`` with the stage of b7e9dfc. Its summary equals that of cts-4 in every line quoted above (145,868 cells, setup -2.9 ps, hold +22.5 / +1.5 ps).
