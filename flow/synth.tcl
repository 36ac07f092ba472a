yosys -import
source flow/kit.tcl

set out_dir $::env(FLOW_OUT)
set period_ps 1004.694

# kit cells and macros as black boxes
foreach lib [concat [corner_libs SS] $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top ldm_demapper --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top ldm_demapper

# coarse synthesis, flattened but for the lanes' metric update
# The update is mapped by ABC on its own and flattened after it. Inside the whole design ABC relaxed
# its compares, which had 176 ps of slack in the synthesized netlist, into ten-cell MAJ ripple chains
# (area recovery up to ABC's own critical path), and the routed layout then missed setup on them by up
# to 137 ps (signoff-1). Mapped alone, the same paths have 332 ps in the synthesized netlist for 1%
# more cell area. The stop and skip tests of stage 5 are mapped alone for the same reason: their
# compares feed the end-of-cell decision and through it the slot's load and state enables, which
# reach clock gates across the lane, and inside the whole design ABC made them ripple chains too
# (place-5: 290 ps from the metric register to the test result). The modules hold no register, so
# every register keeps its name.
set separate_modules {search_lane_update* search_lane_tests*}
foreach module $separate_modules { setattr -mod -set keep_hierarchy 1 $module }
synth -flatten -top ldm_demapper -booth -run :fine

# fine mapping without the kit's adder cells
# Adders get a Kogge-Stone carry tree from the flow's map, because the default ripple lookahead misses the clock.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -fast

# register names
splitnets
yosys rename -wire t:*DFF*
opt -purge

# clock gates on shared enables
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# flops
set seq_lib [lindex [corner_libs SS] 4]
set dff_dont_use {}
foreach cell $synth_dont_use { lappend dff_dont_use -dont_use $cell }
dfflibmap -liberty $seq_lib {*}$dff_dont_use
opt

# logic mapped for delay
# flow/abc_delay.script buffers a net only past 16 loads (buffer -N 16, ABC's default is 10): the
# placement and repair stages buffer those nets again from the placed wires, and with the default the
# synthesized area put the starting utilization at 54.6% against 54% (place-8b).
setundef -zero
set abc_libs {}
foreach lib [corner_libs SS] { lappend abc_libs -liberty $lib }
set constraint_file $out_dir/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -script flow/abc_delay.script {*}$abc_libs {*}$dff_dont_use -constr $constraint_file -D $period_ps

foreach module $separate_modules { setattr -mod -unset keep_hierarchy $module }
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
set stat_libs {}
foreach lib [concat [corner_libs SS] $macro_libs] { lappend stat_libs -liberty $lib }
tee -o $out_dir/reports/synth_check.txt check -mapped
tee -o $out_dir/reports/synth_stat.txt stat {*}$stat_libs
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
