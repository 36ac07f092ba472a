# Threshold swaps on the routed ECO database, timed on the extraction that flow/eco_route.tcl made
# of it. The ECO's detailed route can make a net slower than the extraction before it showed
# (eco-8a: one rerouted net of the output unit's select tree lost 8.7 ps; eco-9f: the reroute of
# every signal net left one endpoint at -13.0 ps where the ECO had +2.0 ps). A swap keeps outline,
# pins and obstructions, so every wire stands and the extraction stays valid: no router is run.
# The database is read without extraction, so the router's patch wires stay.
source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/eco_procs.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports/eco
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_libraries
read_db $out_dir/eco_routed.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
read_spef -corner ss $out_dir/eco_routed.spef
read_spef -corner ff $out_dir/eco_routed.spef
set placed [eco_instances]
set eco_swapped [dict create]
set eco_original [dict create]

set lines [list [eco_timing_line "routed"]]
# setup: the final stage extracts these same wires, so a small margin suffices here
set touch_setup_margin 5
set setup_swaps [eco_setup_swaps $touch_setup_margin 15 0.30 4]
# slew: drivers of nets over the limit to SLVT where hold allows
set slew_swaps [eco_slew_swaps ${reports}_touch_slew.txt 15]
lappend lines [eco_timing_line "touch"]
lappend lines "touch swaps: setup $setup_swaps, slew drivers $slew_swaps"

# the touch may swap thresholds and nothing else
set changes [eco_compare $placed]
set wrong {}
foreach kind {added removed resized moved} {
  foreach name [dict get $changes $kind] { lappend wrong "$name $kind" }
}
if {[llength $wrong]} {
  error "ECO touch changed cells: [llength $wrong], first [lrange $wrong 0 4]"
}
lassign [eco_vt_count] cells slvt
lappend lines [format "cells %d, SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set handle [open ${reports}_summary.txt a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > ${reports}_touch_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> ${reports}_touch_paths.txt
write_db $out_dir/eco.odb
