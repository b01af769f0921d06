# Holds a placed or routed database and the flow's settings to the floorplan
# and scan targets. Run inside the flow's environment by check_floorplan.sh.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(TRK_ODB)
set block [ord::get_db_block]
set stage $::env(TRK_STAGE)
set ::failures 0

# TARGETS
set utilization_target 54.0   ;# cells and macros over the core, routed block
set growth {1.05 1.15}        ;# tree, hold buffers and antenna diodes after placement (run 010: 1.08)
set region_density_max 65.0
set halo_pins_min 8.0         ;# the pin edge of each macro
set halo_min 10.0             ;# the other edges
# Name, master, orientation: R0 faces the pins south, MX north.
set column {
  u_dump_ram_lo RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_dump_ram_hi RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_cov_ram_0   RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_cov_ram_1   RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_cov_ram_2   RM_IHPSG13_2P_256x32_c2_bm_bist R0
  u_state_ram   RM_IHPSG13_1P_256x64_c2_bm_bist MX
}
if {[info exists ::env(TRK_STATE_RAM_ORIENT)]} {
  lset column end $::env(TRK_STATE_RAM_ORIENT)
}
set clock_band 60.0           ;# core_clk and core_rst_n within this of mid-west
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc check {ok message} {
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set w [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set h [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {$w * $h}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
lassign $die die_x1 die_y1 die_x2 die_y2
set core_area [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1)}]
puts [format "die %.2f x %.2f um (%.3f:1), core %.2f x %.2f um" \
  [expr {$die_x2 - $die_x1}] [expr {$die_y2 - $die_y1}] \
  [expr {($die_y2 - $die_y1) / ($die_x2 - $die_x1)}] \
  [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}]]

# MACRO COLUMN
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check [expr {[llength $macros] == [llength $column] / 3}] \
  "[llength $macros] macros in the block, [expr {[llength $column] / 3}] planned"

set by_height [lsort -real -index 0 [lmap inst $macros {
  list [um [[$inst getBBox] yMin]] $inst
}]]
set placed_order [lmap entry $by_height { lindex $entry 1 }]
set index 0
set orients [dict create]
foreach {name master orient} $column {
  set inst [lindex $placed_order $index]
  incr index
  if {$inst eq ""} {
    check 0 "$name is missing from the column"
    continue
  }
  set box [box_um [$inst getBBox]]
  check [regexp "(^|\\.|/)${name}(\\.|/)" [$inst getName]] \
    "column position $index (from south) holds [$inst getName], planned $name"
  check [expr {[[$inst getMaster] getName] eq $master}] \
    "[$inst getName] is a [[$inst getMaster] getName]"
  check [expr {[$inst getOrient] eq $orient}] \
    "[$inst getName] orientation [$inst getOrient], planned $orient"
  dict set orients [$inst getName] [$inst getOrient]
  check [expr {abs([lindex $box 2] - $core_x2) < 0.5}] \
    [format "%s east edge %.2f um from the core edge" [$inst getName] [expr {$core_x2 - [lindex $box 2]}]]
  check [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] \
    "[$inst getName] placement is [$inst getPlacementStatus]"
}

# KEEP-OUTS
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set mirrored [expr {[dict exists $orients [$inst getName]] && [dict get $orients [$inst getName]] eq "MX"}]
  set south [expr {$mirrored ? $halo_min : $halo_pins_min}]
  set north [expr {$mirrored ? $halo_pins_min : $halo_min}]
  set sides [dict create \
    south [list [list $x1 [expr {$y1 - $south}] $x2 $y1] $south] \
    west [list [list [expr {$x1 - $halo_min}] $y1 $x1 $y2] $halo_min] \
    north [list [list $x1 $y2 $x2 [expr {min($y2 + $north, $core_y2)}]] $north]]
  dict for {side entry} $sides {
    lassign $entry strip width
    lassign $strip sx1 sy1 sx2 sy2
    set needed [expr {($sx2 - $sx1) * ($sy2 - $sy1)}]
    set covered 0.0
    foreach blockage $blockages {
      set covered [expr {$covered + [overlap $strip $blockage]}]
    }
    check [expr {$covered >= 0.999 * $needed}] \
      [format "%s %s keep-out of %.0f um is %.1f%% covered" [$inst getName] $side $width \
        [expr {100.0 * $covered / $needed}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [box_um [$inst getBBox]]
  foreach blockage $blockages {
    if {[overlap $box $blockage] > 0} {
      incr intruders
      break
    }
  }
}
check [expr {$intruders == 0}] "$intruders standard cells inside keep-outs"

# REGIONS
# The column splits the core into the north band above the state RAM, the
# gap under each macro, and the west strip beside the macros and gaps.
set regions {}
set previous_top $core_y1
set west_boxes {}
foreach inst $placed_order {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set name [lindex [split [$inst getName] "./"] end-1]
  dict set regions "gap under $name" [list [list $x1 $previous_top $core_x2 $y1]]
  lappend west_boxes [list $core_x1 $previous_top $x1 $y2]
  set previous_top $y2
}
dict set regions "west strip" $west_boxes
dict set regions "north band" [list [list $core_x1 $previous_top $core_x2 $core_y2]]

set cell_area 0.0
set macro_area 0.0
set region_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + $area}]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  set cx [expr {($x1 + $x2) / 2}]
  set cy [expr {($y1 + $y2) / 2}]
  dict for {region boxes} $regions {
    foreach box $boxes {
      if {[inside $cx $cy $box]} {
        if {![dict exists $region_cells $region]} {
          dict set region_cells $region 0.0
        }
        dict set region_cells $region [expr {[dict get $region_cells $region] + $area}]
      }
    }
  }
}

dict for {region boxes} $regions {
  set free 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set free [expr {$free + ($x2 - $x1) * ($y2 - $y1)}]
    foreach inst $macros {
      set free [expr {$free - [overlap $box [box_um [$inst getBBox]]]}]
    }
    foreach blockage $blockages {
      set free [expr {$free - [overlap $box $blockage]}]
    }
  }
  set used [expr {[dict exists $region_cells $region] ? [dict get $region_cells $region] : 0.0}]
  set density [expr {$free > 0 ? 100.0 * $used / $free : 0.0}]
  check [expr {$density <= $region_density_max}] \
    [format "%-22s density %5.1f%% (%.0f of %.0f um2 free), limit %.0f%%" \
      $region $density $used $free $region_density_max]
}

# UTILIZATION
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
if {$stage eq "routed"} {
  check [expr {abs($utilization - $utilization_target) <= 1.0}] \
    [format "utilization %.1f%% on the routed block, target %.0f%%" $utilization $utilization_target]
} else {
  lassign $growth low high
  set floor [expr {$utilization_target / $high - 1.0}]
  set ceiling [expr {$utilization_target / $low + 1.0}]
  check [expr {$utilization >= $floor && $utilization <= $ceiling}] \
    [format "utilization %.1f%% when placed, %.1f%% to %.1f%% expected for %.0f%% routed" \
      $utilization $floor $ceiling $utilization_target]
}

# PIN SIDES
set middle [expr {($die_y1 + $die_y2) / 2}]
set expected {
  core_clk west_middle core_rst_n west_middle
  dump_* west_south cmd_* west_north
  pkt_* north fab_clk north fab_rst_n north
  scan_* south
}
set misplaced 0
set off_layer 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  foreach {pattern side} $expected {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      if {$layer ni $signal_layers} {
        incr off_layer
      }
      set x [expr {[um [$box xMin]] + [um [$box getDX]] / 2.0}]
      set y [expr {[um [$box yMin]] + [um [$box getDY]] / 2.0}]
      set side ""
      if {$x - $die_x1 < 1.0} {
        if {abs($y - $middle) <= $clock_band} {
          set side west_middle
        } elseif {$y < $middle} {
          set side west_south
        } else {
          set side west_north
        }
      } elseif {$die_y2 - $y < 1.0} {
        set side north
      } elseif {$y - $die_y1 < 1.0} {
        set side south
      } elseif {$die_x2 - $x < 1.0} {
        set side east
      }
      set good [expr {$side eq $want}]
      if {$want in {west_south west_north} && $side eq "west_middle"} {
        set good [expr {($want eq "west_south") == ($y < $middle)}]
      }
      if {!$good} {
        incr misplaced
        if {$misplaced <= 10} {
          puts "      $name is on side '$side', planned $want"
        }
      }
    }
  }
}
check [expr {$pins > 0 && $misplaced == 0}] "$misplaced of $pins signal pins off their planned side"
check [expr {$off_layer == 0}] "$off_layer signal pins outside Metal1 to Metal5"

# LAYERS
check [expr {[lsearch $signal_layers $::env(MIN_ROUTING_LAYER)] >= 0}] \
  "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER)"
check [expr {$::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER)"
foreach variable {IO_PLACER_H IO_PLACER_V} {
  check [expr {[lsearch $signal_layers $::env($variable)] >= 0}] "$variable is $::env($variable)"
}
set stream [open $::env(FASTROUTE_TCL)]
set fastroute [read $stream]
close $stream
set ranges [regexp -all -inline {(?:-signal|-clock)\s+(\S+)-(\S+)} $fastroute]
check [expr {[llength $ranges] > 0}] "FASTROUTE_TCL sets the routing layers"
foreach {match low high} $ranges {
  check [expr {[lsearch $signal_layers $low] >= 0 && [lsearch $signal_layers $high] >= 0}] \
    "FASTROUTE_TCL routes $low to $high"
}

set top_metal_2 0
set supply_pins_off 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal_2
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} {
            incr supply_pins_off
          }
        }
      }
    }
  }
}
check [expr {$top_metal_2 == 0}] "$top_metal_2 supply shapes on TopMetal2"
check [expr {$supply_pins_off == 0}] "$supply_pins_off supply pin shapes off TopMetal1"

# SCAN
# A buffer tree may sit between scan_en and the SCE pins, so each pin is
# traced back through buffers to the port.
proc traced_to_port {iterm port} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set plain_flops 0
set scan_flops 0
set clock_gates 0
set enable_off 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain_flops
  } elseif {[string match sg13g2_sdf* $master] || $master eq "sg13g2_slgcp_1"} {
    if {$master eq "sg13g2_slgcp_1"} {
      incr clock_gates
    } else {
      incr scan_flops
    }
    if {![traced_to_port [$inst findITerm SCE] scan_en]} {
      incr enable_off
    }
  }
}
set stream [open $::env(TRK_SYNTH_NETLIST)]
set netlist [read $stream]
close $stream
set synth_flops [llength [regexp -all -inline {\n\s*sg13g2_dfrbp\S*\s} $netlist]]

# Flops whose output nothing reads are removed by the flow, so they are not
# expected among the scan flops. A net counts as read where its name appears
# again in the netlist or where it is an output port.
regsub -all -line {^\s*(wire|input|output|inout)\s[^;]*;} $netlist {} body
set uses [dict create]
foreach name [regexp -all -inline {\\\S+ |[A-Za-z_][A-Za-z0-9_$]*(?:\[[0-9]+\])?} $body] {
  dict incr uses $name
}
set outputs {}
foreach {match name} [regexp -all -inline {\n\s*output\s+(?:\[[^]]*\]\s*)?(\S+)\s*;} $netlist] {
  lappend outputs $name
}
set unloaded 0
foreach {match output} [regexp -all -inline {\n\s*sg13g2_dfrbp\S*\s+[^;]*?\.Q\(([^)]*)\)} $netlist] {
  set output [string trim $output]
  if {[string index $output 0] eq "\\"} {
    append output " "
  }
  regsub {\[[0-9]+\]$} $output {} base
  if {$base in $outputs} continue
  if {![dict exists $uses $output]} {
    error "check_floorplan: no net $output in the synthesized netlist"
  }
  if {[dict get $uses $output] == 1} {
    incr unloaded
  }
}
set synth_flops [expr {$synth_flops - $unloaded}]
puts "note  $unloaded flops at synthesis drive nothing"
set synth_gates [llength [regexp -all -inline {\n\s*sg13g2_slgcp_1\s} $netlist]]
check [expr {$plain_flops == 0}] "$plain_flops flops without scan"
check [expr {$scan_flops == $synth_flops}] "$scan_flops scan flops, $synth_flops flops at synthesis"
check [expr {$clock_gates == $synth_gates}] "$clock_gates clock gates, $synth_gates at synthesis"
check [expr {$enable_off == 0}] "$enable_off scan flops or clock gates with SCE not on scan_en"
set chained 0
foreach index {0 1 2 3 4 5 6 7} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    incr chained
  }
}
puts "note  $chained of 8 scan inputs drive a chain"

if {$::failures} {
  puts "Floorplan check: $::failures failed"
  exit 1
}
puts "Floorplan check: passed"
