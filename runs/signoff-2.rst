ECO run eco-2 and sign-off run signoff-2
========================================

Run eco-2 is the ECO stage of commit 1a53f08 on the routed database of route-1 (``runs/route-1.rst``), rebuilt with the final stage and the GDS by ``make gds``. Run signoff-2 is ``make signoff SIGNOFF_ARGS=--record`` at 1a53f08: every flow stage up to date by its content digest, then ``signoff run signoff/ldm_demapper.toml -j 8 --record`` over both modes and all corners on ``build/flow/final.odb`` and ``build/flow/final.gds``, then the own checks. The RTL is that of def2972.

ECO
---

The ECO stage of eco-1 extracted the routed wires but never read the result back, so it timed without wire parasitics and read +116.8 ps of setup slack. A trial on the final database of route-1 gave +116.75 ps with no parasitics and -137.39 ps with the final stage's SPEF read for each corner, the figure of signoff-1, and -6.57 ps of FF hold, also signoff-1's. The stage now writes its extraction as a SPEF and reads it back for each corner, and so does the final stage. repair_timing's threshold swap crashed (signal 11 in the global router's callback, from ``dbInst::swapMaster``) on its first swap in that trial, so the swaps are the project's own (``flow/eco_procs.tcl``): LVT to SLVT on the worst path of every violating endpoint, skipping cells with under 15 ps of hold slack; one threshold step slower on each FF hold path under 2 ps, on the cell with the most setup slack above 60 ps; and LVT to SLVT on the drivers of nets over the slew limit. From ``build/flow/logs/eco.log`` and ``build/flow/reports/eco_summary.txt``::

    eco setup round 1: 4058 endpoints under 0 ps, 3810 swaps to SLVT, 2 held by the hold guard, WNS -58.1 ps, SLVT 13.7 %
    eco setup round 2: 1056 endpoints under 0 ps, 318 swaps to SLVT, 2 held by the hold guard, WNS -57.9 ps, SLVT 14.0 %
    eco setup round 3: 904 endpoints under 0 ps, 54 swaps to SLVT, 2 held by the hold guard, WNS -57.9 ps, SLVT 14.0 %
    eco setup round 4: 893 endpoints under 0 ps, 20 swaps to SLVT, 2 held by the hold guard, WNS -57.9 ps, SLVT 14.0 %
    eco hold round 1: 69 endpoints under 2.0 ps at FF, 69 swaps, worst FF hold -2.1 ps
    eco hold round 2: 15 endpoints under 2.0 ps at FF, 13 swaps, worst FF hold -0.9 ps
    eco hold round 3: 6 endpoints under 2.0 ps at FF, 4 swaps, worst FF hold 0.1 ps
    eco hold round 4: 4 endpoints under 2.0 ps at FF, 2 swaps, worst FF hold 0.1 ps
    eco hold round 5: 2 endpoints under 2.0 ps at FF, 0 swaps, worst FF hold 0.1 ps
    eco slew: 27 nets with a pin over the limit, 22 drivers swapped to SLVT
    before   setup WNS   -137.4 ps  endpoints under 0  4058  hold ss     7.5 ps  hold ff    -6.6 ps
    setup    setup WNS    -57.9 ps  endpoints under 0   891  hold ss     7.5 ps  hold ff    -6.6 ps
    hold     setup WNS    -57.9 ps  endpoints under 0   891  hold ss    17.7 ps  hold ff     0.1 ps
    slew     setup WNS    -57.9 ps  endpoints under 0   891  hold ss    17.7 ps  hold ff     0.1 ps
    cells 148416, SLVT 20811 (14.0 %)
    applied 4312 threshold swaps

The 4,312 swaps are 4,224 to SLVT and 88 to RVT (all hold swaps went from LVT to RVT). The stage's own check found no instance moved, resized or added. The final stage, reading the database afresh, gives WNS -57.87 ps and TNS -18.31 ns at SS (``build/flow/reports/final_timing.txt``).

The worst path left (final stage, SS) runs from ``lanes[0].lane.stage5_select[1]`` through the select fanout (BUFx3, BUFx10, BUFx24 and BUFx5, 238 ps with the wires), the operand select (215 ps) and a chain of eight MAJx2 cells (255 ps) to ``lanes[0].lane.slot[1].metric[109]``; every cell on it is SLVT. The synthesized netlist of def2972 already holds that chain: its stage5_select paths have 176 ps of slack there, and ABC, which maps the whole flat design at once, relaxed the metric update's compares into MAJ ripple chains up to its own critical path. That is a synthesis cause, not one that swaps can reach.

Sign-off
--------

The run started at 08:43 UTC and ended after 6,076 s (the routing check was the last) with SIGNOFF OPEN: every failing item is a row of ``signoff/pending``. ``make signoff`` then ran the own checks (below). The tool's lines (``build/signoff.log``; long lines cut at 400 characters)::

    signoff 1.6d: ldm_demapper (block, asap7); logs in /var/cache/ldm_build/signoff/ldm_demapper
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 87 s
    PASS  design       14 of 14 items passed, 107 s
    PASS  bench        14 of 14 items passed, 123 s
    PASS  placement    4 of 4 items passed, 126 s
    PASS  structure    6 of 6 items passed, 129 s
    PASS  coverage     3 of 3 items passed, 203 s
            note: 3 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 235 s
    PASS  crossings    5 of 5 items passed, 398 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  equiv        6 of 6 items passed, 404 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 1563 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    OPEN  electrical   6 of 13 items passed, 1884 s
            fail slew/func/SS: 232 pins over; worst _182222_/A2 0.3869 ns (at most 0.32), _182221_/B 0.3868 ns (at most 0.32) [open: pins over the 320 ps slew limit on 27 long buffered nets (525 at SS in signoff-1, 232 at SS on the ECO stage's extraction after 22 of their drivers went to SLVT); the nets need more buffers, which a threshold swap cannot give, and the repairs before routing work to the l
            fail slew/func/TT: 210 pins over; worst _182222_/A2 0.403 ns (at most 0.32), _182221_/B 0.4029 ns (at most 0.32) [open: pins over the 320 ps slew limit on 27 long buffered nets (525 at SS in signoff-1, 232 at SS on the ECO stage's extraction after 22 of their drivers went to SLVT); the nets need more buffers, which a threshold swap cannot give, and the repairs before routing work to the li
            fail slew/func/FF: 261 pins over; worst _182222_/A2 0.4312 ns (at most 0.32), _182221_/B 0.4311 ns (at most 0.32) [open: pins over the 320 ps slew limit on 27 long buffered nets (525 at SS in signoff-1, 232 at SS on the ECO stage's extraction after 22 of their drivers went to SLVT); the nets need more buffers, which a threshold swap cannot give, and the repairs before routing work to the l
            fail slew/shift/SS: 232 pins over; worst _182222_/A2 0.3869 ns (at most 0.32), _182221_/B 0.3868 ns (at most 0.32) [open: pins over the 320 ps slew limit on 27 long buffered nets (525 at SS in signoff-1, 232 at SS on the ECO stage's extraction after 22 of their drivers went to SLVT); the nets need more buffers, which a threshold swap cannot give, and the repairs before routing work to the 
            fail slew/shift/TT: 210 pins over; worst _182222_/A2 0.403 ns (at most 0.32), _182221_/B 0.4029 ns (at most 0.32) [open: pins over the 320 ps slew limit on 27 long buffered nets (525 at SS in signoff-1, 232 at SS on the ECO stage's extraction after 22 of their drivers went to SLVT); the nets need more buffers, which a threshold swap cannot give, and the repairs before routing work to the l
            fail slew/shift/FF: 261 pins over; worst _182222_/A2 0.4312 ns (at most 0.32), _182221_/B 0.4311 ns (at most 0.32) [open: pins over the 320 ps slew limit on 27 long buffered nets (525 at SS in signoff-1, 232 at SS on the ECO stage's extraction after 22 of their drivers went to SLVT); the nets need more buffers, which a threshold swap cannot give, and the repairs before routing work to the 
            fail port_buffers: 18 ports meet logic with no buffer or pad between: m_llr_core_tready, m_llr_enh_tready, ring_in_data[4], ring_rst_n, scan_out[0] and 13 more [open: 18 ports meet logic with no buffer between (m_llr_*_tready, ring_in_data, ring_rst_n, scan_out and others); the flow inserts no port buffers]
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 1892 s
    PASS  gatesim      20 of 20 items passed, 1892 s
    OPEN  slack        35 of 36 items passed, 1903 s
            fail setup/func/SS: -0.057875 ns (at least 0), lanes[0].lane.stage5_select[1]$_DFF_P_/QN to lanes[0].lane.slot[1].metric[109]$_DFFE_PP_/D; 891 of 47539 endpoints miss, by 18.31 ns in all [open: -57.9 ps over 891 endpoints on the ECO stage's extraction after 4,202 LVT-to-SLVT swaps (-137.4 ps over 4,058 in signoff-1); the worst paths run from the lanes' stage5_select registers through buffe
            note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
            note: the worst paths are in /var/cache/ldm_build/signoff/ldm_demapper/timing/MODE/CORNER/setup.rpt and hold.rpt
    PASS  corners      11 of 11 items passed, 1904 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  macros       11 of 11 items passed, 2114 s
    PASS  power        4 of 4 items passed, 2496 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    PASS  mutants      2 of 2 items passed, 2692 s
            note: survivor 13 (all): rtl/config_sync.sv:86: handshake.configured stuck at 1 as the condition of 'if (configured) begin', in the logic of handshake.settle
            note: survivor 27 (all): rtl/search_lane.sv:221: lanes[1].lane.burst_upper[3] stuck at 0 in 'burst_take_lower ? burst_lower[4:0] : burst_upper[4:0]', in the logic of lanes[1].lane.issue_index (Yosys's $mux, pin A, bit 3 of 5)
            note: survivor 91 (control): rtl/level_table.sv:241: levels.rotating stuck at 0 as the condition of 'stored_value <= value[a][(k + 1) % ENTRIES];', in the logic of levels.axis[1].entry[23].stored_label
            note: survivor 98 (control): rtl/sram_256x64.sv:31: '!write_enable' stuck at 1, in the logic of tiles.bank_memories[0].core_memory.read_done
    PASS  drc          3 of 3 items passed, 2740 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
            note: the deck ran on 96 of the die's 480 windows; --seed draws others
            note: 51866 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 2906 s
            note: static, with ideal supplies: VDD over its 33 pin shapes on M9; VSS over its 33 pin shapes on M9
    PASS  rtl          7 of 7 items passed, 3171 s
            note: compared only with scan_en = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 222 of 69527 compare points rest on 20000 random cycles (lanes[0].lane.stage2_cross_i[10], lanes[0].lane.stage2_cross_i[11], lanes[0].lane.stage2_cross_i[12] and 219 more)
    PASS  exceptions   3 of 3 items passed, 3812 s
    PASS  clocks       16 of 16 items passed, 3816 s
    PASS  constrained  19 of 19 items passed, 3816 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
    PASS  sdc          21 of 21 items passed, 3817 s
            note: the design's flow.sdc names constraints/shift.sdc, which the main [[mode]] does not list
    OPEN  routing      5 of 6 items passed, 6076 s
            fail rules/Metal_Spacing/M4: 4 in /var/cache/ldm_build/signoff/ldm_demapper/routing/violations.txt: inst:tiles.bank_memories[0].channel_memory.macro and tiles.bank_memories[1].channel_memory.macro_data[0] at 36.452 95.112 um, inst:tiles.bank_memories[0].core_memory.macro and tiles.bank_memories[0].vector_memory.macro_data[0] at 27.788 53.112 um, inst:tiles.bank_memories[0].vector_memory.ma
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cell=49.86 synth_cells=1.3669e+05 die_area_um2=47173 core_area_um2=46236 cell_area_um2=21304 wire_length_um=1.0693e+06 power_mw=62.816 period_ns=1.0047 setup_slack_ns=-0.057875 hold_slack_ns=0.00212 timed_endpoints=95538 exceptions=18 excepted_endpoints=1536 max_delays_ns=1
    SIGNOFF OPEN ldm_demapper (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against signoff-1: crossings passes with the restated reset entry; drc and lvs pass on the layout with the router's patch wires; hold passes at every corner in both modes (worst +2.1 ps); the shift-mode reset paths pass with the corrected input delay; setup at SS goes from -137.4 ps over 4,058 endpoints to -57.9 ps over 891; the slew misses go from 525 to 232 pins at SS (210 at TT, 261 at FF). Still open: the 4 M4 spacing markers at the stacked SRAMs, the 18 ports without a buffer, the slew and the setup misses. Power reads 62.82 mW (62.68 in signoff-1) and IR drop is unchanged (8.18 mV on VDD, 7.40 mV on VSS).

Own checks on the final layout, run by ``make signoff`` after the command (``build/check-*.log``; the clock tree and port insertion checks read the final stage's SPEF for each corner)::

    SCAN FLUSH PASS      15 core_clk chains of 1,467 or 1,468 flops and the 827-flop ring_clk chain, 2,976 shift cycles at 10 ns
    XPROP PASS           resets released at 3.02 ns (core) and 30.0 ns (ring); 999 core and 94 ring edge samples
    CLOCK TREE PASS      insertion 308.0 ps and skew 62.6 ps at SS (limits 350 and 80); 208.2 ps and 46.6 ps at FF
    PORT INSERTION PASS  537 port registers, largest difference from the mean -24.9 ps (limit 40 ps at SS and FF)
    SIZE PASS            core 235.548 x 196.290 um, starting utilization 53.9 % (target 54 % within 0.5 points)

Flow changes made after this run (merged at 6495f97, not yet routed) are listed in the README under Open and in ``runs/place-3.rst``.
