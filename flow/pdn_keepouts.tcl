# Routing obstructions around the M3 and M4 pads of the supply via stacks, sourced by flow/pdn.tcl
# after pdngen. The technology LEF does not make the detailed router keep the kit's design rule
# manual's gaps to these pads, so the obstructions keep the router's wires at a distance where the
# router's own rules hold them.

# merged pad of each supply via location on one layer: {x,y} -> {x1 y1 x2 y2} in database units
proc supply_via_pads {layer} {
  set pads [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} continue
        lassign [$sbox getViaXY] via_x via_y
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] ne $layer} continue
          set pad [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
            [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
          set key "$via_x,$via_y"
          if {[dict exists $pads $key]} {
            lassign [dict get $pads $key] x1 y1 x2 y2
            lassign $pad px1 py1 px2 py2
            set pad [list [expr {min($x1, $px1)}] [expr {min($y1, $py1)}] [expr {max($x2, $px2)}] [expr {max($y2, $py2)}]]
          }
          dict set pads $key $pad
        }
      }
    }
  }
  return $pads
}

# M3: a pad's sides are 28 and 34 nm long, and its corners have jogs of 3 and 5 nm: short edges in
# the M1-M3 rules (an edge of at most 36 nm), which need 25 nm to a wire's side and up to 31 nm to
# another short edge (S.2 to S.5). The technology LEF lets the router come within 18 nm of them, so
# an obstruction 13 nm larger than the pad on every side keeps every wire at least 31 nm away.
set pad_keepout [ord::microns_to_dbu 0.013]
set m3_layer [[ord::get_db_tech] findLayer M3]
set m3_pads [supply_via_pads $m3_layer]
dict for {key pad} $m3_pads {
  lassign $pad x1 y1 x2 y2
  odb::dbObstruction_create [ord::get_db_block] $m3_layer [expr {$x1 - $pad_keepout}] [expr {$y1 - $pad_keepout}] \
    [expr {$x2 + $pad_keepout}] [expr {$y2 + $pad_keepout}]
}
puts "M3 keep-outs around supply via pads: [dict size $m3_pads]"

# M4 (horizontal): the pads lie off the M4 tracks, 18 nm from the nearest. A wire on the track beyond
# that one is then 42 nm from the pad across the direction, an adjacent track in the M4-M5 rules
# (S.3 to S.5: 40 nm between ends, a parallel run of 44 nm), but beyond the 25 nm to the side that
# the router's end-of-line keep-outs reach. The obstruction covers the pad and the whole width of
# each track wire that would overlap the pad, so that the next track lies one wire gap (24 nm) from
# it, within the keep-outs' reach.
set m4_layer [[ord::get_db_tech] findLayer M4]
set m4_grid [[ord::get_db_block] findTrackGrid $m4_layer]
if {$m4_grid eq "NULL"} { error "no M4 tracks for the M4 keep-outs" }
set m4_tracks [lsort -integer [$m4_grid getGridY]]
set m4_half [expr {[$m4_layer getWidth] / 2}]
set m4_pads [supply_via_pads $m4_layer]
set m4_widened 0
dict for {key pad} $m4_pads {
  lassign $pad x1 y1 x2 y2
  set low $y1
  set high $y2
  set index [lsearch -sorted -integer -bisect $m4_tracks [expr {$y1 - $m4_half}]]
  for {set i [expr {max($index, 0)}]} {$i < [llength $m4_tracks]} {incr i} {
    set track [lindex $m4_tracks $i]
    if {$track - $m4_half >= $y2} break
    if {$track + $m4_half > $y1} {
      set low [expr {min($low, $track - $m4_half)}]
      set high [expr {max($high, $track + $m4_half)}]
    }
  }
  if {$low != $y1 || $high != $y2} { incr m4_widened }
  odb::dbObstruction_create [ord::get_db_block] $m4_layer $x1 $low $x2 $high
}
puts "M4 keep-outs around supply via pads: [dict size $m4_pads], $m4_widened of them widened to a track"
