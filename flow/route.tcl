source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
set out_dir $::env(FLOW_OUT)
# The router's result depends on the thread count, which flow.mk fixes (FLOW_ROUTE_THREADS) and puts
# on the stage's command line, so that a changed count reruns the stage.
set_thread_count $::env(FLOW_ROUTE_THREADS)

read_libraries
read_db $out_dir/grt.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# detailed route
# Fill and decap go in after the router, as the kit's reference flow does. With the 170,885 fill and
# decap cells placed first, the router's memory reached 37 GB at half of its first pass (grt-1).
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
detailed_route \
  -droute_end_iter $route_iterations \
  -or_seed $route_seed \
  -via_in_pin_bottom_layer $via_in_pin_layer \
  -via_in_pin_top_layer $via_in_pin_layer \
  -output_drc $out_dir/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1
write_db $out_dir/route_nofill.odb

# fill
# Each threshold flavour needs fill of its own implant, so the SLVT twins of the fill cells are added.
set fillers [concat $filler_cells [lmap cell $filler_cells {regsub {_L$} $cell _SL}]]
filler_placement $fillers
global_connect
check_placement -verbose
check_antennas -report_file $out_dir/reports/route_antenna.txt

write_db $out_dir/route.odb
