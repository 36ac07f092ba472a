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
#
# The router can stop with DRT-1231 (a pin without an access point) on a routed block: in layout run 9
# on scan enable pins of flip-flops with no new cell beside them, and in layout runs 14 and 15 and
# eco-14b on the same scan enable pin, ring.table_entry[158]/SE, whether its net was among the nets to
# route or not. The cause, read in layout run 15, is a wire end of the route stage on a worker edge
# of the router's first pass that lies on a pin whose access points all lie in the next worker
# (flow/eco_boundary_nets.py). So the wires of every net with such a wire end are destroyed before the
# router runs, and those nets are routed afresh with their global route's guides.
# flow/eco_route.sh runs this script once for each attempt, each in a process of its own on the
# database that flow/eco_apply.tcl wrote: in layout run 15 the second attempt, made in the process in
# which the first had stopped, read as many violations in its first pass as a route of every net, so
# the stopped router had left the wires of the database unusable. If an attempt stops on DRT-1231
# all the same, the script writes the cells of the named pins to eco_route_state.txt and exits with
# status 3; the next attempt moves each such cell along its row to the nearest free place within a
# few sites (flow/eco_procs.tcl, eco_nudge), destroys the wires of its nets and makes their global
# route again, at most eco_nudge_attempts times, and then routes every signal net afresh with the
# global route's guides kept (eco-9f and layout run 11 routed so to no violation, but that route moves
# every path: eco-14, setup +1.8 ps before it, -16.5 ps after).
set handle [open $out_dir/eco_route_nets.txt]
set nets_to_route [string trim [read $handle]]
close $handle
if {![string is integer -strict $nets_to_route]} {
  error "ECO route: unreadable net count '$nets_to_route' in $out_dir/eco_route_nets.txt"
}
set eco_route_iterations 20
set eco_nudge_attempts 2
set eco_nudge_sites 8
set attempt $::env(ECO_ROUTE_ATTEMPT)
if {![string is integer -strict $attempt] || $attempt < 1} {
  error "ECO route: attempt '$attempt' is no positive number"
}
set state_file $out_dir/eco_route_state.txt
set stage_log [file join $out_dir logs eco.log]

# what the attempts before this one asked for: cells to move, in order, and whether to route every net
set moves {}
set full 0
if {$attempt > 1} {
  set handle [open $state_file]
  foreach line [split [string trim [read $handle]] \n] {
    switch -- [lindex $line 0] {
      move { lappend moves [lindex $line 1] }
      full { set full 1 }
      default { error "ECO route: unreadable line '$line' in $state_file" }
    }
  }
  close $handle
}

set eco_route_mode "repaired nets"
set nudged [dict create]
if {$nets_to_route == 0} {
  puts "eco route: no net to route, the detailed router is not run"
} else {
  # nets with a wire end on a worker edge, on a pin of their own
  set handle [open $out_dir/eco_boundary_nets.txt]
  set names [split [string trim [read $handle]] \n]
  close $handle
  set last [lindex $names end]
  set names [lrange $names 0 end-1]
  if {[lindex $last 0] ne "end" || [lindex $last 1] != [llength $names]} {
    error "ECO route: $out_dir/eco_boundary_nets.txt does not end with its count ('$last')"
  }
  set boundary [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO route: no net $name, named in $out_dir/eco_boundary_nets.txt" }
    dict set boundary $name $net
  }
  set destroyed [eco_destroy_wires $boundary]
  puts "eco route attempt $attempt: wires of $destroyed of [dict size $boundary] nets with a wire end on a worker edge over their own pin destroyed"
  append eco_route_mode ", $destroyed nets with a wire end on a worker edge"

  if {[llength $moves] > 0} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
    global_route -start_incremental
    set moved {}
    foreach name $moves {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "ECO route: no instance $name in $state_file" }
      set shift [eco_nudge $inst $eco_nudge_sites]
      if {$shift == 0} { continue }
      dict set nudged $name $shift
      lappend moved $name
    }
    set destroyed [eco_destroy_wires [eco_cell_nets $moved]]
    global_route -end_incremental
    puts "eco route attempt $attempt: [llength $moved] of [llength $moves] cells moved ([join [lmap name $moved {format "%s by %d sites" $name [dict get $nudged $name]}] {, }]), wires of $destroyed nets destroyed"
    append eco_route_mode ", [dict size $nudged] cells moved"
  }
  if {$full} {
    set all [dict create]
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} { continue }
      dict set all [$net getName] $net
    }
    puts "eco route attempt $attempt: wires of [eco_destroy_wires $all] signal nets destroyed, the global route's guides kept"
    set eco_route_mode "every signal net"
  }

  set seen_pins [dict create]
  if {[file readable $stage_log]} {
    set handle [open $stage_log]
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $handle]] {
      dict set seen_pins $pin 1
    }
    close $handle
  }
  puts "eco route attempt $attempt: $eco_route_mode"
  # tee runs its command as a list of words, with no substitution
  set route [list detailed_route \
    -droute_end_iter $eco_route_iterations \
    -or_seed $route_seed \
    -via_in_pin_bottom_layer $via_in_pin_layer \
    -via_in_pin_top_layer $via_in_pin_layer \
    -output_drc $out_dir/reports/eco_route_drc.rpt \
    -drc_report_iter_step 10 \
    -verbose 1]
  if {[catch {tee -variable route_log $route} message]} {
    # The router raises DRT-1231 in its worker threads, and in layout run 9 the captured output held
    # no such line while the stage log did, so the stage log is read as well; pins that the log named
    # before this attempt started are left out there.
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
    if {$message ne "DRT-1231" || $full} {
      error "ECO detailed route failed: $message"
    }
    # the cells of the named pins that no attempt has moved yet
    set cells {}
    foreach pin [dict keys $pins] {
      # the router prints the instance's name as the database holds it, brackets escaped
      set name [join [lrange [split $pin /] 0 end-1] /]
      if {[$block findInst $name] eq "NULL"} { error "ECO route: no instance $name for the pin $pin" }
      if {$name ni $moves && $name ni $cells} { lappend cells $name }
    }
    set handle [open $state_file a]
    if {$attempt <= $eco_nudge_attempts && [llength $cells] > 0} {
      foreach name $cells { puts $handle [list move $name] }
      puts "eco route attempt $attempt: DRT-1231, the next attempt moves [llength $cells] cells"
    } else {
      puts $handle full
      puts "eco route attempt $attempt: DRT-1231, the next attempt routes every signal net"
    }
    close $handle
    exit 3
  }
}
set handle [open ${reports}_summary.txt a]
puts $handle "detailed route: [expr {$nets_to_route == 0 ? {not run} : "$eco_route_mode, attempt $attempt"}]"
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
