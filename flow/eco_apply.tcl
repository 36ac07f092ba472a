# The routed database is read afresh, without extraction, so the router's patch wires stay on every
# net that the repairs leave alone. Timing comes from the extraction of flow/eco.tcl.
source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
source flow/route_settings.tcl
source flow/eco_procs.tcl
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports/eco
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

read_libraries
read_db $out_dir/route.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]
set routed [eco_instances]

# threshold swaps
set swaps 0
set handle [open $out_dir/eco_swaps.tcl]
foreach line [split [read $handle] \n] {
  if {[string match replace_cell* $line]} { incr swaps }
}
close $handle
source $out_dir/eco_swaps.tcl
puts "applied $swaps threshold swaps"

# fill and decap out before any cell is added or moved
remove_fillers

# parasitics
# The stage's extraction times every routed net. The placement estimate is made first only to give
# the repairs a model for the nets that they create or change.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
estimate_parasitics -placement
read_spef -corner ss $out_dir/eco.spef
read_spef -corner ff $out_dir/eco.spef
set lines [list [eco_timing_line swapped]]
puts [lindex $lines end]

# The global router is started before the first edit, so that its callbacks see every net that the
# repairs change. Started inside repair_timing instead, it crashed in dbInst::swapMaster (eco-2).
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
global_route -start_incremental

# clock skew
# The specification's skew limit at SS, with a margin for the detailed route of the new nets.
set eco_skew_limit 80.0
set eco_skew_margin 5.0
set eco_skew_buffer BUFx3_ASAP7_75t_SL
set skew_buffers [eco_skew_buffers core_clk ss $eco_skew_limit $eco_skew_margin $eco_skew_buffer 2 $out_dir/eco.spef $routed]

# slew
# The nets with a pin over the limit on the routed extraction get a buffer for every group of their
# loads, placed at the group's centre (flow/eco_procs.tcl, eco_slew_buffers). In layout run 14 the
# extraction had 75 pins over the limit at SS on 4 nets of 45 to 130 loads, each behind one buffer of
# the placement stage; repair_design, run first then, timed every net it buffered on a placement
# estimate, inserted 175 buffers in 143 nets, and the split of its new nets added 403 more, 578 cells
# and 767 nets to route for 4 nets. repair_design now runs only on what the split leaves over the
# limit, with the margin of the stages before routing (flow/settings.tcl), because the ECO's route
# may route every signal net afresh (flow/eco_route.tcl): in eco-9f that route took a net of 55
# loads, under the limit on the ECO's extraction with the former 10% margin, to 323.5 ps at FF.
set eco_slew_group 16
set eco_slew_buffer BUFx4f_ASAP7_75t_SL
# One round: a second one would read the split nets on stale parasitics before the refresh below.
set slew_buffers [eco_slew_buffers $eco_slew_group $eco_slew_buffer 1]
eco_refresh_parasitics $out_dir/eco.spef $routed
set eco_slew_rounds 3
set eco_slew_margin $slew_margin
set over [expr {[llength [eco_slew_pins ss]] + [llength [eco_slew_pins ff]]}]
puts [format "eco slew: %d buffers split the nets over the limit, %d pins over the limit at SS and FF after" $slew_buffers $over]
for {set round 1} {$round <= $eco_slew_rounds && $over > 0} {incr round} {
  repair_design -slew_margin $eco_slew_margin -cap_margin 10
  set previous $over
  set over [expr {[llength [eco_slew_pins ss]] + [llength [eco_slew_pins ff]]}]
  puts [format "eco slew round %d: %d pins over the limit at SS and FF before, %d after" $round $previous $over]
  if {$over >= $previous} { break }
}
eco_refresh_parasitics $out_dir/eco.spef $routed
# The ECO's route can push a net of many loads over the limit (flow/eco_procs.tcl,
# eco_slew_near_buffers). The limit is the libraries' default max transition, the command's.
set eco_slew_limit 320.0
set eco_slew_near_margin 10
set added_nets [eco_cell_nets [dict get [eco_compare $routed] added]]
incr slew_buffers [eco_slew_near_buffers $eco_slew_group $eco_slew_buffer $eco_slew_limit $eco_slew_near_margin $added_nets $slew_buffers]
eco_refresh_parasitics $out_dir/eco.spef $routed
lappend lines [eco_timing_line slew]
puts [lindex $lines end]

# setup
# repair_timing judges a resized driver on a placement estimate of its net, which read 0.2 ps where
# the net's extraction gave -38.8 ps (eco-3). Each round is therefore judged again on the extraction,
# and a round that leaves WNS worse there is undone.
# The rounds aim at a margin over zero for the detailed route of the new and resized nets: in layout
# run 14 the threshold swaps of flow/eco.tcl left +1.8 ps on a path whose cells were all SLVT already
# (lanes[1].lane.slot_ready[1] to stage1_metric[225], a chain of six buffers of 15 to 54 loads), and
# the ECO's route took it to -16.5 ps.
set eco_setup_rounds 5
set eco_setup_target 10.0
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
for {set round 1} {$round <= $eco_setup_rounds && $wns < $eco_setup_target} {incr round} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters $inst [[$inst getMaster] getName] }
  repair_timing -setup -sequence sizeup -setup_margin $eco_setup_target -max_passes 4 -skip_last_gasp
  set estimated [sta::time_sta_ui [sta::worst_slack_cmd max]]
  eco_refresh_parasitics $out_dir/eco.spef $routed
  set previous $wns
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco setup round %d: WNS %.1f ps on the extraction (%.1f ps on estimates, %.1f ps before)" \
    $round $wns $estimated $previous]
  if {$wns > $previous} { continue }
  set undone 0
  dict for {inst master} $masters {
    if {[[$inst getMaster] getName] ne $master} {
      replace_cell [$inst getName] $master
      incr undone
    }
  }
  eco_refresh_parasitics $out_dir/eco.spef $routed
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts [format "eco setup round %d undone: %d cells back to their masters, WNS %.1f ps" $round $undone $wns]
  break
}
lappend lines [eco_timing_line setup]
puts [lindex $lines end]

# useful skew
# In layout run 14 the worst path after the threshold swaps ran through cells that were all SLVT, and
# sizing, judged on the extraction, made it worse (eco-14b), so the registers that capture the paths
# under the target get their clock later by one buffer where hold, the paths that they launch and the
# skew limit allow (flow/eco_procs.tcl, eco_setup_skew). A BUFx3 is taken as 20 ps for those tests
# (it added 15.0 ps to three register clock pins at SS on placement estimates of layout run 15's tree
# stage), and hold at the register's data inputs must keep 10 ps over that; skew and hold are read
# again once the buffers stand. The scan input is not counted: in layout run 15 the step refused both
# registers under the target on hold, and for the worst (lanes[1].lane.stage1_metric[225], setup
# +1.8 ps) the scan input limited it (22.9 ps at FF, against 34.1 ps at its D input), a path that the
# hold repair below mends with a buffer that no function path runs through.
set useful_buffers [eco_setup_skew core_clk $eco_setup_target $eco_skew_limit $eco_skew_margin 10.0 20.0 \
  $eco_skew_buffer 8 $out_dir/eco.spef $routed]
lappend lines [eco_timing_line skew]
puts [lindex $lines end]

# hold
# repair_timing can leave a few endpoints in every round (RSZ-0064), so a buffer is put in front of
# each endpoint that it leaves under the margin. insert_buffer crashes without -buffer_name and
# -net_name.
set eco_hold_margin 5
set eco_hold_buffer BUFx2_ASAP7_75t_L
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 2 -max_passes 4
eco_refresh_parasitics $out_dir/eco.spef $routed
set hold_buffers [eco_hold_buffers $eco_hold_margin 60 $eco_hold_buffer 4]
eco_refresh_parasitics $out_dir/eco.spef $routed
lappend lines [eco_timing_line hold]
puts [lindex $lines end]

# placement of new and resized cells
# Every other cell is locked, so the legalizer moves only these.
set changes [eco_compare $routed]
set movable [dict create]
foreach name [concat [dict get $changes added] [dict get $changes resized]] { dict set movable $name 1 }
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $movable [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} { continue }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
unset locked
check_placement -verbose

# incremental global route
set changes [eco_compare $routed]
set touched [eco_cell_nets [concat [dict get $changes added] [dict get $changes resized] [dict get $changes moved]]]
set destroyed [eco_destroy_wires $touched]
puts "eco nets to route: [dict size $touched], wires destroyed: $destroyed"
# flow/eco_route.tcl runs the router only when a net is left to route
set handle [open $out_dir/eco_route_nets.txt w]
puts $handle [dict size $touched]
close $handle
global_route -end_incremental -congestion_report_file $out_dir/reports/eco_congestion.rpt

# Only added and resized cells may have moved, and no cell may be removed.
set changes [eco_compare $routed]
set wrong {}
foreach name [dict get $changes moved] {
  if {![dict exists $movable $name]} { lappend wrong "$name moved" }
}
foreach name [dict get $changes removed] { lappend wrong "$name removed" }
if {[llength $wrong]} {
  error "ECO changed cells that it should not: [llength $wrong], first [lrange $wrong 0 4]"
}
set cells [eco_instances]
set report [open ${reports}_changes.txt w]
foreach kind {added resized moved swapped} {
  foreach name [dict get $changes $kind] {
    puts $report "$kind [list $name] [lindex [dict get $cells $name] 0]"
  }
}
close $report
lappend lines [format "threshold swaps %d; cells added %d (%d skew, %d useful skew, %d slew and %d hold buffers by insert_buffer), resized %d, moved %d; nets to route %d" \
  $swaps [llength [dict get $changes added]] $skew_buffers $useful_buffers $slew_buffers $hold_buffers [llength [dict get $changes resized]] \
  [llength [dict get $changes moved]] [dict size $touched]]
set handle [open ${reports}_summary.txt a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# The detailed router runs in a process of its own (flow/eco_route.tcl), without the timer and the
# extraction that this one holds.
write_db $out_dir/eco_placed.odb
