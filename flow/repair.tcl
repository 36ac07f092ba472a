source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_db $out_dir/place.odb
set_dont_use $dont_use
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]
source flow/clock_gate_lead.tcl

# setup repair
# Kept apart from placement because on 140,000 cells it had not finished its first pass after
# half an hour; the worst fifth of the violating endpoints, two passes.
estimate_parasitics -placement
# one line per endpoint, which the stall watchdog of the stage reads as progress
set_debug_level RSZ repair_setup 1
repair_timing -setup -setup_margin $setup_margin -repair_tns 20 -max_passes 2 -max_iterations $repair_iterations -max_utilization 75
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $out_dir/repair.odb
set stage repair
source flow/reports.tcl
