#!/usr/bin/env -S sta -no_init -no_splash -exit

set root [file normalize [file join [file dirname [info script]] ..]]
set build [file join $root build lane balance]
file mkdir $build

# SETTINGS
set lane_rtl [file normalize [expr {[info exists ::env(LANE_RTL)] ? $::env(LANE_RTL) : [file join $root rtl trk_lane.sv]}]]
set gate_rtl [file join $root rtl trk_clock_gate.sv]
set operand_mux_ns [expr {[info exists ::env(OPERAND_MUX_NS)] ? $::env(OPERAND_MUX_NS) : 1.3}]
set period_ns 6.982
set setup_uncertainty_ns 0.21
set spread_limit_ns 0.7
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

foreach input [list $lane_rtl $gate_rtl $liberty $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef] {
    if {![file exists $input]} {
        puts "ERROR missing $input"
        exit 2
    }
}

# SYNTHESIS
# abc runs the flow's own area script with its driver and load, so that the
# stage figures follow the mapping that the block gets.
set netlist [file join $build trk_lane.v]
set constraints [file join $build abc.constr]
set stream [open $constraints w]
puts $stream "set_driving_cell sg13g2_buf_4"
puts $stream "set_load 6.0"
close $stream
set period_ps [expr {round($period_ns * 1000)}]
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set yosys_script [join [list \
    "read_liberty -lib $liberty" \
    "read_slang $lane_rtl $gate_rtl --top trk_lane" \
    "hierarchy -check -top trk_lane" \
    "synth -top trk_lane -flatten" \
    "dfflibmap -liberty $liberty" \
    "abc -script $platform/../../scripts/abc_area.script -liberty $liberty -dont_use [join $dont_use { -dont_use }] -constr $constraints -D $period_ps" \
    "opt_clean -purge" \
    "setundef -zero" \
    "hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO" \
    "tee -q -o [file join $build area.rpt] stat -liberty $liberty" \
    "write_verilog -noattr $netlist"] "; "]
if {[catch {exec yosys -q -l [file join $build yosys.log] -p $yosys_script} message]} {
    puts "ERROR yosys failed, see [file join $build yosys.log]"
    puts $message
    exit 2
}

# FANOUT REPAIR
# The abc buffers are removed, as the flow does. abc leaves register outputs
# unbuffered, and the alignment and normalization shift amounts drive up to 80
# loads each. Without placement, plain fanout repair leaves such nets alone, so
# gain-based buffering sizes their trees by load, as timing repair does in the
# flow. No timing-driven sizing is done.
set repaired [file join $build trk_lane_repaired.v]
set repair_script [file join $build repair.tcl]
set stream [open $repair_script w]
puts $stream "read_liberty $liberty"
puts $stream "read_lef $platform/lef/sg13g2_tech.lef"
puts $stream "read_lef $platform/lef/sg13g2_stdcell.lef"
puts $stream "read_verilog $netlist"
puts $stream "link_design trk_lane"
puts $stream "create_clock -name core_clk -period $period_ns \[get_ports clk\]"
puts $stream "set_dont_use {$dont_use}"
puts $stream "remove_buffers"
puts $stream "repair_design -buffer_gain 4.0"
puts $stream "write_verilog $repaired"
close $stream
if {[catch {exec openroad -no_init -exit -threads 1 $repair_script > [file join $build repair.log] 2>@1}]} {
    puts "ERROR openroad repair failed, see [file join $build repair.log]"
    exit 2
}

# TIMING
read_liberty $liberty
read_verilog $repaired
link_design trk_lane

set operand_ports [get_ports {operand_a* operand_b* operand_c* negate_product negate_addend}]
create_clock -name core_clk -period $period_ns [get_ports clk]
set_input_delay $operand_mux_ns -clock core_clk [concat $operand_ports [get_ports issue_valid]]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [concat $operand_ports [get_ports issue_valid]]
set_load 0.01 [get_ports {result* result_valid}]

# Each stage's data registers are clocked by their own gate, so the gate
# output identifies the group.
proc stage_registers {gate} {
    set registers {}
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $gate/GCLK]]] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
            lappend registers $cell
        }
    }
    return $registers
}

proc register_pins {registers name} {
    set pins {}
    foreach cell $registers {
        lappend pins [get_pins -of_objects $cell -filter "name == $name"]
    }
    return $pins
}

set stage1 [stage_registers u_stage1_gate.u_cell]
set stage2 [stage_registers u_stage2_gate.u_cell]
set stage3 [stage_registers u_stage3_gate.u_cell]
set stage4 [stage_registers u_result_gate.u_cell]

set stages [list \
    1 $operand_ports                  [register_pins $stage1 D] \
    2 [register_pins $stage1 CLK]     [register_pins $stage2 D] \
    3 [register_pins $stage2 CLK]     [register_pins $stage3 D] \
    4 [register_pins $stage3 CLK]     [register_pins $stage4 D]]

# REPORT
# Stage delay is the period less the slack, that is arrival plus setup, and
# stage 1 carries the operand multiplexer as input delay.
set delays {}
puts [format "%-6s %9s %10s %8s  %s" stage registers delay_ns slack_ns endpoint]
foreach {stage from to} $stages {
    set path [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
    if {[llength $path] == 0} {
        puts "ERROR no path found for stage $stage"
        exit 2
    }
    set slack [get_property $path slack]
    set delay [expr {$period_ns - $slack}]
    lappend delays $delay
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "%-6s %9d %10.3f %8.3f  %s" $stage [llength [set stage$stage]] $delay $slack $endpoint]
    report_checks -from $from -to $to -path_delay max -fields {slew cap fanout} -digits 3 > [file join $build stage$stage.rpt]
}

set area 0.0
foreach cell [get_cells *] {
    set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts [format "lane %d cells, %.0f um2 after fanout repair" [llength [get_cells *]] $area]

set spread [expr {[tcl::mathfunc::max {*}$delays] - [tcl::mathfunc::min {*}$delays]}]
set budget [expr {$period_ns - $setup_uncertainty_ns}]
puts [format "operand multiplexer %.2f ns, budget %.3f ns per stage" $operand_mux_ns $budget]
puts [format "FIGURE stage_spread_ns %.3f" $spread]

# CHECKS
set failed 0
foreach {stage from to} $stages delay $delays {
    if {$delay > $budget} {
        puts [format "FAIL stage %d needs %.3f ns, over the %.3f ns budget" $stage $delay $budget]
        set failed 1
    }
}
if {$spread > $spread_limit_ns} {
    puts [format "FAIL stage spread %.3f ns exceeds %.3f ns" $spread $spread_limit_ns]
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS stage balance"
exit 0
