# SCAN FLOPS
# Every flop becomes its scan twin with the same pins plus SCD and SCE.
# odb refuses swapMaster between masters with different pin counts, so each
# flop is rebuilt under its own name. SCE joins scan_en, and SCD holds the
# flop's own Q until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster [dict get $scan_twin [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  set q [$scan findITerm Q]
  if {[$q getNet] eq "NULL"} {
    $q connect [odb::dbNet_create $block "${name}_scan_q"]
  }
  [$scan findITerm SCD] connect [$q getNet]
}
puts "Scan replacement: [llength $flops] flops"

# Exceptions that named the old flops lost them when those were destroyed,
# and the stage writes its SDC from the timer's state. Clearing the timer's
# constraints and reading the file again restores them on the new flops.
sta::clear_sta
read_sdc $::env(TRK_SDC)
