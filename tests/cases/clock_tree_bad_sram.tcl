# Moves the first SRAM clock pin onto the ring_clk input net and writes the copy, so that the clock tree
# check must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set ring_net [[$block findBTerm ring_clk] getNet]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  puts "moved [$inst getName]/clk from [[$iterm getNet] getName] to [$ring_net getName]"
  $iterm disconnect
  $iterm connect $ring_net
  break
}

write_db $::env(CHECK_BAD_DB)
