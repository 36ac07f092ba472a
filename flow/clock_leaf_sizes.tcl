# leaf driver sizes by load
# A leaf driver sized by its register count alone left 11 register clock pins over the 60 ps TT bound on
# two gated leaves of 19 registers in layout run 11 (ICGx4, 67.2 ps at TT after routing; 83.5 and 84.9 ps
# at SS on the route stage's extraction). Here every leaf driver whose registers see a clock pin slew
# over clock_leaf_slew at SS on placement estimates steps up its size ladder, one size per pass, until
# none does or its ladder ends. Larger cells overlap their neighbours until the next detailed placement.
proc leaf_next_master {name} {
  global clock_leaf_ladders
  foreach ladder $clock_leaf_ladders {
    set index [lsearch -exact $ladder $name]
    if {$index >= 0 && $index + 1 < [llength $ladder]} {
      return [lindex $ladder [expr {$index + 1}]]
    }
  }
  return {}
}

proc leaf_slew_report {label limit} {
  set worst 0.0
  set worst_pin {}
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} { lappend over $pin }
  }
  puts [format "leaf slew %s: worst %.1f ps at %s, %d register clock pins over %.1f ps" \
          $label $worst $worst_pin [llength $over] $limit]
  return $over
}

proc size_leaf_drivers {limit passes} {
  set db [ord::get_db]
  set total 0
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set over [leaf_slew_report "pass $pass" $limit]
    set drivers [dict create]
    foreach pin $over {
      set net [[sta::sta_to_db_pin $pin] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set drivers [$iterm getInst] 1 }
      }
    }
    set stepped 0
    set ended 0
    foreach inst [dict keys $drivers] {
      set next [leaf_next_master [[$inst getMaster] getName]]
      if {$next eq {}} {
        incr ended
        continue
      }
      $inst swapMaster [$db findMaster $next]
      incr stepped
    }
    puts "leaf slew pass $pass: [dict size $drivers] leaf drivers over, $stepped stepped up, $ended at the end of their ladder"
    incr total $stepped
    if {$stepped == 0} break
  }
  puts "leaf drivers stepped up: $total size steps"
}
