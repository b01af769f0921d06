read_db build/flow/results/ihp-sg13g2/trk/r017/5_1_grt.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach l [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*slow_1p08V_125C.lib] { read_liberty $l }
read_sdc build/flow/results/ihp-sg13g2/trk/r017/5_1_grt.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -global_routing
set f [open gr_caps.txt w]
foreach net [get_nets *] {
  set n [get_full_name $net]
  puts $f "$n [$net capacitance [sta::cmd_scene] max] [$net pin_capacitance [sta::cmd_scene] max]"
}
close $f
