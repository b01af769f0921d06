set corner $::env(TRK_CORNER)
set max_insertion [expr {[info exists ::env(TRK_MAX_INSERTION)] ? $::env(TRK_MAX_INSERTION) : 2.7}]
set max_skew [expr {[info exists ::env(TRK_MAX_SKEW)] ? $::env(TRK_MAX_SKEW) : 0.6}]

# DATABASE AND ONE CORNER
# Only the named corner's Liberty is read. With both corners in one session
# the latencies of the fast corner pick up slow-corner delays.
read_db $::env(TRK_ODB)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(TRK_SDC)
source $::env(TRK_ROOT)/flow/rc.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # Extracted wires reach the timer only when read back as SPEF: without
  # that, run 012's final database read about 0.9 ns less insertion than
  # sign-off. The capacitance is scaled for the corner as sign-off scales
  # it (1.12 slow, 0.88 fast; see flow/rc.tcl).
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $::env(TRK_ODB)] clock_tree_$corner.spef]
  write_spef $spef
  set scale [expr {$corner eq "slow" ? 1.12 : $corner eq "fast" ? 0.88 : 1.0}]
  exec sed -i -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef
  if {$scale != 1.0 && [exec grep -c "^\\*C_UNIT $scale PF" $spef] != 1} {
    error "clock_tree: no capacitance unit to scale in $spef"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# CLOCK SINKS
# Register clock pins come from the timer (SRAMs among them). Macro clock
# pins are also taken from the database, so that a macro counts even where
# its Liberty has no register. A port net that still drives more than 8
# loads has no tree.
set failures 0
set sinks [dict create]
foreach clock {core_clk fab_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set port_loads [llength [$port_net getITerms]]
  if {$port_loads > 8} {
    puts "FAIL $clock: the port drives $port_loads loads, no clock tree is built"
    incr failures
  }
  dict set sinks $clock [dict create]
  foreach pin [get_pins -quiet [all_registers -clock $clock -clock_pins]] {
    dict set sinks $clock [get_full_name $pin] $pin
  }
}

# The clock of a macro pin is the port that its net traces back to, through
# clock buffers and clock gates. Clock names equal port names.
proc source_port {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set cell [$driver getInst]
    set input [expr {[string match *lgcp* [[$cell getMaster] getName]] ? "CLK" : "A"}]
    if {[$cell findITerm $input] eq "NULL"} {
      return {}
    }
    set net [[$cell findITerm $input] getNet]
  }
  if {$net eq "NULL"} {
    return {}
  }
  return [[lindex [$net getBTerms] 0] getName]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    set clock [source_port [$iterm getNet]]
    if {[dict exists $sinks $clock]} {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      dict set sinks $clock $name [get_pins $name]
    }
  }
}

# INSERTION DELAY AND SKEW
# Each sink counts with its highest rising arrival, derates included. Skew is
# the spread of those arrivals over every sink of the clock, which is
# stricter than the timer's skew between launch and capture pairs.
sta::find_timing
puts "CLOCK TREE [file tail $::env(TRK_ODB)], corner $corner"
puts [format "%-9s %6s %10s %10s %8s  %s" clock sinks "min ns" "max ns" "skew ns" "latest sink"]
foreach clock {core_clk fab_clk} {
  set lowest {}
  set highest {}
  set latest {}
  set count 0
  set arrivals {}
  foreach pin [dict values [dict get $sinks $clock]] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} {
      puts "FAIL $clock: no clock arrives at [get_full_name $pin]"
      incr failures
      continue
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    lappend arrivals [list $arrival [get_full_name $pin]]
    if {$lowest eq {} || $arrival < $lowest} {
      set lowest $arrival
    }
    if {$highest eq {} || $arrival > $highest} {
      set highest $arrival
      set latest [get_full_name $pin]
    }
    incr count
  }
  if {!$count} {
    puts "FAIL $clock: no clock sinks found"
    incr failures
    continue
  }
  set skew [expr {$highest - $lowest}]
  puts [format "%-9s %6d %10.3f %10.3f %8.3f  %s" $clock $count $lowest $highest $skew $latest]
  # The spread in tenths, to tell a few late sinks from a wide tree, and
  # every arrival in a file beside the database (clock_arrivals_CORNER.txt).
  set arrivals [lsort -real -index 0 $arrivals]
  set deciles {}
  foreach tenth {1 5 9} {
    lappend deciles [format "%d0%%: %.3f" $tenth [lindex $arrivals [expr {$tenth * ([llength $arrivals] - 1) / 10}] 0]]
  }
  puts "$clock arrivals [join $deciles {, }]"
  set f [open [file join [file dirname $::env(TRK_ODB)] clock_arrivals_${clock}_$corner.txt] w]
  foreach item $arrivals {
    puts $f [format "%.4f %s" {*}$item]
  }
  close $f
  if {$clock ne "core_clk"} continue
  if {$highest > $max_insertion} {
    puts [format "FAIL core_clk insertion delay %.3f ns exceeds %.3f ns" $highest $max_insertion]
    incr failures
  }
  if {$skew > $max_skew} {
    puts [format "FAIL core_clk skew %.3f ns exceeds %.3f ns" $skew $max_skew]
    incr failures
  }
}

if {$failures} {
  puts "Clock tree: $failures failed"
  exit 1
}
puts "Clock tree: passed"
