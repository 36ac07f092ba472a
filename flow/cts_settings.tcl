# clock tree
# SLVT buffers, a wide root buffer at the north entry, and the tree's wires on M5 and above
set clock_min_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_entry_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 12
set clock_cluster_diameter 30
# leaf clusters, at most this many registers and this half perimeter in um
set clock_leaf_size 20
set clock_leaf_span 40
# leaf drivers by register count
set clock_leaf_gates {6 ICGx2_ASAP7_75t_SL 12 ICGx3_ASAP7_75t_SL 1000000 ICGx4_ASAP7_75t_SL}
set clock_leaf_buffers {6 BUFx3_ASAP7_75t_SL 12 BUFx4f_ASAP7_75t_SL 1000000 BUFx5_ASAP7_75t_SL}
# leaf drivers then step up these ladders by load (flow/clock_leaf_sizes.tcl)
set clock_leaf_ladders {
  {ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL}
  {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
}
# bound on a register clock pin's slew at SS on placement estimates in ps, and on the sizing passes
set clock_leaf_slew 50
set clock_leaf_passes 6
# SRAM clock leaves, and their distance from the macro edge in um
set clock_sram_buffer BUFx6f_ASAP7_75t_SL
set clock_sram_gap 2.5
# hold margin in ps, repaired at SS and FF together
# 10 ps left -6.6 ps at FF at SRAM data pins and input ports after routing (signoff-1)
set hold_margin 15
set clock_gate_and AND2x2_ASAP7_75t_SL
# lead of a gate's clock pin over its registers' in ps, for timing before the tree: the ICG copy's own
# delay at its leaf load (clock pin 227.4 ps, registers 297.0 ps at SS in the tree of 6495f97)
set gate_clock_lead 70
# share of violating endpoints that setup repair takes on after the tree
set cts_repair_tns 5
# bound on setup repair moves before the tree
set repair_iterations 1500
# bound on setup repair moves after the tree (the 6495f97 run made 76 and then none for two hours)
set cts_repair_iterations 400
