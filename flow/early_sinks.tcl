# EARLY CLOCK SINKS AT THE ROUTED ECO
# The specification holds core_clk's skew over all registers and the
# macros' clock pins to 0.6 ns at every corner (scripts/clock_tree.tcl
# measures it). On r022za (run 029) the slow corner read 1.895 to 3.066 ns:
# 38 sinks after 2.7 ns, behind two repeaters of the tree trim (moved higher
# up the tree by ECO_REPARENT, flow/eco.tcl), and 5 before 2.0 ns, the
# u_cov_ram_2.rd_data registers on their capture gate's tree; 27 sinks
# arrived before 2.04 ns and 190 before 2.06 ns.
#
# ::eco_early_sinks gives each register of core_clk whose clock arrives
# before FLOOR (slow corner) a delay cell at its clock pin, alone on that
# pin: the shortest that brings it to FLOOR, or the longest that its room
# allows. The room is useful skew's (::skew_room, flow/useful_skew.tcl): its
# launches keep the setup floor, the hold at its data pin keeps MARGIN at
# both corners, and the pin stays under the insertion cap. Registers on
# port paths keep their clock, as in useful skew. Needs flow/useful_skew.tcl
# and ::eco_useful_skew run before it (port registers, setup floor).
proc ::eco_early_sinks {prefix floor margin max_delay} {
  sta::find_timing
  set candidates {}
  foreach cell [all_registers -clock core_clk -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || ![string match sg13g2_*df* $master]} continue
    set cell_name [get_full_name $cell]
    if {[dict exists $::skew_port_regs $cell_name]} continue
    set clk [::skew_clock_pin $inst]
    if {$clk eq "NULL"} continue
    set clk_name "$cell_name/[[$clk getMTerm] getName]"
    set data_name "$cell_name/D"
    if {[llength [get_pins -quiet $data_name]] != 1} continue
    set arrival [::skew_clock_arrival $clk_name]
    if {$arrival >= $floor} continue
    lappend candidates [list $arrival $cell_name $clk_name $data_name]
  }
  puts "early sinks: [llength $candidates] registers of core_clk before $floor ns"
  set count 0
  foreach item [lsort -real -index 0 $candidates] {
    lassign $item first cell_name clk_name data_name
    # Timing is current: each query follows the cells inserted so far.
    set arrival [::skew_clock_arrival $clk_name]
    if {$arrival >= $floor} continue
    set need [expr {$floor - $arrival + 0.01}]
    lassign [::skew_room $clk_name $data_name $margin] room hold_room launch hold_slow hold_fast
    set chosen [::skew_pick $need $room $max_delay]
    if {![llength $chosen]} {
      puts [format "early sinks: %s at %.3f ns not delayed: room %.3f ns (launch %.3f, hold %.3f slow %.3f fast)" \
        $clk_name $arrival $room $launch $hold_slow $hold_fast]
      continue
    }
    lassign $chosen cell delay
    set pin [get_pins $clk_name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${prefix}_early_$count -net_name ${prefix}_earlynet_$count
    incr count
    puts [format "early sinks: %s at %.3f ns gets %s (%.2f ns; room %.3f ns)" $clk_name $arrival $cell $delay $room]
  }
  sta::find_timing
  return $count
}
