proc find_macro {master wrapper} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $wrapper [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master under $wrapper, found [llength $found]"
  }
  return [$found getName]
}

proc macro_size {master} {
  set master [[ord::get_db] findMaster $master]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { incr macro_count }
}
if {$macro_count != 8} {
  error "expected eight SRAM macros, found $macro_count"
}

# wrapper instances by bank
set received_a [find_macro fakeram_256x64 {*bank_memories*0*.vector_memory.*}]
set received_b [find_macro fakeram_256x64 {*bank_memories*1*.vector_memory.*}]
set channel_a [find_macro fakeram_256x64 {*bank_memories*0*.channel_memory.*}]
set channel_b [find_macro fakeram_256x64 {*bank_memories*1*.channel_memory.*}]
set core_prior_a [find_macro fakeram_256x64 {*bank_memories*0*.core_memory.*}]
set core_prior_b [find_macro fakeram_256x64 {*bank_memories*1*.core_memory.*}]
set enhanced_prior_a [find_macro fakeram_256x128 {*bank_memories*0*.enh_memory.*}]
set enhanced_prior_b [find_macro fakeram_256x128 {*bank_memories*1*.enh_memory.*}]

lassign [macro_size fakeram_256x64] narrow_width narrow_height
lassign [macro_size fakeram_256x128] wide_width wide_height

# west columns
# Both columns face their pins into one channel: the outer column is mirrored (FN), the inner one upright (N).
set west_outer [expr {$core_margin + $port_strip}]
set west_inner [expr {$west_outer + $narrow_width + $macro_channel}]
set bottom_row [expr {$core_margin + $port_strip}]
set middle_row [expr {$bottom_row + $narrow_height + $macro_stack_gap}]
set top_row [expr {$middle_row + $narrow_height + $macro_stack_gap}]
if {$top_row + $narrow_height > $core_top - $port_strip} {
  error "west columns need [expr {3 * $narrow_height + 2 * $macro_stack_gap + 2 * $port_strip}] um of core height, have $core_height"
}

place_macro -macro_name $core_prior_a -location [list $west_outer $bottom_row] -orientation MY
place_macro -macro_name $core_prior_b -location [list $west_inner $bottom_row] -orientation R0
place_macro -macro_name $received_a -location [list $west_outer $middle_row] -orientation MY
place_macro -macro_name $channel_a -location [list $west_inner $middle_row] -orientation R0
place_macro -macro_name $received_b -location [list $west_outer $top_row] -orientation MY
place_macro -macro_name $channel_b -location [list $west_inner $top_row] -orientation R0

# south-east pair
set east_inner [expr {$core_right - $port_strip - $wide_width}]
set east_outer [expr {$east_inner - $macro_channel - $wide_width}]
place_macro -macro_name $enhanced_prior_a -location [list $east_outer $bottom_row] -orientation MY
place_macro -macro_name $enhanced_prior_b -location [list $east_inner $bottom_row] -orientation R0

# soft blockages over the pin channels
# The placer would otherwise fill the channels with logic and global routing overflows at their mouths.
set west_channel_left [expr {$west_outer + $narrow_width}]
create_blockage -soft -region [list $west_channel_left $bottom_row \
  [expr {$west_channel_left + $macro_channel}] [expr {$top_row + $narrow_height}]]
set east_channel_left [expr {$east_outer + $wide_width}]
create_blockage -soft -region [list $east_channel_left $bottom_row \
  [expr {$east_channel_left + $macro_channel}] [expr {$bottom_row + $wide_height}]]
