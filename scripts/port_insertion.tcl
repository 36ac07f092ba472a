set window_limit 40.0

proc fail {reason} {
  puts "error: $reason"
  puts "PORT INSERTION FAIL"
  exit 1
}

# clock arrival midway between early and late, empty when the clock does not reach the pin
proc arrival {pin clock scene} {
  # with_output_to_variable runs its body in its own scope, so the command is built here
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
  if {![string is double -strict $early] || ![string is double -strict $late]} { return {} }
  return [expr {($early + $late) / 2.0}]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [get_property $inst ref_name]]
}

# loads of a net through buffers and inverters, as {kind instance pin}
proc loads_below {net} {
  global register_names
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set inst [$pin instance]
    set pin_name [get_property $pin lib_pin_name]
    if {[is_buffer $inst]} {
      lappend found {*}[loads_below [get_nets -of_objects [$inst find_pin Y]]]
    } elseif {[dict exists $register_names [get_full_name $inst]]} {
      lappend found [list [expr {$pin_name eq "SE" ? "enable" : "register"}] $inst $pin_name]
    } else {
      lappend found [list logic $inst $pin_name]
    }
  }
  return $found
}

# registers behind the logic that a port meets, through at most four levels of logic besides buffers
proc registers_behind {inst depth} {
  global register_names
  set found {}
  if {$depth > 4} { return $found }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set next [$load instance]
      if {[dict exists $register_names [get_full_name $next]]} {
        if {[get_property $load lib_pin_name] ne "SE"} { lappend found $next }
      } elseif {![regexp {^(ICG|fakeram)} [get_property $next ref_name]]} {
        lappend found {*}[registers_behind $next [expr {[is_buffer $next] ? $depth : $depth + 1}]]
      }
    }
  }
  return $found
}

# driver of a net through buffers and inverters, as {kind instance pin}
proc driver_above {net} {
  global register_names
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "output"} continue
    set inst [$pin instance]
    if {[is_buffer $inst]} { return [driver_above [get_nets -of_objects [$inst find_pin A]]] }
    if {[dict exists $register_names [get_full_name $inst]]} {
      return [list register $inst [get_property $pin lib_pin_name]]
    }
    return [list logic $inst [get_property $pin lib_pin_name]]
  }
  return [list none {} {}]
}

if {[catch {
  if {![info exists ::env(CHECK_DB)]} { fail "CHECK_DB names no database" }
  if {![info exists ::env(CHECK_REPORT)]} { fail "CHECK_REPORT names no report file" }
  if {[info exists ::env(CHECK_LIMITS)]} {
    source $::env(CHECK_LIMITS)
    puts "limits: $::env(CHECK_LIMITS)"
  }

  if {[info exists ::env(CHECK_SPEF_SS)] && [info exists ::env(CHECK_SPEF_FF)]} {
    set parasitics spef
  } elseif {[info exists ::env(CHECK_PARASITICS)] && $::env(CHECK_PARASITICS) eq "estimate"} {
    set parasitics estimate
  } else {
    fail "no parasitics: give CHECK_SPEF_SS and CHECK_SPEF_FF, or CHECK_PARASITICS=estimate"
  }

  source flow/kit.tcl
  set_thread_count 4
  read_libraries
  read_db $::env(CHECK_DB)
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  source $platform/setRC.tcl

  # parasitics
  if {$parasitics eq "spef"} {
    read_spef -corner ss $::env(CHECK_SPEF_SS)
    read_spef -corner ff $::env(CHECK_SPEF_FF)
    set parasitics "$::env(CHECK_SPEF_SS) at ss, $::env(CHECK_SPEF_FF) at ff"
  } else {
    source flow/cts_settings.tcl
    set_wire_rc -clock -layer $clock_min_layer
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires on $clock_min_layer"
  }
  puts "parasitics: $parasitics"

  set clocks {core_clk ring_clk}
  foreach clock $clocks {
    if {![get_property [get_clocks $clock] is_propagated]} { fail "$clock is not propagated" }
  }

  # mean arrival over each clock's registers
  # Clock gates and SRAM macros are not registers, so they stay out of the mean.
  set register_names [dict create]
  foreach inst [all_registers -cells] {
    if {[regexp {^(ICG|fakeram)} [get_property $inst ref_name]]} continue
    dict set register_names [get_full_name $inst] 1
  }
  foreach scene {ss ff} {
    foreach clock $clocks {
      set total($clock,$scene) 0.0
      set count($clock,$scene) 0
    }
    foreach pin [all_registers -clock_pins] {
      if {![dict exists $register_names [get_full_name [$pin instance]]]} continue
      foreach clock $clocks {
        set time [arrival $pin $clock $scene]
        if {$time eq ""} continue
        set total($clock,$scene) [expr {$total($clock,$scene) + $time}]
        incr count($clock,$scene)
      }
    }
    foreach clock $clocks {
      if {$count($clock,$scene) == 0} { fail "$clock reaches no register at $scene" }
      set mean($clock,$scene) [expr {$total($clock,$scene) / $count($clock,$scene)}]
      puts [format "%s at %s: %d registers, mean arrival %.1f ps" $clock $scene $count($clock,$scene) $mean($clock,$scene)]
    }
  }

  # port registers
  # Scan enable reaches only multiplexer selects and clock gate test pins, which case analysis holds in
  # both modes, so it has no port register.
  set rows {}
  set unregistered {}
  set block [ord::get_db_block]
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {core_clk ring_clk}} continue
    lappend ports [list $name $port]
  }
  foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name port
    set net [get_nets -quiet [[[$block findBTerm $name] getNet] getName]]
    if {$net eq ""} { fail "port $name has no net" }
    set is_input [expr {[get_property $port direction] eq "input"}]
    if {$is_input} {
      set targets [loads_below $net]
    } else {
      set targets [list [driver_above $net]]
    }
    set registers {}
    set behind {}
    set others {}
    foreach target $targets {
      lassign $target kind inst pin_name
      if {$kind eq "register"} {
        lappend registers $inst
      } elseif {$kind eq "none"} {
        lappend others "no driver"
      } else {
        lappend others "$kind [get_full_name $inst]/$pin_name"
        if {$kind eq "logic" && $is_input && $name ne "scan_en"} { lappend behind {*}[registers_behind $inst 1] }
      }
    }
    if {[llength $others] > 0 && $name ne "scan_en"} {
      set behind [lsort -unique $behind]
      lappend unregistered [list $name [lsort -unique $others] [llength $behind]]
      if {$is_input && [llength $behind] == 0} { fail "input $name reaches no register within four levels of logic" }
    }
    set direct [lsort -unique $registers]
    foreach inst [lsort -unique [concat $registers $behind]] {
      set route [expr {$inst in $direct ? "" : " *"}]
      set clock_pin [$inst find_pin CLK]
      set clock ""
      foreach candidate $clocks {
        if {[arrival $clock_pin $candidate ss] ne ""} { set clock $candidate }
      }
      if {$clock eq ""} { fail "no clock reaches [get_full_name $inst], the register of $name" }
      set ss [arrival $clock_pin $clock ss]
      set ff [arrival $clock_pin $clock ff]
      lappend rows [list $name "[get_full_name $inst]$route" $clock $ss $ff \
        [expr {$ss - $mean($clock,ss)}] [expr {$ff - $mean($clock,ff)}]]
    }
  }
  if {[llength $rows] == 0} { fail "no port register found" }

  # report
  set handle [open $::env(CHECK_REPORT) w]
  puts $handle "Clock insertion at the port registers of ldm_demapper"
  puts $handle ""
  puts $handle "Generated by scripts/port_insertion.tcl from $::env(CHECK_DB) in func mode."
  puts $handle "Parasitics: $parasitics."
  puts $handle "Each arrival is midway between the early and late arrival of the rising clock edge at the register's clock pin."
  puts $handle "The difference is taken from the mean arrival over all registers of the same clock at the same corner."
  puts $handle ""
  puts $handle [format "%-10s %-6s %10s" clock corner "mean (ps)"]
  foreach clock $clocks {
    foreach scene {ss ff} { puts $handle [format "%-10s %-6s %10.1f" $clock $scene $mean($clock,$scene)] }
  }
  puts $handle ""
  puts $handle [format "%-26s %-58s %-9s %8s %8s %8s %8s" port register clock "SS (ps)" "FF (ps)" "SS diff" "FF diff"]
  set failures {}
  foreach row $rows {
    lassign $row name register clock ss ff ss_difference ff_difference
    puts $handle [format "%-26s %-58s %-9s %8.1f %8.1f %8.1f %8.1f" $name $register $clock $ss $ff $ss_difference $ff_difference]
    if {abs($ss_difference) > $window_limit || abs($ff_difference) > $window_limit} { lappend failures $row }
  }
  if {[llength $unregistered] > 0} {
    puts $handle ""
    puts $handle "Ports that meet logic before their registers, with that logic and the number of registers behind it."
    puts $handle "Those registers, found through at most four levels of logic, are in the table above marked with *."
    foreach entry $unregistered {
      puts $handle "  [lindex $entry 0]: [join [lindex $entry 1] {, }], registers behind it: [lindex $entry 2]"
    }
  }
  close $handle
  puts "report: $::env(CHECK_REPORT), [llength $rows] port registers, [llength $unregistered] ports that meet logic before them"

  # window
  set worst 0.0
  foreach row $rows {
    foreach difference [lrange $row 5 6] { if {abs($difference) > abs($worst)} { set worst $difference } }
  }
  puts [format "largest difference from the mean: %.1f ps, limit %.1f ps at ss and ff" $worst $window_limit]
  foreach row $failures {
    lassign $row name register clock ss ff ss_difference ff_difference
    puts [format "error: %s register %s is %.1f ps at ss and %.1f ps at ff from the %s mean" \
      $name $register $ss_difference $ff_difference $clock]
  }
  if {[llength $failures] > 0} {
    puts "PORT INSERTION FAIL"
    exit 1
  }
  puts "PORT INSERTION PASS"
} message]} {
  puts "error: $message"
  puts "PORT INSERTION FAIL"
  exit 1
}
