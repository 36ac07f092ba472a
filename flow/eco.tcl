# The threshold views of a cell share outline, pins and obstructions, so a swap leaves the placement
# and every wire valid. The swaps chosen here are applied to the routed database by
# flow/eco_apply.tcl, because the extraction below drops the router's patch wires.
source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_libraries
read_db $out_dir/route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# parasitics from the routed wires, as in the final stage
# Extraction alone leaves the timer without wire parasitics: they are written out and read back for
# each corner. (Until this was done the stage read 116.8 ps of setup slack where the routed layout
# has -137.4 ps.)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef
read_spef -corner ss $out_dir/eco.spef
read_spef -corner ff $out_dir/eco.spef

source flow/eco_procs.tcl
set reports $out_dir/reports/eco
# footprint and master of every instance before the swaps
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set before [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]
  dict set masters [$inst getName] [$master getName]
}
set lines [list [eco_timing_line before]]
set eco_swapped [dict create]
set eco_original [dict create]

# setup: LVT to SLVT on the paths under a margin, leaving cells under 15 ps of hold slack alone, at
# most 30% SLVT (the specification allows 35%). The margin covers the detailed route of the ECO's
# nets: in eco-8a the route of 122 nets cost the worst path 8.0 ps (+9.8 to +1.8 ps), and in eco-9f
# the route of every signal net cost it 15.0 ps (+2.0 to -13.0 ps). Until then the stage swapped
# only on violating paths and entered its route with the +2.0 ps of layout run 9.
set setup_swaps [eco_setup_swaps 15 15 0.30 4]
lappend lines [eco_timing_line "setup"]
# hold: one threshold step slower on the FF hold paths under 2 ps, on cells with 60 ps of setup slack
set hold_swaps [eco_hold_swaps 2 60 6]
lappend lines [eco_timing_line "hold"]
# slew: drivers of nets over the limit to SLVT where hold allows
set slew_swaps [eco_slew_swaps ${reports}_slew.txt 15]
lappend lines [eco_timing_line "slew"]
lappend lines "swaps: setup $setup_swaps, hold $hold_swaps, slew drivers $slew_swaps"

# the swap must leave every instance where and as large as it was
set changed {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  incr count
  if {![dict exists $before $name]} { lappend changed "$name added"; continue }
  if {[dict get $before $name] ne [list [$master getWidth] [$master getHeight] [$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed its footprint or place"
  }
}
if {$count != [dict size $before]} { lappend changed "instance count [dict size $before] -> $count" }
if {[llength $changed]} {
  error "ECO changed the layout: [llength $changed] instances, first [lrange $changed 0 4]"
}

lassign [eco_vt_count] cells slvt
lappend lines [format "cells %d, SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set handle [open ${reports}_summary.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > ${reports}_paths_full.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> ${reports}_paths_full.txt

# The extraction above drops the router's patch wires, so this database is not written. The swaps
# are written out and applied to the routed database by flow/eco_apply.tcl.
set handle [open $out_dir/eco_swaps.tcl w]
puts $handle "# threshold swaps of the ECO stage, written by flow/eco.tcl"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master ne [dict get $masters $name]} {
    puts $handle [list replace_cell $name $master]
  }
}
close $handle
