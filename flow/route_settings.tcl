# global route
set layer_adjustment 0.25
# Setup is repaired on global-route parasitics to a margin of their 99th percentile optimism against
# the extraction of the routed layout (67.8 ps, run margin-1); placement estimates after the tree were
# 131.0 ps optimistic there, mostly on nets of 32 loads or more. The repair is bounded by
# repair_iterations and prints each endpoint.
set grt_repair_timing 1
set grt_setup_margin 70

# pin access
# The M1 pad of a via onto a cell pin stays inside the pin. The kit's VIA12 pad is 18 nm wide, as
# wide as the cells' M1 pins, so a via on an M1 track 1 nm off a pin's centre, or at the corner of
# an L-shaped pin, left a part of the pad outside the pin, whose short edges broke the M1-M3 rules
# S.2, S.4 and S.5 of the design rule manual (18 to 20 nm to a neighbour, against 25 and 31 nm).
set via_in_pin_layer M1

# detailed route
# In route-1 the marker count reached its last value (4) at pass 5 and held it for 58 more passes
# (24 minutes), so the router stops after 20.
set route_iterations 20
set route_seed 42
set filler_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L}
