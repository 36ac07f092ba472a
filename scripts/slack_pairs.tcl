source flow/kit.tcl
source flow/settings.tcl
set_thread_count [expr {[info exists ::env(SLACK_THREADS)] ? $::env(SLACK_THREADS) : 4}]
set timing $::env(SLACK_TIMING)
set database $::env(SLACK_DB)
set output $::env(SLACK_OUT)
set sdc [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/func.sdc"}]
foreach file [list $database $sdc] {
  if {![file exists $file]} { error "missing input $file" }
}

read_libraries
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics, as each stage of the flow reads them
switch $timing {
  placement {
    estimate_parasitics -placement
  }
  global {
    # The stage's guides cannot be read back for parasitics (GRT-0008), so the database is routed
    # again with the stage's settings.
    source flow/cts_settings.tcl
    source flow/route_settings.tcl
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
  }
  extracted {
    set spef $::env(SLACK_SPEF)
    if {![file exists $spef]} { error "missing input $spef" }
    read_spef -corner ss $spef
    read_spef -corner ff $spef
  }
  default { error "unknown timing $timing, expected placement, global or extracted" }
}

# wire length and fanout of a net, by its driver pin
set net_facts [dict create]
proc net_facts {pin} {
  global net_facts
  set name [get_full_name $pin]
  if {[dict exists $net_facts $name]} { return [dict get $net_facts $name] }
  set facts {0 0.0}
  if {![get_property $pin is_port]} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      set box [$net getTermBBox]
      set span [ord::dbu_to_microns [expr {[$box dx] + [$box dy]}]]
      set facts [list [expr {[$net getITermCount] + [$net getBTermCount] - 1}] $span]
    }
  }
  dict set net_facts $name $facts
  return $facts
}

# one line for the worst setup path of every endpoint at SS
# The points start at the launch register's output, so its arrival holds the clock latency and
# the clock-to-output delay.
set handle [open $output w]
puts $handle [join {endpoint slack_ps arrival_ps required_ps launch_ps capture_clock_ps setup_ps stages
  max_fanout wire_delay_ps max_wire_delay_ps max_wire_pin length_um max_length_um startpoint} \t]
set points_handle [open $output.points w]
set path_ends [find_timing_paths -path_delay max -scenes ss -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
puts "$timing: [llength $path_ends] endpoints"
foreach path_end $path_ends {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set points [get_property $path_end points]
  set launch [get_property [lindex $points 0] arrival]
  set stages 0
  set max_fanout 0
  set wire_delay 0.0
  set max_wire_delay 0.0
  set max_wire_pin ""
  set length 0.0
  set max_length 0.0
  set driver_arrival ""
  set trace {}
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set direction [get_property $pin direction]
    if {[get_property $pin is_port] ? $direction eq "input" : $direction eq "output"} {
      lassign [net_facts $pin] fanout span
      lappend trace [get_full_name $pin] [format %.1f $arrival] [format %d/%.1f $fanout $span]
      incr stages
      if {$fanout > $max_fanout} { set max_fanout $fanout }
      set length [expr {$length + $span}]
      if {$span > $max_length} { set max_length $span }
      set driver_arrival $arrival
      continue
    }

    lappend trace [get_full_name $pin] [format %.1f $arrival] -
    if {$driver_arrival eq ""} continue
    set delay [expr {$arrival - $driver_arrival}]
    set wire_delay [expr {$wire_delay + $delay}]
    if {$delay > $max_wire_delay} {
      set max_wire_delay $delay
      set max_wire_pin [get_full_name $pin]
    }
    set driver_arrival ""
  }
  puts $handle [join [list $endpoint [format %.1f [get_property $path_end slack]] \
    [format %.1f [expr {1e12 * [$path_end data_arrival_time]}]] [format %.1f [expr {1e12 * [$path_end data_required_time]}]] \
    [format %.1f $launch] [format %.1f [expr {1e12 * [$path_end target_clk_delay]}]] [format %.1f [expr {1e12 * [$path_end margin]}]] \
    $stages $max_fanout [format %.1f $wire_delay] [format %.1f $max_wire_delay] $max_wire_pin \
    [format %.1f $length] [format %.1f $max_length] [get_full_name [get_property $path_end startpoint]]] \t]
  puts $points_handle [join [concat $endpoint $trace] \t]
}
close $handle
close $points_handle
puts "$timing: worst setup slack [format %.1f [get_property [lindex $path_ends 0] slack]] ps, written to $output"
