# CLOCKS
# In scan shift both clock pins carry the tester's 25 MHz clock, in phase.
create_clock -name core_clk -period 40.000 [get_ports core_clk]
create_clock -name fab_clk -period 40.000 [get_ports fab_clk]
set_clock_uncertainty -setup 0.21 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk fab_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk fab_clk}]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# Test mode: the reset synchronizers are bypassed, so the reset pins reach
# the flops directly.
set_case_analysis 1 [get_ports scan_mode]
# Shift: every scan flop takes SCD and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released for the whole shift.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports {dump_ready cmd_valid cmd_tag[*] cmd_data[*]}]
set_load 0.020 [get_ports {pkt_in_ready pkt_out_valid pkt_out_first pkt_out_data[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# SCAN PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The tester drives and samples them on the shift clocks with the functional
# budgets, so no register path is left unconstrained.
set core_inputs [get_ports {dump_valid dump_tag[*] dump_data[*] cmd_ready}]
set core_outputs [get_ports {dump_ready cmd_valid cmd_tag[*] cmd_data[*]}]
set_input_delay {*}$outside -max 2.5 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 2.8 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

set fab_inputs [get_ports {pkt_in_valid pkt_in_first pkt_in_data[*] pkt_out_ready}]
set fab_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_first pkt_out_data[*]}]
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 5.0 $fab_inputs
set_input_delay {*}$outside -min 0.0 $fab_inputs
set_output_delay {*}$outside -max 5.0 $fab_outputs
set_output_delay {*}$outside -min 0.0 $fab_outputs

# CROSSINGS
# The functional crossings keep their bounds. In shift the D inputs they end
# on are not selected, so their hold checks carry no data.
set sync_inputs [get_pins -hierarchical {*.stage_1*/D}]
set_max_delay 6.982 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs
set_max_delay 6.982 -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks fab_clk] -to $sync_inputs

# FIFO words reach the reader's head register only through its D input,
# which shift does not select.
set inbound_words [get_pins {*.u_in_write.g_entry*.entry_word*/CLK}]
set_max_delay 6.982 -ignore_clock_latency -from $inbound_words -to [get_clocks core_clk]
set_false_path -hold -from $inbound_words -to [get_clocks core_clk]
set outbound_words [get_pins {*.u_out_write.g_entry*.entry_word*/CLK}]
set_max_delay 6.982 -ignore_clock_latency -from $outbound_words -to [get_clocks fab_clk]
set_false_path -hold -from $outbound_words -to [get_clocks fab_clk]
