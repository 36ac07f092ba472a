# floorplan
set core_utilization 0.54
set aspect_ratio 1.2
set core_margin 1.08
set port_strip 10.0
set macro_channel 8.64
set macro_halo 2.0
# vertical gap between SRAMs stacked in a column, in whole rows: with none, the wire to the lowest pin
# of the upper macro comes within M4 spacing of the lower macro's obstruction (route-1)
set macro_stack_gap 2.16

# routing
set min_routing_layer M2
set max_routing_layer M7

# placement
set place_density 0.64

# repair margins before routing
# setup margin in ps: placement estimates read -2.9 ps after the tree where the routed layout read
# -137.4 ps (signoff-1), most of it on long buffered nets
set setup_margin 60
# slew margin in percent of the limit: nets repaired to 288 ps on estimates reached up to 388 ps
# routed (signoff-1)
set slew_margin 20

# scan
set core_scan_chains 15
set ring_scan_chains 1
