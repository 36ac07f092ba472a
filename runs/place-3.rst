Placement run place-3
=====================

Run place-3 is ``make place`` with the flow of commit 188b647 (merged into main as 6495f97) and the RTL of def2972, in a build folder of its own. Against place-2 it changes the synthesis script (the lanes' metric update, ``search_lane_update``, mapped by ABC on its own and flattened after it), the floorplan (2.16 um between stacked SRAMs), the placement stage (a buffer on every data port, a 20% slew margin) and the margins of the later repairs (60 ps setup, 15 ps hold).

Synthesis (synth-3, ``build/flow/reports/synth_stat.txt``): 139,252 cells and 25,028 um2 with the macros, against 136,702 cells and 24,778 um2 in synth-2; 18,148.3 um2 of standard cells before the scan swap, a starting utilization of 54.4% in the fixed outline. Timed alone at SS with ideal clocks and no wires (OpenSTA on the synthesized netlist, func SDC), the worst path from a ``stage5_select`` register has 331.7 ps of slack against 176.3 ps in synth-2, whose path holds a ten-cell MAJx2 ripple chain, and the endpoints under 260 ps of slack fall from 9,264 to 1,725; the largest groups left start at ``levels.level_axis`` (985) and ``stage1_level`` (235).

Global placement (gpl-3, timing driven, ``build/flow/reports/gpl_summary.txt``)::

    placed cells          134600
    SLVT share               9.5 %
    cell area              19809 um2
    utilization             58.0 %
    setup WNS              -77.2 ps
    setup TNS            -4253.9 ps
    hold WNS at ss          -9.7 ps
    hold WNS at ff         -14.0 ps

A first placement stage also bounded fanout at 32 for the electrical repair. It found 970 fanout violations and strung BUFx2 buffers of 32 loads each in series on the wide nets, five on the worst path with 190 to 230 ps of slew each, and setup went to -333.0 ps (TNS -249.3 ns). The bound was taken out (188b647) and the stage run again from gpl-3.

Placement (place-3, ``build/flow/reports/place_summary.txt``; 305 input and 230 output port buffers, 442 repair buffers on 252 nets)::

    placed cells          135690
    SLVT share               9.4 %
    cell area              19972 um2
    utilization             58.4 %
    setup WNS              -39.6 ps
    setup TNS             -697.6 ps
    hold WNS at ss           8.3 ps
    hold WNS at ff         -14.1 ps

Place-2 read -71.1 ps and -12.3 ns at the same point.

Setup repair (repair-3, 60 ps margin, 14 minutes; ``build/flow/reports/repair_summary.txt``): setup WNS +27.1 ps, TNS 0, with 55 endpoints still inside the margin, 1,231 cells resized and 3 buffers added; SLVT 10.3%, cell area 19,974 um2. Repair-2 ended at +0.7 ps with no margin.

The clock tree, global and detailed route of this flow had not finished when this record was written.
