source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/eco_procs.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports/eco
set_thread_count $::env(FLOW_ROUTE_THREADS)

read_libraries
read_db $out_dir/eco_placed.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set placed [eco_instances]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# detailed route
# The router's passes are bounded lower than in the route stage: the 4 markers at the stacked SRAMs
# of route-1 stay from its fifth pass on, and every further pass only revisits them.
# When the repairs of flow/eco_apply.tcl touched no net (threshold swaps only, whose views share
# outline, pins and obstructions), every wire of the route stage stands and the router is not run:
# on this die its first pass alone takes about 15 minutes, whatever the number of nets to route.
# On a routed block the router can stop with DRT-1231 (a pin without an access point). In layout run 9
# it did so on scan enable pins of flip-flops with no new cell beside them, and in eco-9t destroying
# the named nets' wires did not converge: each new attempt stopped on other such pins. In layout run
# 14 and in eco-14b, two ECOs on the same routed database, it stopped on the same scan enable pin,
# once with the pin's net untouched and once with that net among the nets to route, so the pin and
# not its net decides. In eco-9f and in layout run 11 the router, given the database with every signal
# wire destroyed and the global route's guides kept, routed the whole block to no violation; but that
# route moves every path (eco-14: setup +1.8 ps before it, -16.5 ps after). So the first attempt
# routes the repaired nets only. If it stops on DRT-1231, each named cell is moved along its row to
# the nearest free place within a few sites (flow/eco_procs.tcl, eco_nudge), which changes its offset
# to the routing tracks, the wires of its nets are destroyed, the global route of those nets is made
# again, and the repaired nets are routed again. That is tried at most eco_nudge_attempts times; then
# every signal net is routed afresh.
set handle [open $out_dir/eco_route_nets.txt]
set nets_to_route [string trim [read $handle]]
close $handle
if {![string is integer -strict $nets_to_route]} {
  error "ECO route: unreadable net count '$nets_to_route' in $out_dir/eco_route_nets.txt"
}
set eco_route_iterations 20
set eco_nudge_attempts 2
set eco_nudge_sites 8
set eco_route_attempts [expr {$nets_to_route > 0 ? $eco_nudge_attempts + 2 : 0}]
if {$nets_to_route == 0} {
  puts "eco route: no net to route, the detailed router is not run"
}
set eco_route_mode "repaired nets"
set nudged [dict create]
set stage_log [file join $out_dir logs eco.log]
set seen_pins [dict create]
if {[file readable $stage_log]} {
  set handle [open $stage_log]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
    dict set seen_pins $pin 1
  }
  close $handle
}
for {set attempt 1} {$attempt <= $eco_route_attempts} {incr attempt} {
  puts "eco route attempt $attempt: $eco_route_mode"
  # tee runs its command as a list of words, with no substitution
  set route [list detailed_route \
    -droute_end_iter $eco_route_iterations \
    -or_seed $route_seed \
    -output_drc $out_dir/reports/eco_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
  set failed [catch {tee -variable route_log $route} message]
  if {!$failed} { break }
  # The router raises DRT-1231 in its worker threads, and in layout run 9 the captured output held
  # no such line while the stage log did, so the stage log is read as well; pins that the log named
  # before this session started are left out.
  set pins [dict create]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] {
    dict set pins $pin 1
  }
  if {[file readable $stage_log]} {
    set handle [open $stage_log]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      if {![dict exists $seen_pins $pin]} { dict set pins $pin 1 }
    }
    close $handle
  }
  puts "eco route attempt $attempt: $message, [string length $route_log] characters captured, pins without access point: [dict keys $pins]"
  if {$message ne "DRT-1231" || $attempt == $eco_route_attempts || $eco_route_mode eq "every signal net"} {
    error "ECO detailed route failed: $message"
  }
  # the cells of the named pins that have not been moved yet
  set cells [dict create]
  foreach pin [dict keys $pins] {
    # the router prints the instance's name as the database holds it, brackets escaped
    set name [join [lrange [split $pin /] 0 end-1] /]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "ECO route: no instance $name for the pin $pin" }
    if {![dict exists $nudged $name]} { dict set cells $name $inst }
  }
  if {$attempt <= $eco_nudge_attempts && [dict size $cells] > 0} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
    global_route -start_incremental
    set moved {}
    dict for {name inst} $cells {
      set shift [eco_nudge $inst $eco_nudge_sites]
      if {$shift == 0} { continue }
      dict set nudged $name $shift
      lappend moved $name
    }
    set destroyed [eco_destroy_wires [eco_cell_nets $moved]]
    global_route -end_incremental
    puts "eco route attempt $attempt: DRT-1231, [llength $moved] of [dict size $cells] cells moved ([join [lmap name $moved {format "%s by %d sites" $name [dict get $nudged $name]}] {, }]), wires of $destroyed nets destroyed"
    if {[llength $moved] > 0} {
      set eco_route_mode "repaired nets, [dict size $nudged] cells moved"
      continue
    }
  }
  set all [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
    dict set all [$net getName] $net
  }
  puts "eco route attempt $attempt: DRT-1231, wires of [eco_destroy_wires $all] signal nets destroyed, the global route's guides kept"
  set eco_route_mode "every signal net"
}
set handle [open ${reports}_summary.txt a]
puts $handle "detailed route: [expr {$eco_route_attempts == 0 ? {not run} : "$eco_route_mode, attempt $attempt"}]"
dict for {name shift} $nudged { puts $handle "moved for pin access: $name by $shift sites" }
close $handle

# fill
# The route stage's fill and its SLVT twins, and RVT twins for the cells that the hold swaps of
# flow/eco.tcl took to RVT: the placer finds no fill for an implant that the list leaves out (DPL-0050).
set fillers [concat $filler_cells [lmap cell $filler_cells {regsub {_L$} $cell _SL}] \
  [lmap cell $filler_cells {regsub {_L$} $cell _R}]]
filler_placement $fillers
global_connect
check_placement -verbose

# Routing and fill may add fill cells and nothing else.
set changes [eco_compare $placed]
set wrong {}
foreach kind {added removed resized moved swapped} {
  foreach name [dict get $changes $kind] {
    if {$kind eq "moved" && [dict exists $nudged $name]} { continue }
    lappend wrong "$name $kind"
  }
}
if {[llength $wrong]} {
  error "ECO routing changed cells: [llength $wrong], first [lrange $wrong 0 4]"
}
write_db $out_dir/eco_routed.odb

# timing on a new extraction of the result
# The database is written first, because extraction drops the router's patch wires.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco_routed.spef
read_spef -corner ss $out_dir/eco_routed.spef
read_spef -corner ff $out_dir/eco_routed.spef
set lines [list [eco_timing_line routed]]
lassign [eco_vt_count] cells slvt
lappend lines [format "cells %d, SLVT %d (%.1f %%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
set handle [open ${reports}_summary.txt a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 > ${reports}_routed_paths.txt
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> ${reports}_routed_paths.txt
