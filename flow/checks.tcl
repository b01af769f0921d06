# Checks on a placed database that stop the flow: a constraint that matches
# nothing or leaves an endpoint unconstrained in any mode, an illegal macro,
# an unconnected supply pin or an open supply net. The caller also fails on
# the timer's "not found" warnings in the log.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TRK_ODB)
set block [ord::get_db_block]
set ::failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# CONSTRAINTS
foreach sdc $::env(TRK_MODE_SDC) {
  sta::clear_sta
  puts "Reading $sdc"
  read_sdc $sdc
  set report $::env(OBJECTS_DIR)/check_setup_[file rootname [file tail $sdc]].txt
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks > $report
  set stream [open $report]
  set text [string trim [read $stream]]
  close $stream
  if {$text ne ""} {
    puts $text
    fail "check_setup with [file tail $sdc] is not clean"
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] leaves the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % 5 || $y % 5} {
    fail "macro [$inst getName] is off the 5 nm manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "Macros: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected} {
  fail "$unconnected supply pins are not connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      fail "supply net [$net getName]: $message"
    }
  }
}

if {$::failures} {
  puts "Flow checks: $::failures failed"
  exit 1
}
puts "Flow checks: passed"
