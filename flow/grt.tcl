source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_db $out_dir/cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# scan enable
# The functional SDC holds scan_en by case analysis, which hides its 24,000 loads from repair. The
# port is freed and the net repaired on placement estimates before global routing, because with
# global-route parasitics every buffer on it starts an incremental route.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# global route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
pin_access -via_in_pin_bottom_layer $via_in_pin_layer -via_in_pin_top_layer $via_in_pin_layer
global_route -congestion_iterations 50 -congestion_report_file $out_dir/reports/grt_congestion.rpt

# repair against global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_repair.rpt

if {$grt_repair_timing} {
  estimate_parasitics -global_routing
  set_debug_level RSZ repair_setup 1
  repair_timing -setup -setup_margin $grt_setup_margin -repair_tns 20 -max_passes 2 -max_iterations $repair_iterations -max_utilization 75
  # The repair is bounded by buffer count: in grt-6 it went on adding about one buffer a move for 13
  # minutes, with one endpoint left under zero (-4.6 ps) of the 2,334 under the margin. At the bound
  # it stops with RSZ-0060 and keeps the buffers it has inserted.
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 1 -verbose} message]} {
    if {$message ne "RSZ-0060"} { error $message }
    puts "hold repair stopped at its buffer bound"
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $out_dir/reports/grt_congestion_timing.rpt
}

# antennas
# The technology LEF states no antenna rules, so this finds nothing on this kit.
check_antennas -report_file $out_dir/reports/grt_antenna.txt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
write_db $out_dir/grt.odb
write_guides $out_dir/grt.guide
set stage grt
source flow/reports.tcl
source flow/clock_reports.tcl
