source flow/kit.tcl
source flow/settings.tcl
source flow/cts_settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count 8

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

# Synthesis put clock gates behind the slot gates, which would stack two gate levels and their
# subtrees on one branch. Each such gate is moved onto its parent's clock with the two enables
# ANDed, which keeps the gated clock exactly (both latches open in the same phase, test pins on scan_en).
proc parent_gate {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set and_master [[ord::get_db] findMaster $clock_gate_and]
set merged 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set parent [parent_gate $inst]
    if {$parent eq "" || [parent_gate $parent] ne ""} continue
    set enable_and [odb::dbInst_create $block $and_master clock_gate_and_$merged]
    set enable_net [odb::dbNet_create $block clock_gate_enable_$merged]
    set own_enable [[$inst findITerm ENA] getNet]
    [$enable_and findITerm A] connect [[$parent findITerm ENA] getNet]
    [$enable_and findITerm B] connect $own_enable
    [$enable_and findITerm Y] connect $enable_net
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $enable_net
    set parent_clock [[$parent findITerm CLK] getNet]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $parent_clock
    lassign [$inst getLocation] x y
    $enable_and setLocation $x $y
    $enable_and setPlacementStatus PLACED
    incr merged
    set changed 1
  }
}
global_connect
puts "clock gates moved off a gated clock: $merged"

# The SRAM clock pins leave the tree builder's view, so that they are not put on a separate macro tree,
# and are hung on the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  lappend sram_clocks [list $inst [$net getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $sram_clocks]"

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -balance_levels \
  -repair_clock_nets \
  -apply_ndr root_only
write_db $out_dir/cts_tree.odb

# Each SRAM clock pin joins the clock net of its wrapper's input-register gate. The macro is then
# clocked one gate and its subtree ahead of the registers that feed it, which holds its 50 ps
# input hold, and its read data leaves earlier for the capture registers.
set handle [open $out_dir/reports/cts_sram_clocks.txt w]
foreach entry $sram_clocks {
  lassign $entry inst net_name
  set gate_name [regsub {macro$} [$inst getName] request_gate.icg]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} { error "no input-register gate $gate_name for [$inst getName]" }
  set clock_net [[$gate findITerm CLK] getNet]
  [$inst findITerm clk] connect $clock_net
  puts $handle [format "%-48s %s" [$inst getName] [$clock_net getName]]
}
close $handle

# timing with the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
repair_clock_nets
write_db $out_dir/cts_hooked.odb

# repair at SS and FF together, hold with a margin at FF
repair_timing -setup -setup_margin 0 -repair_tns $cts_repair_tns -max_passes 1 -max_utilization 75
repair_timing -hold -hold_margin $hold_margin -max_utilization 75 -max_buffer_percent 10
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_db $out_dir/cts.odb
set stage cts
source flow/reports.tcl
source flow/clock_reports.tcl
