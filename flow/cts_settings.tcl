# clock tree
# SLVT buffers, a wide root buffer at the north entry, and the tree's wires on M5 and above
set clock_min_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
# hold margin in ps, repaired at SS and FF together
set hold_margin 10
set clock_gate_and AND2x2_ASAP7_75t_SL
# share of violating endpoints that setup repair takes on after the tree
set cts_repair_tns 5
