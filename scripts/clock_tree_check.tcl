set insertion_limit 350.0
set skew_limit 80.0
set sram_masters {fakeram_256x64 fakeram_256x128}
set sram_count 8

proc fail {reason} {
  puts "error: $reason"
  puts "CLOCK TREE FAIL"
  exit 1
}

# early and late arrival of the rising clock edge at a rising pin, empty when the clock does not reach it
proc arrival {pin clock scene} {
  # with_output_to_variable runs its body in its own scope, so the command is built here
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { return {} }
  if {![string is double -strict $early] || ![string is double -strict $late]} { return {} }
  return [list $early $late]
}

if {[catch {
  if {![info exists ::env(CHECK_DB)]} { fail "CHECK_DB names no database" }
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
    puts "parasitics: $::env(CHECK_SPEF_SS) at ss, $::env(CHECK_SPEF_FF) at ff"
  } else {
    source flow/cts_settings.tcl
    set_wire_rc -clock -layer $clock_min_layer
    estimate_parasitics -placement
    puts "parasitics: placement estimate, clock wires on $clock_min_layer"
  }

  set clock [get_clocks core_clk]
  if {![get_property $clock is_propagated]} { fail "core_clk is not propagated" }

  # sinks
  # Clock gates are left out because the registers below them are the sinks that count.
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master] || $master in $sram_masters} continue
    lappend sinks $pin
  }
  set srams {}
  foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $sram_masters} continue
    set pin [$inst find_pin clk]
    if {$pin eq "NULL"} { fail "[get_full_name $inst] has no clk pin" }
    lappend srams $pin
  }
  puts "register clock pins: [llength $sinks], SRAM clock pins: [llength $srams]"
  if {[llength $srams] != $sram_count} { fail "found [llength $srams] SRAM clock pins, expected $sram_count" }

  # arrivals
  # Registers of ring_clk drop out here, and an SRAM pin or register that core_clk does not reach is an error.
  foreach scene {ss ff} {
    set late_arrivals($scene) {}
    set other 0
    foreach pin $sinks {
      set times [arrival $pin core_clk $scene]
      if {$times eq ""} { incr other; continue }
      lappend late_arrivals($scene) [list [lindex $times 1] [get_full_name $pin]]
    }
    foreach pin $srams {
      set times [arrival $pin core_clk $scene]
      if {$times eq ""} { fail "core_clk does not reach [get_full_name $pin] at $scene" }
      lappend late_arrivals($scene) [list [lindex $times 1] [get_full_name $pin]]
      set sram_arrival($scene,[get_full_name $pin]) $times
    }
    set ring_sinks 0
    foreach pin $sinks {
      if {[arrival $pin ring_clk $scene] ne ""} { incr ring_sinks }
    }
    if {$other != $ring_sinks} {
      fail "[expr {$other - $ring_sinks}] register clock pins are reached by neither core_clk nor ring_clk at $scene"
    }
    if {[llength $late_arrivals($scene)] == [llength $srams]} { fail "core_clk reaches no register at $scene" }

    set sorted [lsort -real -index 0 $late_arrivals($scene)]
    set count [llength $sorted]
    set total 0.0
    foreach entry $sorted { set total [expr {$total + [lindex $entry 0]}] }
    set minimum($scene) [lindex $sorted 0 0]
    set maximum($scene) [lindex $sorted end 0]
    set mean($scene) [expr {$total / $count}]
    set skew($scene) [expr {$maximum($scene) - $minimum($scene)}]
    if {$maximum($scene) <= 0.0} { fail "every arrival at $scene is zero, so the clock is ideal" }

    puts ""
    puts "core_clk at $scene, late arrival in ps: $count sinks ($ring_sinks ring_clk registers apart)"
    puts [format "  min %7.1f  mean %7.1f  max %7.1f  skew %6.1f" $minimum($scene) $mean($scene) $maximum($scene) $skew($scene)]
    puts "  earliest"
    foreach entry [lrange $sorted 0 4] { puts [format "    %7.1f  %s" {*}$entry] }
    puts "  latest"
    foreach entry [lreverse [lrange $sorted end-4 end]] { puts [format "    %7.1f  %s" {*}$entry] }
  }

  puts ""
  puts "SRAM clock pins, early and late arrival in ps"
  puts [format "  %-50s %15s %15s" pin ss ff]
  foreach pin $srams {
    set name [get_full_name $pin]
    puts [format "  %-50s %7.1f %7.1f %7.1f %7.1f" $name {*}$sram_arrival(ss,$name) {*}$sram_arrival(ff,$name)]
  }

  # limits at SS, FF for the record
  set failures {}
  puts ""
  puts [format "insertion at ss %7.1f ps, limit %.1f" $maximum(ss) $insertion_limit]
  puts [format "skew at ss      %7.1f ps, limit %.1f" $skew(ss) $skew_limit]
  puts [format "insertion at ff %7.1f ps, skew at ff %.1f ps (not limited)" $maximum(ff) $skew(ff)]
  if {$maximum(ss) > $insertion_limit} { lappend failures "insertion at ss is over the limit" }
  if {$skew(ss) > $skew_limit} { lappend failures "skew at ss is over the limit" }
  foreach failure $failures { puts "error: $failure" }
  if {[llength $failures] > 0} {
    puts "CLOCK TREE FAIL"
    exit 1
  }
  puts "CLOCK TREE PASS"
} message]} {
  puts "error: $message"
  puts "CLOCK TREE FAIL"
  exit 1
}
