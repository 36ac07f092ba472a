source flow/kit.tcl
source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_db $out_dir/[expr {[info exists ::env(FLOW_FINAL_FROM)] ? $::env(FLOW_FINAL_FROM) : "eco"}].odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# database, DEF and netlist before extraction, which drops the router's patches
global_connect
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/final.v
write_sdc $out_dir/final.sdc

# extraction
# M8 and M9 carry no resistance in the platform's layer data, and the extraction stops without it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# The extraction rules hold one corner, so the FF file is a copy of the SS one.
write_spef $out_dir/final_ss.spef
file copy -force $out_dir/final_ss.spef $out_dir/final_ff.spef
# Extraction alone leaves the timer without wire parasitics: the reports below read them back.
read_spef -corner ss $out_dir/final_ss.spef
read_spef -corner ff $out_dir/final_ff.spef

set stage final
set reports $out_dir/reports/$stage
report_tns > ${reports}_timing.txt
report_wns >> ${reports}_timing.txt
foreach corner {ss ff} {
  foreach delay {max min} {
    report_checks -path_delay $delay -scenes $corner -group_path_count 5 -format end >> ${reports}_timing.txt
  }
}
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > ${reports}_paths_full.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> ${reports}_paths_full.txt
source flow/clock_reports.tcl
puts [read [open ${reports}_timing.txt]]
