# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# ring_clk
# Chain 15 shifts on ring_clk, asynchronous to core_clk, and the functional crossings keep their bounds below.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

if {[info exists clock_tree_built] && $clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan multiplexers select the chain and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# on-chip variation
# The SRAM macros have only a typical view, so they take twice the cells' derate.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# core_clk ports
# Shift runs both clocks at 10 ns, and every port on core_clk takes half a period.
set core_inputs [get_ports {s_cell_tvalid s_cell_tlast s_cell_tdata[*] s_prior_*_tvalid s_prior_*_tdata[*] m_llr_*_tready
  scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {s_cell_tready s_prior_*_tready m_llr_*_tvalid m_llr_*_tdata[*]
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 5000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 5000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ring_clk ports
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# raw resets
# The same 500 ps as in the functional mode: the 1 ns bound below includes the input delay, so half
# the shift period, as the other inputs have, would leave the bound unmeetable.
set_input_delay {*}$core_outside -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ring_outside -max 500 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_rst_n]
# Each reset pin feeds only the first stage of its own synchronizer, which samples it on both edges, so the path needs a bound and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}] -to [get_cells {core_resets.stage1* ring_resets.stage1*}]
# the first stage resolves before the second samples it, so hold is not checked
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}] -to [get_cells {core_resets.stage1* ring_resets.stage1*}]

# ring crossing, handshake and status bits
# Request, acknowledge, configured and mismatch each enter a two-flop synchronizer, whose first stage may go metastable.
# Each exception starts at the other clock, so the scan path into a first stage keeps its checks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells {handshake.request_synchronizer.stage1*}]
# asynchronous to the capturing clock, so a hold check has no meaning
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells {handshake.request_synchronizer.stage1*}]
# acknowledge, configured and the mismatch bits, from core_clk into ring_clk synchronizers
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_cells {handshake.acknowledge_synchronizer.stage1* handshake.configured_synchronizer.stage1* handshake.*_mismatch_synchronizer.stage1*}]
# asynchronous to the capturing clock, so a hold check has no meaning
set_false_path -hold -from [get_clocks core_clk] -to [get_cells {handshake.acknowledge_synchronizer.stage1* handshake.configured_synchronizer.stage1* handshake.*_mismatch_synchronizer.stage1*}]

# ring crossing, committed configuration
# The committed set holds still while the request or the synchronized acknowledge is high, and the core copies it only then.
set_max_delay 1000 -ignore_clock_latency -from [get_cells {ring.committed_set*}] -to [get_cells {levels.raw*}]
# the bus is stable for several core cycles around the copy, so hold is not checked
set_false_path -hold -from [get_cells {ring.committed_set*}] -to [get_cells {levels.raw*}]
