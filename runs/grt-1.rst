Global route run grt-1
======================

Run grt-1 is ``make grt`` with the stage of 64b3fc0 on the database of cts-5. ``scan_en`` was freed from case analysis and repaired on placement estimates first, which inserted 2,350 buffers in 3 nets. Global routing on M2 to M7 (clock M5 to M7) then ended without overflow (the router stops with an error on overflow unless told to allow it, and it did not stop), and the repair on global-route parasitics inserted 198 buffers for 138 slew misses. ``check_antennas`` found no violation, because the technology LEF states no antenna rule.

From ``build/flow/reports/grt_summary.txt``::

    placed cells          148416
    SLVT share              11.2 %
    utilization             61.7 %
    setup WNS              -73.4 ps
    setup TNS           -71877.0 ps
    hold WNS at ss          16.5 ps
    hold WNS at ff          -0.6 ps

========================= ====================== ======================
figure                    cts-5 (placement)      grt-1 (global route)
========================= ====================== ======================
setup WNS / TNS           -2.9 ps / -0.01 ns     -73.4 ps / -71.9 ns
hold WNS at SS / FF       +22.5 / +1.5 ps        +16.5 / -0.6 ps
placed cells              145,868                148,416
========================= ====================== ======================

The worst setup paths end in the lanes' slot state and burst registers and start at ``stage5_level`` and ``slot_ready``, the loop that the update stage must close in one cycle. The stage does no timing repair, as its setting says, so these figures go to detailed routing unchanged and are judged again after extraction. As in cts-3, global-route parasitics read setup far worse than the placement estimate. Whether extraction agrees is not yet known.

The first detailed route on this database stopped at once with DPL-0050 (no fill cells for the SLVT implant), because the fill list held LVT cells only. The route stage now adds the SLVT twins of the fill cells. A trial placement of that list on the grt-1 database placed 170,885 fill and decap cells and passed ``check_placement``. The second stopped at DRT-0509, because this OpenROAD no longer takes the layer options of ``detailed_route``; the stage now sets the layers with ``set_routing_layers`` alone.

The third start ran pin access in 74 seconds and the first pass of detailed routing at 14 threads. That pass reached 80% after 27 minutes with 34,486 violations, and the router's memory grew from 16.7 GB at 10% to 45.5 GB at 80%, against 47 GB on the machine. It was stopped before the machine ran out of memory, so no routed database exists. The stage now runs at 8 threads. A fourth start at 8 threads was stopped at 50% of the first pass, before the session ended:

======== ============================= =============================
pass     14 threads                    8 threads
======== ============================= =============================
20%      5.8 min, 31.1 GB              6.5 min, 30.1 GB
30%      8.5 min, 35.9 GB              9.4 min, 34.6 GB
50%      15.9 min, 37.5 GB             18.2 min, 37.2 GB
80%      27.1 min, 45.5 GB             not reached
======== ============================= =============================

The memory does not fall with the thread count, so it follows the design. The database holds 148,416 cells and 170,885 fill and decap cells, which the router all reads before it starts. The cause is not yet found, and no routed database exists.
