source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_db $out_dir/repair.odb
set_dont_use $dont_use
set ::clock_tree_built 0
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# The tree runs on M5 and above; its wires are estimated on M5, whose resistance is a third of
# the platform's default clock estimate.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer

# Clock gates are SLVT like the tree's buffers.
set gate_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
    incr gate_count
  }
}
puts "clock gates made SLVT: $gate_count"

# clock entry
# A root buffer next to the north pin drives the long run to the centre of the tree, which the port's
# own driver would otherwise take at a slow slew.
set clock_port_net [$block findNet core_clk]
set clock_root_net [odb::dbNet_create $block core_clk_entry]
$clock_root_net setSigType CLOCK
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
  $iterm connect $clock_root_net
}
set entry_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_entry_buffer] core_clk_entry_buffer]
[$entry_buffer findITerm A] connect $clock_port_net
[$entry_buffer findITerm Y] connect $clock_root_net
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set entry_y [expr {[[$block getCoreArea] yMax] - [[$entry_buffer getMaster] getHeight]}]
$entry_buffer setLocation $entry_x $entry_y
$entry_buffer setPlacementStatus PLACED

# The SRAM clock pins leave the tree builder's view, so that they are not put on a separate macro tree,
# and each gets a leaf buffer of its own next to its pin.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks [list $inst $iterm]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

source flow/clock_gate_split.tcl

# The gate copies spread each enable net over its register clusters, so its slew is repaired before the tree.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin 10
detailed_placement

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr root_only

# sinks back on their leaf drivers
foreach entry $leaf_sinks {
  lassign $entry leaf_net iterms
  foreach iterm $iterms { $iterm connect $leaf_net }
}
write_db $out_dir/cts_tree.odb

set handle [open $out_dir/reports/cts_sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry inst iterm
  puts $handle [format "%-48s %s" [$inst getName] [[$iterm getNet] getName]]
}
close $handle

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
source flow/clock_leaf_sizes.tcl
size_leaf_drivers $clock_leaf_slew $clock_leaf_passes
detailed_placement
estimate_parasitics -placement
leaf_slew_report "after placement" $clock_leaf_slew
repair_clock_nets
write_db $out_dir/cts_hooked.odb

# repair at SS and FF together, hold with a margin at FF
set_debug_level RSZ repair_setup 1
repair_timing -setup -setup_margin $setup_margin -repair_tns $cts_repair_tns -max_passes 1 -max_iterations $cts_repair_iterations -max_utilization 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 10 -verbose
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $out_dir/cts.odb
set stage cts
source flow/reports.tcl
source flow/clock_reports.tcl
