# Threshold-voltage swaps for the post-route ECO stage (flow/eco.tcl).
# Every move replaces a cell by its twin of another threshold voltage. The LVT, SLVT and RVT views
# of a cell have the same outline, pins and obstructions, so a swap leaves the placement and every
# wire as the router left them. Timing is read on the extracted parasitics of the routed database.

# twin of a master in another threshold voltage (L, SL or R), or "" if the kit has none
proc eco_twin {master vt} {
  if {![regsub {_(L|SL|R)$} $master "_$vt" twin] || $twin eq $master} { return "" }
  if {[[ord::get_db] findMaster $twin] eq "NULL"} { return "" }
  if {[llength [get_lib_cells -quiet */$twin]] == 0} { return "" }
  return $twin
}

proc eco_vt {master} {
  if {[regexp {_(L|SL|R)$} $master -> vt]} { return $vt }
  return ""
}

proc eco_worst {pin side} {
  set slack [get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || $slack eq "INF"} { return 1e9 }
  return $slack
}

# instances whose output pins lie on a path, launch register included
proc eco_path_insts {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} { continue }
    if {[get_property $pin direction] ne "output"} { continue }
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro]} { continue }
    lappend insts [get_full_name $inst]
  }
  return $insts
}

# the worst hold slack through any pin of the instance, at either corner
proc eco_inst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
    if {[get_property $pin direction] eq "output"} {
      set slack [eco_worst $pin min]
      if {$slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

# the worst setup slack at any pin of the instance
proc eco_inst_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_cells $inst]] {
    set dir [get_property $pin direction]
    if {$dir ne "output" && $dir ne "input"} { continue }
    if {[get_property $pin is_clock]} { continue }
    set slack [eco_worst $pin max]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}

proc eco_swap {inst master} {
  global eco_swapped eco_original
  if {![dict exists $eco_original $inst]} {
    dict set eco_original $inst [get_property [get_cells $inst] ref_name]
  }
  replace_cell $inst $master
  dict set eco_swapped $inst $master
}

# standard cells without taps, fill and decap, and how many of them are SLVT
proc eco_vt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} { continue }
    incr cells
    if {[string match *_SL $name]} { incr slvt }
  }
  return [list $cells $slvt]
}

# setup: LVT to SLVT along the worst path of every endpoint under the margin, in rounds, leaving
# alone any cell whose worst hold slack is under the guard and stopping at the SLVT cap
proc eco_setup_swaps {margin hold_guard slvt_cap rounds} {
  set total 0
  lassign [eco_vt_count] cells slvt
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -scenes ss -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { break }
    # Paths are read in full before the first swap: a swap retimes the design and leaves the
    # path objects found before it invalid.
    set order {}
    set seen [dict create]
    foreach path_end $ends {
      foreach inst [eco_path_insts $path_end] {
        if {[dict exists $seen $inst]} { continue }
        dict set seen $inst 1
        lappend order $inst
      }
    }
    set endpoint_count [llength $ends]
    unset ends
    # Slacks are read for every candidate before any swap, so the design is retimed once a round.
    set chosen {}
    set held 0
    foreach inst $order {
      set master [get_property [get_cells $inst] ref_name]
      if {[eco_vt $master] ne "L"} { continue }
      set twin [eco_twin $master SL]
      if {$twin eq ""} { continue }
      if {[eco_inst_hold $inst] < $hold_guard} { incr held; continue }
      lappend chosen $inst $twin
    }
    set swaps 0
    foreach {inst twin} $chosen {
      if {double($slvt + 1) / $cells > $slvt_cap} { break }
      eco_swap $inst $twin
      incr slvt
      incr swaps
    }
    incr total $swaps
    puts [format "eco setup round %d: %d endpoints under %.0f ps, %d swaps to SLVT, %d held by the hold guard, WNS %.1f ps, SLVT %.1f %%" \
      $round $endpoint_count $margin $swaps $held [sta::time_sta_ui [sta::worst_slack_cmd max]] [expr {100.0 * $slvt / $cells}]]
    if {$swaps == 0} { break }
  }
  return $total
}

# hold: one step slower (SLVT to LVT, LVT to RVT) on the hold paths under the target at FF, one cell
# a path in each round, the one with the most setup slack above the guard. RVT is taken only for
# buffers, inverters and scan flops, whose RVT views at SS and FF have the same timing arcs.
proc eco_hold_swaps {target setup_guard rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -scenes ff -slack_max $target -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { break }
    set paths {}
    foreach path_end $ends { lappend paths [eco_path_insts $path_end] }
    set endpoint_count [llength $ends]
    unset ends
    set used [dict create]
    set chosen {}
    foreach insts $paths {
      set best ""
      set best_slack $setup_guard
      set best_twin ""
      foreach inst $insts {
        if {[dict exists $used $inst]} { continue }
        set master [get_property [get_cells $inst] ref_name]
        switch [eco_vt $master] {
          SL { set twin [eco_twin $master L] }
          L {
            set twin ""
            if {[regexp {^(BUF|INV|HB|SDFH)} $master]} { set twin [eco_twin $master R] }
          }
          default { set twin "" }
        }
        if {$twin eq ""} { continue }
        set slack [eco_inst_setup $inst]
        if {$slack > $best_slack} {
          set best $inst
          set best_slack $slack
          set best_twin $twin
        }
      }
      if {$best ne ""} {
        dict set used $best 1
        lappend chosen $best $best_twin
      }
    }
    set swaps 0
    foreach {inst twin} $chosen {
      eco_swap $inst $twin
      incr swaps
    }
    incr total $swaps
    set worst [lindex [find_timing_paths -path_delay min -scenes ff -group_path_count 1] 0]
    puts [format "eco hold round %d: %d endpoints under %.1f ps at FF, %d swaps, worst FF hold %.1f ps" \
      $round $endpoint_count $target $swaps [get_property $worst slack]]
    if {$swaps == 0} { break }
  }
  return $total
}

# slew: the driver of every net with a pin over the limit goes from LVT to SLVT, if its hold allows
proc eco_slew_swaps {report hold_guard} {
  set swaps 0
  set nets [dict create]
  foreach scene {ss ff} {
    report_check_types -max_slew -violators -scenes $scene > $report
    set handle [open $report]
    foreach line [split [read $handle] \n] {
      if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} { continue }
        dict set nets [get_full_name [get_nets -of_objects $pin]] 1
      }
    }
    close $handle
  }
  foreach net [dict keys $nets] {
    foreach driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction==output"] {
      set inst [get_full_name [get_cells -of_objects $driver]]
      set master [get_property [get_cells $inst] ref_name]
      if {[eco_vt $master] ne "L"} { continue }
      set twin [eco_twin $master SL]
      if {$twin eq "" || [eco_inst_hold $inst] < $hold_guard} { continue }
      eco_swap $inst $twin
      incr swaps
    }
  }
  puts [format "eco slew: %d nets with a pin over the limit, %d drivers swapped to SLVT" [dict size $nets] $swaps]
  return $swaps
}

# setup at SS, hold at SS and FF, and pins over the slew limit at SS and FF
proc eco_timing_line {label} {
  # A path end is freed by the next path search, so its slack is read at once. TNS is summed here
  # from the endpoints, because the timer's own total read -22.7 ns after the swaps of flow/eco.tcl
  # and -18.3 ns in a new session on the same swaps (the figure of signoff-2).
  set wns [get_property [lindex [find_timing_paths -path_delay max -scenes ss -sort_by_slack -group_path_count 1] 0] slack]
  set endpoints 0
  set tns 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes ss -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    incr endpoints
    set tns [expr {$tns + [get_property $path_end slack]}]
  }
  set line [format "%-8s setup WNS %7.1f ps TNS %9.1f ps endpoints %5d" $label $wns $tns $endpoints]
  foreach corner {ss ff} {
    set path_end [lindex [find_timing_paths -path_delay min -scenes $corner -sort_by_slack -group_path_count 1] 0]
    append line [format "  hold %s %6.1f ps" $corner [get_property $path_end slack]]
  }
  foreach corner {ss ff} {
    append line [format "  slew %s %4d" $corner [llength [eco_slew_pins $corner]]]
  }
  return $line
}

# master, outline, place and status of every cell, fill and decap left out
proc eco_instances {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    dict set cells [$inst getName] [list [$master getName] [$master getWidth] [$master getHeight] \
      [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}

# Compares the cells now with an earlier eco_instances: added, removed, resized (outline changed),
# moved (place or orientation changed) and swapped (master changed within its outline).
proc eco_compare {before} {
  set result [dict create added {} removed {} resized {} moved {} swapped {}]
  set now [eco_instances]
  dict for {name cell} $now {
    if {![dict exists $before $name]} {
      dict lappend result added $name
      continue
    }
    lassign [dict get $before $name] master width height location orient
    lassign $cell master_now width_now height_now location_now orient_now
    if {$width != $width_now || $height != $height_now} {
      dict lappend result resized $name
    } elseif {$master ne $master_now} {
      dict lappend result swapped $name
    }
    if {$location ne $location_now || $orient ne $orient_now} {
      dict lappend result moved $name
    }
  }
  dict for {name cell} $before {
    if {![dict exists $now $name]} { dict lappend result removed $name }
  }
  return $result
}

# signal nets on the pins of the named cells
proc eco_cell_nets {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} { continue }
      dict set nets [$net getName] $net
    }
  }
  return $nets
}

# the router's wires of the given nets, so that the detailed router routes them afresh
proc eco_destroy_wires {nets} {
  set count 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    odb::dbWire_destroy $wire
    incr count
  }
  return $count
}

# hold: a buffer in front of every endpoint still under the margin at SS or FF, where the endpoint's
# setup slack can take it, in rounds
proc eco_hold_buffers {margin setup_guard buffer rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set pins [dict create]
    foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
      set pin [get_property $path_end endpoint]
      dict set pins [get_full_name $pin] $pin
    }
    if {[dict size $pins] == 0} { break }
    set inserted 0
    set held 0
    dict for {name pin} $pins {
      if {[eco_worst $pin max] < $setup_guard} { incr held; continue }
      incr total
      insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name eco_hold_$total -net_name eco_hold_net_$total
      incr inserted
    }
    set worst [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
    puts [format "eco hold buffers round %d: %d endpoints under %.1f ps, %d buffers, %d held by the setup guard, worst hold %.1f ps" \
      $round [dict size $pins] $margin $inserted $held [get_property $worst slack]]
    if {$inserted == 0} { break }
  }
  return $total
}

# pins over the slew limit in one scene
proc eco_slew_pins {scene} {
  set report [file join $::env(FLOW_OUT) reports eco_slew_pins.txt]
  report_check_types -max_slew -violators -scenes $scene > $report
  set handle [open $report]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {![string match "*VIOLATED*" $line]} { continue }
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      error "unparsed line in $report: $line"
    }
    lappend pins $name
  }
  close $handle
  return $pins
}

# loads split into groups of at most size, halving along the longer side of their box
proc eco_split_loads {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [eco_split_loads [lrange $sorted $half end] $size]]
}

# a buffer for every group of at most size loads of a net, at the centre of its group; the buffers are
# numbered after first, and the count is returned
proc eco_split_net {net group_size buffer first} {
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    lappend loads [list $pin [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  if {[llength $loads] < 2} { return 0 }
  set count 0
  foreach group [eco_split_loads $loads $group_size] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    incr count
    set index [expr {$first + $count}]
    insert_buffer -buffer_cell $buffer -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  }
  return $count
}

# Nets of more than size loads that the routed slew may push over the limit: those of cells that
# the ECO added, timed on a placement estimate until routed, and those whose worst load pin reads
# over limit less margin percent at SS or FF. Each gets a buffer for every group of its loads.
# Layout run 12: net25329, 54 loads behind a BUFx24 that the ECO's repair_design added, passed on
# its estimate and read 325.7 ps at FF after the ECO's route; eco-9f: a net of 55 loads under the
# limit before the ECO's route read 323.5 ps at FF after it.
proc eco_slew_near_buffers {group_size buffer limit margin added first} {
  set block [ord::get_db_block]
  set bound [expr {$limit * (1.0 - $margin / 100.0)}]
  set picked [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    # clock nets, such as the skew buffers' nets, are left to the tree: every register, clock gate and
    # SRAM clock pin is named CLK or clk
    set loads {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      lappend loads $iterm
      if {[[$iterm getMTerm] getName] in {CLK clk}} { set clocked 1 }
    }
    if {$clocked || [llength $loads] <= $group_size} { continue }
    set name [$net getName]
    set pins {}
    foreach iterm $loads {
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [$iterm getName]" }
      lappend pins $pin
    }
    if {[dict exists $added $name]} {
      dict set picked $name [list added [lindex $pins 0]]
      continue
    }
    foreach pin $pins {
      if {[get_property $pin slew_max] > $bound} {
        dict set picked $name [list near $pin]
        break
      }
    }
  }
  set total 0
  set kinds [dict create added 0 near 0]
  dict for {name entry} $picked {
    lassign $entry kind pin
    dict incr kinds $kind
    incr total [eco_split_net [get_nets -of_objects $pin] $group_size $buffer [expr {$first + $total}]]
  }
  puts [format "eco slew near the limit: %d nets of more than %d loads added by the ECO, %d within %.0f%% of %.0f ps, %d buffers" \
    [dict get $kinds added] $group_size [dict get $kinds near] $margin $limit $total]
  return $total
}

# slew: a buffer for every group of loads of a net that still has a pin over the limit, placed at
# the group's centre, in rounds
proc eco_slew_buffers {group_size buffer rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set nets [dict create]
    foreach scene {ss ff} {
      foreach name [eco_slew_pins $scene] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 0} { continue }
        dict set nets [get_full_name $net] $net
      }
    }
    if {[dict size $nets] == 0} { break }
    set inserted 0
    dict for {name net} $nets {
      set count [eco_split_net $net $group_size $buffer $total]
      incr total $count
      incr inserted $count
    }
    puts [format "eco slew buffers round %d: %d nets with a pin over the limit, %d buffers, pins over the limit after %d at SS and %d at FF" \
      $round [dict size $nets] $inserted [llength [eco_slew_pins ss]] [llength [eco_slew_pins ff]]]
    if {$inserted == 0} { break }
  }
  return $total
}

# Parasitics for the repairs: the stage's extraction for every net, then a placement estimate for
# the nets of cells that the ECO added. A resized cell keeps its nets' extraction this way, where
# the repairs themselves put an estimate on it.
proc eco_refresh_parasitics {spef routed} {
  read_spef -corner ss $spef
  read_spef -corner ff $spef
  set changes [eco_compare $routed]
  set count 0
  dict for {name net} [eco_cell_nets [dict get $changes added]] {
    est::estimate_parasitic_net [sta::find_net $name]
    incr count
  }
  return $count
}

# late arrival of the rising clock edge at a clock pin in one scene, empty when the clock does not reach it
proc eco_clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
  if {![string is double -strict $late]} { error "unparsed arrival at [get_full_name $pin]: $text" }
  return $late
}

# late arrivals of a clock at its sinks in one scene, as {arrival pin} sorted by arrival. The sinks are
# those of the project's clock tree check: register and SRAM clock pins, clock gates left out.
proc eco_clock_sinks {clock scene} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]]} { continue }
    set arrival [eco_clock_arrival $pin $clock $scene]
    if {$arrival eq ""} { continue }
    lappend arrivals [list $arrival $pin]
  }
  if {[llength $arrivals] == 0} { error "$clock reaches no sink at $scene" }
  return [lsort -real -index 0 $arrivals]
}

# Clock skew: the sinks that arrive more than (limit - margin) before the latest sink get a buffer between
# them and their leaf driver, one buffer for the early sinks of each driver, placed at their centre.
# The tree builder balances the leaf drivers' inputs, not the sinks, so a leaf driver with a light load
# passes the edge earlier than the rest (layout-7: 3 sinks of one clock gate copy 12 ps before any other).
proc eco_skew_buffers {clock scene limit margin buffer rounds spef routed} {
  set total 0
  for {set round 1} {$round <= $rounds + 1} {incr round} {
    set arrivals [eco_clock_sinks $clock $scene]
    set first [lindex $arrivals 0 0]
    set last [lindex $arrivals end 0]
    set threshold [expr {$last - $limit + $margin}]
    set groups [dict create]
    foreach entry $arrivals {
      lassign $entry arrival pin
      if {$arrival >= $threshold} { break }
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {[llength $driver] != 1} { error "[get_full_name $pin] has [llength $driver] clock drivers" }
      dict lappend groups [get_full_name $driver] $pin
    }
    puts [format "eco skew round %d: %s at %s from %.1f to %.1f ps, skew %.1f ps; %d sinks under %.1f ps on %d drivers" \
      $round $clock $scene $first $last [expr {$last - $first}] \
      [tcl::mathop::+ 0 {*}[lmap {driver pins} $groups {llength $pins}]] $threshold [dict size $groups]]
    # the round after the last only reports
    if {[dict size $groups] == 0 || $round > $rounds} { break }
    dict for {driver pins} $groups {
      set xs {}
      set ys {}
      foreach pin $pins {
        set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
        lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      incr total
      insert_buffer -buffer_cell $buffer -load_pins $pins \
        -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
        -buffer_name eco_skew_$total -net_name eco_skew_net_$total
      puts "eco skew buffer eco_skew_$total after $driver for [llength $pins] sinks"
    }
    eco_refresh_parasitics $spef $routed
  }
  return $total
}
# Moves an instance along its row to the nearest free place within max_sites sites, nearest first,
# and returns the shift in sites, or 0 if no place is free. The ECO's route can stop on DRT-1231 on
# a pin of a cell that stands where it stood in the route stage (flow/eco_route.tcl); a shift of a
# site or two changes the cell's offset to the routing tracks, and with it the access points that
# the router computes for it.
proc eco_nudge {inst max_sites} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [expr {[$box xMax] - $x0}]
  set row_box ""
  set site_width 0
  foreach row [$block getRows] {
    set rb [$row getBBox]
    if {[$rb yMin] == $y0 && [$rb xMin] <= $x0 && [$rb xMax] >= $x0 + $width} {
      set row_box $rb
      set site_width [[$row getSite] getWidth]
      break
    }
  }
  if {$row_box eq ""} { return 0 }
  set reach [expr {($max_sites + 1) * $site_width}]
  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $inst || ![$other isPlaced]} { continue }
    set ob [$other getBBox]
    if {[$ob yMax] <= $y0 || [$ob yMin] >= [$box yMax]} { continue }
    if {[$ob xMax] <= $x0 - $reach || [$ob xMin] >= $x0 + $width + $reach} { continue }
    lappend neighbours [list [$ob xMin] [$ob xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set ob [$blockage getBBox]
    if {[$ob yMax] <= $y0 || [$ob yMin] >= [$box yMax]} { continue }
    lappend neighbours [list [$ob xMin] [$ob xMax]]
  }
  for {set step 1} {$step <= $max_sites} {incr step} {
    foreach shift [list $step [expr {-$step}]] {
      set x [expr {$x0 + $shift * $site_width}]
      if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} { continue }
      set free 1
      foreach span $neighbours {
        lassign $span low high
        if {$high > $x && $low < $x + $width} { set free 0; break }
      }
      if {!$free} { continue }
      set origin [$inst getOrigin]
      $inst setOrigin [expr {[lindex $origin 0] + $shift * $site_width}] [lindex $origin 1]
      return $shift
    }
  }
  return 0
}
# The worst hold slack at the data inputs of a register, which bounds the delay that its clock can
# take. The scan input (SI) is left out: its path comes from the previous register of its chain, and
# the hold repair after the useful skew step mends it with a buffer on that path alone, which no
# function path runs through.
proc eco_register_input_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_clock]} { continue }
    if {[get_property $pin name] eq "SI"} { continue }
    set slack [eco_worst $pin min]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
proc eco_register_output_setup {inst} {
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} { continue }
    set slack [eco_worst $pin max]
    if {$slack < $worst} { set worst $slack }
  }
  return $worst
}
# Useful skew: the registers that capture the setup endpoints under the target get their clock
# through one more buffer, grouped by their leaf driver, where the delay leaves the clock's latest
# arrival and skew at SS as they are, hold at every input of the register over the guard, and setup
# of the paths that the register launches over the target. Each buffer's delay is taken as delay ps
# for those tests. Buffers that leave the worst setup slack no better, or the hold or skew tests
# failing once timed, are taken out again, with their sinks on the net that they had.
proc eco_setup_skew {clock target skew_limit skew_margin hold_guard delay buffer max_buffers spef routed} {
  set block [ord::get_db_block]
  set sinks [eco_clock_sinks $clock ss]
  set first [lindex $sinks 0 0]
  set last [lindex $sinks end 0]
  set ceiling [expr {min($last, $first + $skew_limit - $skew_margin)}]
  set groups [dict create]
  set refused [dict create arrival 0 hold 0 launch 0 clock 0]
  set endpoints 0
  set late {}
  # A path end is freed by the next path search, so the endpoints are read first.
  set endpoint_pins [lmap path_end [find_timing_paths -path_delay max -scenes ss -slack_max $target -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    get_property $path_end endpoint
  }]
  foreach endpoint $endpoint_pins {
    incr endpoints
    set inst [$endpoint instance]
    set clock_pin {}
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} { lappend clock_pin $pin }
    }
    set ref [get_property $inst ref_name]
    if {[llength $clock_pin] != 1 || !([string match *DFF* $ref] || [string match SDF* $ref])} {
      dict incr refused clock
      continue
    }
    set arrival [eco_clock_arrival $clock_pin $clock ss]
    if {$arrival eq "" || $arrival + $delay > $ceiling} {
      dict incr refused arrival
      if {$arrival ne ""} { lappend late [expr {$arrival - $ceiling}] }
      continue
    }
    if {[eco_register_input_hold $inst] < $hold_guard + $delay} { dict incr refused hold; continue }
    if {[eco_register_output_setup $inst] < $target + $delay} { dict incr refused launch; continue }
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    if {[llength $driver] != 1} { dict incr refused clock; continue }
    dict set groups [get_full_name $driver] [get_full_name $clock_pin] $clock_pin
  }
  set before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
  set inserted {}
  dict for {driver pins} $groups {
    if {[llength $inserted] >= $max_buffers} { break }
    set xs {}
    set ys {}
    dict for {name pin} $pins {
      set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
      lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set index [expr {[llength $inserted] + 1}]
    set net [[[sta::sta_to_db_pin [lindex [dict values $pins] 0]] getNet] getName]
    insert_buffer -buffer_cell $buffer -load_pins [dict values $pins] \
      -location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]] \
      -buffer_name eco_useful_$index -net_name eco_useful_net_$index
    set names [lmap pin [dict values $pins] {
      set iterm [sta::sta_to_db_pin $pin]
      format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    # insert_buffer appends a number to the names that it is given
    set new_net [[sta::sta_to_db_pin [lindex [dict values $pins] 0]] getNet]
    lappend inserted [list [[[$new_net getFirstOutput] getInst] getName] $net $names]
  }
  eco_refresh_parasitics $spef $routed
  set after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set sinks [eco_clock_sinks $clock ss]
  set skew [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0] slack]
  puts [format "eco useful skew: %d endpoints under %.1f ps, %d registers on %d drivers (refused: %s), %d buffers; WNS %.1f to %.1f ps, skew %.1f ps at SS, worst hold %.1f ps" \
    $endpoints $target [tcl::mathop::+ 0 {*}[lmap {driver pins} $groups {dict size $pins}]] [dict size $groups] $refused \
    [llength $inserted] $before $after $skew $hold]
  if {[llength $late]} {
    puts [format "eco useful skew: clock arrivals of the registers refused on arrival, against the ceiling of %.1f ps: %s" \
      $ceiling [join [lmap value [lrange [lsort -real $late] 0 9] {format %+.1f $value}] { }]]
  }
  if {[llength $inserted] == 0 || ($after > $before && $skew <= $skew_limit - $skew_margin && $hold >= min($hold_guard, $hold_before))} {
    return [llength $inserted]
  }
  # take the buffers out again
  eco_unbuffer $inserted
  eco_refresh_parasitics $spef $routed
  puts [format "eco useful skew undone: WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  return 0
}
# Takes out buffers that insert_buffer put in front of some loads of a net: each entry is the buffer's
# name, the name of the net that its loads had, and the names of those loads' pins.
proc eco_unbuffer {inserted} {
  set block [ord::get_db_block]
  foreach entry $inserted {
    lassign $entry name net pins
    set db_net [$block findNet $net]
    if {$db_net eq "NULL"} { error "eco_unbuffer: no net $net" }
    foreach pin $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} { error "eco_unbuffer: no pin $pin" }
      $iterm disconnect
      $iterm connect $db_net
    }
    set inst [$block findInst $name]
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}
