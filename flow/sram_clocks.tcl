# SRAM CLOCK PINS
# The tree builder puts macro clock pins on a tree of their own, which lands
# them far from their capture registers in latency. Their clock pins leave
# the clock net here and rejoin the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![llength [$net getBTerms]]} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "SRAM clock pins detached: [llength $::sram_clock_pins]"
