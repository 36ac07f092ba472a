source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_db $out_dir/gpl.odb
set_dont_use $dont_use
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# port buffers
# Every data port meets one buffer before any logic (electrical rule, 18 ports without one in
# signoff-1). buffer_ports skips a port under case analysis, so scan_en is freed for it.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set_case_analysis 0 [get_ports scan_en]

source flow/clock_gate_copies.tcl
source flow/clock_gate_lead.tcl

# electrical repair
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 10
global_connect
detailed_placement

optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
write_db $out_dir/place.odb
write_def $out_dir/place.def
set stage place
source flow/reports.tcl
