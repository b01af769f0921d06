# MACRO COLUMN
# Six SRAMs in one column flush with the east core edge, unrotated, so their
# pins face south into the gap below each one. A band under each macro holds
# its read-capture registers and input hold buffers, and the rest of a gap
# between two macros is blocked. Logic placed deeper in a gap was wired to
# cells on both sides of the column, and Metal1 to Metal4 cannot cross a
# macro, so global routing overflowed there. The space left above the state
# RAM is the band for the packet engine and the fab_clk domain.
set column {
  u_dump_ram_lo 120
  u_dump_ram_hi 120
  u_cov_ram_0   240
  u_cov_ram_1   240
  u_cov_ram_2   240
  u_state_ram   230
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
foreach {name gap} $column {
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
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "macro %-14s %-32s at %8.2f %8.2f" $name [$master getName] $x $y]

  # Keep-outs: a narrower one on the pin edge, so capture registers sit close.
  create_halo [expr {$x - $halo}] [expr {$y - $halo_pins}] $x [expr {$y + $height + $halo}]
  create_halo $x [expr {$y - $halo_pins}] $core_right $y
  create_halo $x [expr {$y + $height}] $core_right [expr {$y + $height + $halo}]

  # Gap below, down to the macro underneath, except the capture band.
  if {$previous_top ne {} && $y - $capture_band > $previous_top} {
    create_halo [expr {$x - $halo}] $previous_top $core_right [expr {$y - $capture_band}]
  }

  set y [expr {$y + $height}]
  set previous_top [expr {$y + $halo}]
}
