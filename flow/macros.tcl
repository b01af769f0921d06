# MACRO COLUMN
# Six SRAMs in one column flush with the east core edge, unrotated, so their
# pins face south into the gap below each one. A band under each macro holds
# its read-capture registers and input hold buffers, and the rest of a gap
# between two macros is blocked. Logic placed deeper in a gap was wired to
# cells on both sides of the column, and Metal1 to Metal4 cannot cross a
# macro, so global routing overflowed there. The space left above the state
# RAM is the band for the packet engine and the fab_clk domain.
# Name, gap below, orientation. The state RAM is mirrored (MX), so that its
# pins face north into the north band: its read data go to the packet engine
# and the NCO unit there, and with the pins south each read-data net ran
# around the 784 um wide macro (runs 011 to 013: up to 506 fF on a capture
# flop's output). Its gap then holds no capture band and is blocked whole.
#
# The gaps are 120 um under every two-port macro and 40 um under the state
# RAM, whose south edge has no pins. With gaps of 240 um under the
# covariance RAMs and 230 um under the state RAM (runs 010 to 017) the
# blocked gaps took 0.55 mm2, the west strip ran at 69% (run 015) with 60 um
# squares at 90 to 100% of cell area beside the covariance RAMs (run 017,
# after global route), and the global router detoured nets there: a 248 um
# net beside u_cov_ram_1 was routed over about 1,000 um (run 017). The
# column now ends about 560 um lower, and the area above the state RAM
# joins the north band as one open logic region, reached from the west and
# the north.
set column {
  u_dump_ram_lo 120 R0
  u_dump_ram_hi 120 R0
  u_cov_ram_0   120 R0
  u_cov_ram_1   120 R0
  u_cov_ram_2   120 R0
  u_state_ram    40 MX
}
if {[info exists ::env(TRK_STATE_RAM_ORIENT)]} {
  lset column end $::env(TRK_STATE_RAM_ORIENT)
}
set halo_pins 8.0
set halo 10.0
set capture_band 30.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

proc create_halo {x1 y1 x2 y2} {
  odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

set y $core_bottom
set previous_top {}
foreach {name gap orient} $column {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.|/)${name}(\\.|/)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro column: [llength $found] macros match $name"
  }
  set inst [lindex $found 0]
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]

  # Bottom edge on a row boundary, right edge on the core edge.
  set y [expr {$core_bottom + ceil(($y + $gap - $core_bottom) / $row_height) * $row_height}]
  set x [expr {$core_right - $width}]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {abs([ord::dbu_to_microns [$box xMin]] - $x) > 0.01 || abs([ord::dbu_to_microns [$box yMin]] - $y) > 0.01} {
    error "macro column: $name lies at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]], not at $x $y"
  }
  puts [format "macro %-14s %-32s %s at %8.2f %8.2f" $name [$master getName] $orient $x $y]

  # Keep-outs: a narrower one on the pin edge (south for R0, north for MX),
  # so that capture registers sit close.
  set south [expr {$orient eq "MX" ? $halo : $halo_pins}]
  set north [expr {$orient eq "MX" ? $halo_pins : $halo}]
  create_halo [expr {$x - $halo}] [expr {$y - $south}] $x [expr {$y + $height + $north}]
  create_halo $x [expr {$y - $south}] $core_right $y
  create_halo $x [expr {$y + $height}] $core_right [expr {$y + $height + $north}]

  # Gap below, down to the macro underneath: blocked except the capture band
  # of a macro whose pins face south, blocked whole under a mirrored one.
  set band [expr {$orient eq "MX" ? $south : $capture_band}]
  if {$previous_top ne {} && $y - $band > $previous_top} {
    create_halo [expr {$x - $halo}] $previous_top $core_right [expr {$y - $band}]
  }

  set y [expr {$y + $height}]
  set previous_top [expr {$y + $north}]
}
