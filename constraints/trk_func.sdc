# CLOCKS
create_clock -name core_clk -period 6.982 [get_ports core_clk]
create_clock -name fab_clk -period 10.000 [get_ports fab_clk]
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
# Functional mode: the reset synchronizers are in use, not bypassed.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: every scan flop takes D and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Timing views for the chip's top level are written without the driver,
# which the top's own netlist supplies.
if {![info exists ::trk_timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.010 [get_ports {dump_ready cmd_valid cmd_tag[*] cmd_data[*]}]
set_load 0.020 [get_ports {pkt_in_ready pkt_out_valid pkt_out_first pkt_out_data[*]}]
set_load 0.020 [get_ports {scan_out[*]}]

# CORRELATOR BANK PORTS (core_clk)
source /opt/signoff/sdc.tcl
set core_inputs [get_ports {dump_valid dump_tag[*] dump_data[*] cmd_ready}]
set core_outputs [get_ports {dump_ready cmd_valid cmd_tag[*] cmd_data[*]}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 2.5 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 2.8 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# SCAN PORTS (core_clk)
# With scan_en at 0 no scan flop selects SCD, so the scan ports carry no data
# in functional mode. They keep the shift budget as a bound.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside 0.0 $scan_inputs
set_max_delay 10.0 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 10.0 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs

# PACKET PORTS (fab_clk)
set fab_inputs [get_ports {pkt_in_valid pkt_in_first pkt_in_data[*] pkt_out_ready}]
set fab_outputs [get_ports {pkt_in_ready pkt_out_valid pkt_out_first pkt_out_data[*]}]
set outside [at_mean_arrival fab_clk]
set_input_delay {*}$outside -max 5.0 $fab_inputs
set_input_delay {*}$outside -min 0.0 $fab_inputs
set_output_delay {*}$outside -max 5.0 $fab_outputs
set_output_delay {*}$outside -min 0.0 $fab_outputs

# RESETS
# Both resets are asynchronous. Each one reaches only its own reset
# synchronizer, which asserts at once and releases on the clock, so only a
# bound of one core period on the wire to it is kept.
set resets [get_ports {core_rst_n fab_rst_n}]
set_max_delay 6.982 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# Gray-coded FIFO pointers and level signals enter the other domain only at
# the first stage of a two-flop synchronizer. The bound of one core period
# keeps the bits of a pointer within one step of each other.
set sync_inputs [get_pins -hierarchical {*.stage_1*/D}]
set_max_delay 6.982 -ignore_clock_latency -from [get_clocks core_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks core_clk] -to $sync_inputs
set_max_delay 6.982 -ignore_clock_latency -from [get_clocks fab_clk] -to $sync_inputs
set_false_path -hold -from [get_clocks fab_clk] -to $sync_inputs

# FIFO words are read only after the synchronized write pointer shows them,
# at least two reader cycles after they were written. The same bound as the
# pointers keeps a word settled before its pointer can arrive.
set inbound_words [get_pins {*.u_in_write.g_entry*.entry_word*/CLK}]
set_max_delay 6.982 -ignore_clock_latency -from $inbound_words -to [get_clocks core_clk]
set_false_path -hold -from $inbound_words -to [get_clocks core_clk]
set outbound_words [get_pins {*.u_out_write.g_entry*.entry_word*/CLK}]
set_max_delay 6.982 -ignore_clock_latency -from $outbound_words -to [get_clocks fab_clk]
set_false_path -hold -from $outbound_words -to [get_clocks fab_clk]

# The chain that starts in the fab_clk domain passes to core_clk flops
# through the lockup latch that stitching adds. In functional mode that hop
# is an unused crossing and keeps the same bound.
set lockup_outputs [get_pins -quiet {scan_lockup_*/Q}]
if {[llength $lockup_outputs]} {
  set_max_delay 6.982 -ignore_clock_latency -through $lockup_outputs -to [get_clocks core_clk]
  set_false_path -hold -through $lockup_outputs -to [get_clocks core_clk]
}
