set block [ord::get_db_block]

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders units {x y name...} in bins across one axis (1 bins by y, 0 by x),
# reversing the direction of travel in every other bin.
proc scan_snake {units along bin forward} {
  set groups [dict create]
  foreach unit $units {
    dict lappend groups [expr {[lindex $unit $along] / $bin}] $unit
  }
  set keys [lsort -integer [dict keys $groups]]
  if {!$forward} {
    set keys [lreverse $keys]
  }
  set order {}
  set reverse 0
  foreach key $keys {
    set row [lsort -integer -index [expr {1 - $along}] [dict get $groups $key]]
    if {$reverse} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set reverse [expr {!$reverse}]
  }
  return $order
}

# A chain or the fabric segment must not end on a synchronizer's first stage,
# so such a unit swaps places with the unit before it.
proc scan_end_clear {units first_stages} {
  set last [lindex $units end]
  if {[lsearch -exact $first_stages [lindex $last end]] < 0} {
    return $units
  }
  set before [lindex $units end-1]
  if {[lsearch -exact $first_stages [lindex $before end]] >= 0} {
    error "scan stitch: two synchronizer first stages end a segment"
  }
  return [lreplace $units end-1 end $last $before]
}

# SCAN FLOPS
set scan_enable [[$block findBTerm scan_en] getNet]
set flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    if {[$master isSequential] && ![$master isBlock] && ![string match *lgcp* [$master getName]]} {
      puts "Warning: scan stitch leaves [$inst getName] ([$master getName]) out of the chains"
    }
    continue
  }
  set enable [[$inst findITerm SCE] getNet]
  if {$enable eq "NULL" || [$enable getName] ne [$scan_enable getName]} {
    error "scan stitch: SCE of [$inst getName] is not on scan_en"
  }
  dict set flops [$inst getName] $inst
}

# CLOCK DOMAINS
# The clock nets are traced through buffers and clock gates. An inverter
# would turn a flop into a falling-edge one, which the lockup scheme below
# does not cover.
set domain [dict create]
foreach clock {core_clk fab_clk} {
  set nets [list [[$block findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $flops [$inst getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          dict set domain [$inst getName] $clock
        }
      } elseif {[string match *lgcp* $master] || [string match *buf* $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[string match *inv* $master]} {
        error "scan stitch: $clock passes inverter [$inst getName]"
      }
    }
  }
}
dict for {name inst} $flops {
  if {![dict exists $domain $name]} {
    error "scan stitch: no clock port reaches $name"
  }
}

# SYNCHRONIZER PAIRS
# A first stage is followed in the chain by the flop that its Q feeds, so
# that it drives nothing but that flop in either mode.
set first_stages {}
set second_stages [dict create]
dict for {name inst} $flops {
  if {![string match *stage_1* $name]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    set other [[$iterm getInst] getName]
    if {$other ne $name && [[$iterm getMTerm] getName] eq "D" && [dict exists $flops $other]} {
      lappend next $other
    }
  }
  if {[llength $next] == 1 && [dict get $domain $name] eq [dict get $domain [lindex $next 0]]} {
    dict set second_stages $name [lindex $next 0]
  } else {
    lappend first_stages $name
  }
}

# UNITS
# A unit is {x y flop...} at its first flop's centre.
set paired [dict values $second_stages]
set units [dict create core_clk {} fab_clk {}]
dict for {name inst} $flops {
  if {[lsearch -exact $paired $name] >= 0} {
    continue
  }
  set unit [scan_center $inst]
  lappend unit $name
  if {[dict exists $second_stages $name]} {
    lappend unit [dict get $second_stages $name]
  }
  dict lappend units [dict get $domain $name] $unit
}
set fab_units [dict get $units fab_clk]
set fab_size 0
foreach unit $fab_units {
  incr fab_size [expr {[llength $unit] - 2}]
}

# CHAIN LENGTHS
# Chain 0 starts with the fab_clk flops and holds the lockup latch.
set chain_count 8
set total [dict size $flops]
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
if {$fab_size >= [lindex $lengths 0]} {
  error "scan stitch: $fab_size fab_clk flops do not fit one chain"
}
set core_targets [lreplace $lengths 0 0 [expr {[lindex $lengths 0] - $fab_size}]]

# STRIPS
# Core flops are cut by x into one strip a chain, west to east. A pair that
# does not fit the rest of a strip waits for the next one.
set core_units [lsort -integer -index 0 [dict get $units core_clk]]
set strips {}
set deferred {}
set index 0
foreach need $core_targets {
  set strip {}
  set queue $deferred
  set deferred {}
  while {$need > 0} {
    if {[llength $queue]} {
      set queue [lassign $queue unit]
    } elseif {$index < [llength $core_units]} {
      set unit [lindex $core_units $index]
      incr index
    } else {
      error "scan stitch: strip cut ran out of flops"
    }
    set size [expr {[llength $unit] - 2}]
    if {$size > $need} {
      lappend deferred $unit
      continue
    }
    lappend strip $unit
    incr need -$size
  }
  lappend deferred {*}$queue
  lappend strips $strip
}
if {[llength $deferred] || $index != [llength $core_units]} {
  error "scan stitch: flops left over after the strip cut"
}

# CHAIN ORDER
# Each strip runs north in its west half and back south in its east half,
# so both chain ends lie at the south edge with the scan ports. Chain 0
# takes the fab_clk band east to west along the north edge and then runs
# south through its strip.
set bin [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lindex $strips $chain]
  if {$chain == 0 && $fab_size > 0} {
    set fab_order [scan_end_clear [lreverse [scan_snake $fab_units 0 $bin 1]] $first_stages]
    set order [concat $fab_order [list latch] [scan_snake $strip 1 $bin 0]]
  } else {
    set strip [lsort -integer -index 0 $strip]
    set half [expr {[llength $strip] / 2}]
    set order [concat [scan_snake [lrange $strip 0 [expr {$half - 1}]] 1 $bin 1] \
                      [scan_snake [lrange $strip $half end] 1 $bin 0]]
  }
  lappend orders [scan_end_clear $order $first_stages]
}

# STITCH
# Ahead of the placement stage's buffer_ports the scan ports are left bare,
# since it would buffer them a second time. Once the functional outputs have
# their port buffers, the scan ports get theirs here.
set ports_buffered 1
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      set ports_buffered 0
    }
  }
}
set db [ord::get_db]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_1]
set tie_master [$db findMaster sg13g2_tiehi]
set chain_file [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set listing [open $chain_file w]
puts $listing "# generated by flow/scan_stitch.tcl: scan chains in shift order, scan_in first"

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port_in [$block findBTerm "scan_in\[$chain\]"]
  set port_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$port_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_in connect $previous
  }
  if {$ports_buffered} {
    set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
    set output [odb::dbNet_create $block scan_in_buffer_${chain}_x]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $output
    $buffer setLocation [[$port_in getBBox] xMin] [[$port_in getBBox] yMin]
    $buffer setPlacementStatus PLACED
    set previous $output
  }
  set from [list 0 0]
  set length 0
  set wire 0
  set names {}

  foreach unit [lindex $orders $chain] {
    # Lockup latch, transparent while the fab_clk flop's clock is low: it
    # holds the last fab_clk bit through the high phase, so core_clk flops
    # clocked late by up to half a period still take the old value.
    if {$unit eq "latch"} {
      set launch [dict get $flops $last]
      set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
      set tie [odb::dbInst_create $block $tie_master scan_lockup_${chain}_tie]
      set reset [odb::dbNet_create $block scan_lockup_${chain}_reset_n]
      set output [odb::dbNet_create $block scan_lockup_${chain}_q]
      [$tie findITerm L_HI] connect $reset
      [$latch findITerm RESET_B] connect $reset
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      [$latch findITerm Q] connect $output
      foreach inst [list $latch $tie] {
        $inst setLocation [[$launch getBBox] xMin] [[$launch getBBox] yMin]
        $inst setPlacementStatus PLACED
      }
      set previous $output
      lappend names "latch scan_lockup_$chain"
      continue
    }
    foreach name [lrange $unit 2 end] {
      set inst [dict get $flops $name]
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$inst findITerm Q] getNet]
      set here [scan_center $inst]
      if {$length > 0} {
        set wire [expr {$wire + abs([lindex $here 0] - [lindex $from 0]) + abs([lindex $here 1] - [lindex $from 1])}]
      }
      set from $here
      set last $name
      incr length
      lappend names $name
    }
  }

  # Output port: the RTL's constant driver gives way to the last flop
  set port_net [$port_out getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match *tielo* [[$inst getMaster] getName]]} {
      error "scan stitch: scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
  # A buffer also keeps a last flop that drives a functional output from
  # putting two ports on one net.
  if {$ports_buffered || [llength [$previous getBTerms]]} {
    set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set box [expr {$ports_buffered ? [$port_out getBBox] : [[dict get $flops $last] getBBox]}]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  } else {
    $port_out disconnect
    odb::dbNet_destroy $port_net
    $port_out connect $previous
  }

  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
  puts $listing [join $names \n]
  puts [format "Scan chain %d: %d flops, %.0f um between flops, ends on %s" \
    $chain $length [ord::dbu_to_microns $wire] $last]
}
close $listing
puts "Scan stitch: $total flops in $chain_count chains, $fab_size on fab_clk in chain 0"
