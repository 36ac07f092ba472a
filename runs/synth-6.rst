Synthesis run synth-6
=====================

Run synth-6 is ``make synth`` (``FLOW_OUT=build/flow``) on the RTL and synthesis script of the commit that adds ``search_lane_tests`` and ``context_gate``. It took about 6 minutes. The netlist was timed in OpenROAD at SS with ideal clocks and no wire load or parasitics, reading the libraries as ``flow/kit.tcl`` does, the synthesized ``synth.v`` and ``constraints/func.sdc``, and reading the arrival and slack at the ENA pin of every ICG cell; each gate was then classed by the registers on its gated clock in ``synth.v``. The timing script and the classing script were one-offs in the build folder and are not kept. The synth-5 column is taken from ``synth-5.rst``.

Cause
-----

Place-5 (RTL of synth-5) missed setup by 170.9 ps, TNS -23.0 ns, and 330 of its 708 failing endpoints were clock gate enables (TNS -15.5 ns of the -23.0). Its worst path, read with ``report_checks -format full_clock_expanded`` on ``place.odb``, runs::

        0.0   lanes[0].lane.stage5_metric[0]$_SDFF_PN1_/CLK
      130.4   _129997_/Y (INVx1)
      422.5   _132169_/Y (AO221x1), after four MAJx2 and five AO cells: the skip compare
      710.5   _136714_/Y (OA21x2), the end-of-cell decision and the slot's load
      786.0   place990/Y (BUFx10, 60 loads)
      860.6   clock_gate_and_78/Y (AND2x2), the slot gate's enable ANDed in by the placement stage
     1035.4   _238994_/ENA (ICGx3), through three buffers to the copy in the south strip
      864.6   required (70 ps gate lead, 30 ps uncertainty, 40.1 ps setup)

The gate is the one that synthesis put behind the slot gate on the context registers (``cell_data``) of a lane 0 slot. Of the gate families under -20 ps, the seven worst (-170.9 to -79.0 ps) gate ``cell_data`` and the next six (-31.2 to -20.0 ps) the level table's ``stored_value``. Counting named registers of place-5 in 40 um rows, bits 128 to 263 of every slot's ``cell_data`` (the prior fields) lie in the lowest row in both lanes (816 of 816 flip-flops a lane), next to the prior SRAMs and to the dispatcher's and start units' copies of the same fields, while the rest of ``cell_data`` and the search state lie 100 to 150 um further north beside stage 5. The context gate's copies therefore span the whole height of the core, and the enable reaches the southern copies last.

Fix
---

Two RTL changes, each keeping every register's value in every cycle (specification, RTL freeze):

* ``search_lane_tests`` holds the stop and skip compares, ``descend``, the end-of-cell decision and the direct result and load terms, with the same expressions as before. ``flow/synth.tcl`` maps it alone, as it maps the metric update, so that ABC does not trade its compares for area against a critical path that knows nothing of the enable's fanout and wires. An assertion compares its decision with the one implied by the next node of stage 5; with ``!next_valid`` dropped from the module's decision in a scratch copy, the assertion stopped the modulation and budget runs of the bench built with ``--assert``.
* ``context_gate`` gives each slot's ``cell_data`` a gate of its own that opens on the slot's load. A load always comes with the slot gate open, so the registers are written with no enable, synthesis adds no gate behind the slot gate, and the placement stage has no enables to AND on the way to the context's copies.

``make test`` passed (model 6 of 6, design 14 of 14, bench 14 of 14, 49.86 cycles per cell, as before), and all ten bench runs passed in a Verilator build with ``--assert``.

Results
-------

======================================================= =========================== ===========================
figure (SS, ideal clocks, no wire load)                 synth-5                     synth-6
======================================================= =========================== ===========================
context enable, latest arrival                          727.9 ps                    621.3 ps
search state enables, latest arrival                    741.5 ps                    615.8 ps
result register enable, latest arrival                  610.4 ps                    411.3 ps
level table ``stored_value`` enables, latest arrival                                691.2 ps
clock gates                                             172                         172
cells, with the 8 macros                                138,355                     140,526
flip-flops                                              23,094                      23,094
standard-cell area                                      18,155.7 um2                18,235.9 um2
======================================================= =========================== ===========================

The worst slack of the netlist is 160.9 ps (synth-4: 136.7 ps; ``synth-5.rst`` does not give it). The standard-cell area is the chip area of ``synth_stat.txt`` (25,115.35 um2) less the 6,879.5 um2 of the macros. The 2,171 more cells come mostly from ABC's mapping of the whole design, which moves with any edit; the module mapped alone is 2 compares of 16 bits and a few gates. The level table's ``stored_value`` gates, not changed here, are now the latest enables in the synthesized netlist; in place-5 they read -31.2 ps after placement.
