source flow/clock_clusters.tcl

set dbu [$block getDbUnitsPerMicron]
set leaf_span [expr {int($clock_leaf_span * $dbu)}]

# The registers stay off their leaf nets until the tree is built, so that the tree builder ends at the
# leaf drivers and builds no subtree below them.
set leaf_sinks {}
set gate_copies 0
set gates {}
set ungated {}
foreach iterm [$clock_root_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
    lappend ungated [sink_point $iterm]
  }
}

# gated leaves
# Each cluster of a gate's registers gets a copy of the gate on the same clock, enable and test pins,
# so the gated clock is the same in every mode.
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks [sink_point $iterm] }
  }
  if {[llength $sinks] == 0} continue
  set clusters [split_sinks $sinks $clock_leaf_size $leaf_span]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set leaf $gate
      set leaf_net $gated_net
    } else {
      # the placement stage's copies already hold the _leaf_ names, and odb returns NULL for a taken name
      set leaf [odb::dbInst_create $block [$gate getMaster] [$gate getName]_split_$index]
      set leaf_net [odb::dbNet_create $block [$gated_net getName]_split_$index]
      if {$leaf eq "NULL" || $leaf_net eq "NULL"} {
        error "gate copy [$gate getName]_split_$index or its net [$gated_net getName]_split_$index exists already"
      }
      $leaf_net setSigType CLOCK
      foreach pin {CLK ENA SE} {
        [$leaf findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$leaf findITerm GCLK] connect $leaf_net
      incr gate_copies
    }
    $leaf swapMaster [leaf_master $clock_leaf_gates [llength $cluster]]
    place_leaf $leaf $cluster
    foreach sink $cluster {
      [lindex $sink 0] disconnect
    }
    lappend leaf_sinks [list $leaf_net [lmap sink $cluster {lindex $sink 0}]]
    incr index
  }
}
puts "clock gate copies added: $gate_copies"

# ungated leaves
set index 0
foreach cluster [split_sinks $ungated $clock_leaf_size $leaf_span] {
  set leaf [odb::dbInst_create $block [leaf_master $clock_leaf_buffers [llength $cluster]] core_clk_leaf_buffer_$index]
  set leaf_net [odb::dbNet_create $block core_clk_leaf_$index]
  $leaf_net setSigType CLOCK
  foreach sink $cluster {
    [lindex $sink 0] disconnect
  }
  [$leaf findITerm A] connect $clock_root_net
  [$leaf findITerm Y] connect $leaf_net
  place_leaf $leaf $cluster
  lappend leaf_sinks [list $leaf_net [lmap sink $cluster {lindex $sink 0}]]
  incr index
}
puts "ungated leaf buffers: $index, leaf nets: [llength $leaf_sinks]"

# SRAM leaves
# The macro clock pin (25 fF) gets its own buffer just outside the macro edge, at the depth of the
# register leaves. On a tree net it would slow every leaf driver there.
foreach entry $sram_clocks {
  lassign $entry inst iterm
  set macro_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set gap [expr {int($clock_sram_gap * $dbu)}]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $clock_sram_buffer] [$inst getName]_clock_buffer]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set leaf_x [expr {[$macro_box xMin] - $gap - [[$leaf getMaster] getWidth]}]
  } else {
    set leaf_x [expr {[$macro_box xMax] + $gap}]
  }
  set leaf_net [odb::dbNet_create $block [$inst getName]_clock]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $clock_root_net
  [$leaf findITerm Y] connect $leaf_net
  $leaf setLocation $leaf_x $pin_y
  $leaf setPlacementStatus PLACED
  lappend leaf_sinks [list $leaf_net [list $iterm]]
}
