source flow/kit.tcl
source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_db $out_dir/floorplan.odb
set_dont_use $dont_use
set block [ord::get_db_block]

with_output_to_variable sdc_log { read_sdc $::env(FLOW_SDC) }
puts $sdc_log
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# placement without the pins, then pins beside their registers
global_placement -skip_io -density $place_density
source flow/scan_stitch.tcl
source flow/pins.tcl

# One timing-driven reweight instead of the default several, because each runs a full repair on 130,000 cells.
# CI can turn it off, since that repair and its rebuffering take about an hour.
if {$::env(FLOW_GPL_TIMING)} {
  global_placement -timing_driven -timing_driven_net_reweight_overflow 50 -density $place_density
} else {
  global_placement -density $place_density
}
global_connect

# checks that stop the flow
set failures {}

if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\][^\n]*} $sdc_log message]} {
  lappend failures "constraints: $message"
}

with_output_to_variable setup_log { check_setup -unconstrained_endpoints -no_clock }
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup: [string trim $setup_log]"
}

set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is placed [$inst getOrient], not N or FN"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

foreach inst [$block getInsts] {
  foreach mterm [[$inst getMaster] getMTerms] {
    set type [$mterm getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [[$inst getITerm $mterm] getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[$mterm getName] is unconnected"
    }
  }
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply -floorplanning} message]} {
    lappend failures "power grid $supply: $message"
  }
}

write_db $out_dir/gpl.odb
estimate_parasitics -placement
set stage gpl
source flow/reports.tcl

if {[llength $failures]} {
  foreach failure [lrange $failures 0 49] { puts "FAIL $failure" }
  puts "gpl: [llength $failures] failures"
  exit 1
}
puts "gpl: constraints, macros and supplies pass"
