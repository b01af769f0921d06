# PIN SIDES
# The correlator bank is to the west, so dump ports take the south half of
# the west edge and command ports the north half, with the core clock and
# reset between them. Packet ports, the fabric clock and its reset are on
# the north edge, scan ports on the south edge.
set die [[ord::get_db_block] getDieArea]
set height [ord::dbu_to_microns [$die dy]]
set middle [expr {$height / 2}]

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}

set_io_pin_constraint -region left:[expr {$middle - 20}]-[expr {$middle + 20}] \
  -pin_names [port_names core_clk core_rst_n]
set_io_pin_constraint -region left:40-[expr {$middle - 40}] \
  -pin_names [port_names dump_*]
set_io_pin_constraint -region left:[expr {$middle + 40}]-[expr {$height - 40}] \
  -pin_names [port_names cmd_*]
set_io_pin_constraint -region top:* \
  -pin_names [port_names pkt_* fab_clk fab_rst_n]
set_io_pin_constraint -region bottom:* \
  -pin_names [port_names scan_*]
