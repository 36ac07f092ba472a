source flow/kit.tcl
source flow/settings.tcl
set out_dir $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

read_libraries
read_verilog $out_dir/synth.v
link_design ldm_demapper
set_dont_use $dont_use

# outline from the synthesized area
# The area is taken before the scan swap, so the scan cells come on top of the starting utilization.
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline was computed once, at RTL freeze, from synthesis run synth-2: 17,898.2 um2 of cells before
# the scan swap and 7,022.4 um2 of macros over 54% gives 46,149 um2, rounded up to whole rows of
# 0.27 um at 1.2:1 and to whole sites of 0.054 um. From then on it is fixed, and the starting
# utilization below is measured against it.
set core_width 235.548
set core_height 196.290
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

set handle [open $out_dir/reports/outline.txt w]
puts $handle [format "cell area before scan   %10.1f um2" $cell_area]
puts $handle [format "macro area              %10.1f um2" $macro_area]
puts $handle [format "core                    %7.3f x %7.3f um" $core_width $core_height]
puts $handle [format "die                     %7.3f x %7.3f um" $die_width $die_height]
puts $handle [format "starting utilization    %10.3f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $handle

source flow/scan_swap.tcl
source flow/macros.tcl
source flow/pins.tcl

# taps and endcaps, rows cut around the macro halos
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

source flow/pdn.tcl

write_db $out_dir/floorplan.odb
