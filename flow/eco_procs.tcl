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
