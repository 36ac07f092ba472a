Layout run 6
============

Runs gpl-6, place-6, repair-6, cts-6 and grt-6 are ``make grt`` on the netlist of synth-6 (RTL of 0144122), with the flow of e8c4db6 up to the tree and the global route stage of 9d098a5. Every stage ran at 14 threads. Wall time and peak memory come from ``build/flow/reports/stage_usage.txt``, which ``flow/stage.sh`` writes from GNU time; the global placement ran before that existed, and its time is read from the stamps.

Stage times
-----------

============== ============ ============ =====================================================
stage          wall time    peak memory  note
============== ============ ============ =====================================================
synthesis      about 6 min               separate run, before this flow
floorplan      about 1 min
gpl            67.8 min                  timing driven, 14 threads (gpl-5: about 75 min, 8)
place          6.5 min      3.2 GB
repair         7.8 min      1.9 GB
cts            16.7 min     2.9 GB
grt            51.8 min     5.1 GB       setup and hold repair on global-route parasitics
============== ============ ============ =====================================================

Results
-------

========= ========= ============ ============= ========== ========= ============ ================================
run       WNS (ps)  TNS (ns)     hold SS/FF    cells      SLVT      area (um2)   worst endpoint
========= ========= ============ ============= ========== ========= ============ ================================
gpl-6     -57.2     -5.80        -10.2 / -15.2 136,097    8.8%      19,925       ``lanes[1].lane.stage5_backtrack_value[7]``
place-6   -67.8     -6.48        +7.5 / -14.0  138,536    9.7%      20,441       level table gate enables
repair-6  +35.5     0.0          +7.5 / -14.0  138,551    11.1%     20,444       ``llr_output.rounded[179]``
cts-6     +14.7     0.0          -18.8 / -31.2 151,928    11.4%     21,491       ``llr_output.rounded[232]``
grt-6     +15.6     0.0          +25.4 / -3.9  154,540    12.2%     22,007       ``lanes[0].lane.radius.stage2_relevant[138]``
========= ========= ============ ============= ========== ========= ============ ================================

Against place-5 (-170.9 ps, TNS -23.0 ns, the enables of the context gates worst) the placed design of synth-6 reads -67.8 ps and TNS -6.5 ns. Its worst endpoints are now the enables of the level table's gates, from ``levels.level_axis``, the register that selects one of the two tables for all 32 entries of the insertion sort (in route-1 its buffered nets of 66 and 43 loads were among the three nets that run margin-1 found read about twice too short before routing); the worst context gate enable reads -56.4 ps. The repair stage met setup with 35.5 ps to spare (the margin is 60 ps) in 7.8 minutes, without the 40 s per enable endpoint of place-4.

Clock tree
----------

After the tree setup reads +14.7 ps on placement estimates. Hold is not met: the repair at SS and FF together stopped at its bound of 10% buffers (12,678 hold buffers, RSZ-0064) with -18.8 ps at SS and -31.2 ps at FF. The worst hold endpoint before the repair was the input register ``cells.beat_data[36]``, clocked 58.6 ps after the register that the port budgets take as the mean arrival (``at_mean_arrival``), through a leaf buffer under a late leaf of the tree. The clock pins of the registers read, at SS on placement estimates (``build/probe`` one-off, latest rising arrival)::

    core_clk   240 to 250 ps      3 sinks (write data registers of an enhanced-layer SRAM)
               260 to 280 ps    1,164 sinks
               280 to 320 ps   22,012 sinks
               320 to 325 ps       87 sinks (LLR output and SRAM read data registers)
    ring_clk   116 to 129 ps

The 85 ps from first to last is over the 80 ps of the specification, set by the three early write data registers of one SRAM wrapper; without them the spread is 64 ps. The figures before routing are estimates, and the own check judges the routed layout.

Global route
------------

The global route stage first repairs slew on placement estimates with ``scan_en`` freed, routes, repairs slew again on the global-route parasitics, and now repairs setup there to a 70 ps margin and hold to 15 ps. Global routing finished without overflow: the stage does not allow congestion, and no congestion report was written. Setup read -73.7 ps over 2,117 endpoints under the margin (TNS -0.92 ns) before its repair and +15.6 ps after it (1,943 cells resized, 1,634 of them to a faster threshold, 44 buffers, 14 clones). Hold read -37.2 ps (TNS -3.5 ns) before its repair, at input port registers (``cells.beat_data``) and SRAM data pins, and +25.4 ps at SS and -3.9 ps at FF after it.

The hold repair stopped at its bound of 1% of the cells in buffers (1,602 buffers, RSZ-0060). In the first attempt of this stage, without that bound, it had gone on for 13 minutes adding about one buffer per move, with one endpoint left under zero: the scan input of ``tiles.bank_memories[1].vector_memory.write_data_q[59]`` (-4.6 ps at global route, -15.5 ps at FF on the tree's placement estimates), whose chain neighbour ``lanes[1].lane.slot[2].cell_data[79]`` is clocked 55.7 ps earlier at FF. The second attempt stopped with RSZ-0060 as an error, and the stage now catches that one error and keeps the buffers. Each attempt repeated the 26 minutes of pin access, routing and setup repair before it.

The worst setup paths after the repair start at ``lanes[1].lane.used[1]`` and end in the radius unit of lane 0, so synthesis has merged an equal register of the two lanes and one copy drives both. The clock reads 336.0 ps of insertion at SS (``grt_clock.txt``). The earliest sinks remain the write data registers of the enhanced-layer SRAM of bank 1, under a copy of its request gate.

Lane regions
------------

Lane 0 now sits in one block in the middle of the core and lane 1 in a north band, the east half and a strip along the south edge (``doc/place.png``, drawn from place-6 by ``make picture``). As in place-4 the south strip holds the prior fields of the slots' context, next to the prior SRAMs and to the dispatcher's and start units' copies of the same fields, so it follows the data. Its one timing cost was the context gate enable, which synth-6 removes: in place-6 the worst context enable read -56.4 ps before repair, and none of the ten worst paths after repair ends at a context enable. Global routing of this placement finished without overflow. No region or guide is set for either lane.

Not run
-------

The detailed route and the later stages are not part of this record.
