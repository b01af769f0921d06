read_db build/flow/results/ihp-sg13g2/trk/r017/6_final.odb
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach l [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/*slow_1p08V_125C.lib] { read_liberty $l }
read_sdc build/flow/results/ihp-sg13g2/trk/r017/6_final.sdc
read_spef build/signoff/r017/parasitics/slow_1p08V_125C.spef
set f [open rt_caps.txt w]
set block [ord::get_db_block]
foreach net [get_nets *] {
  set n [get_full_name $net]
  set db [$block findNet $n]
  set len 0
  if {$db ne "NULL" && [$db getWire] ne "NULL"} { set len [[$db getWire] getLength] }
  puts $f "$n [$net capacitance [sta::cmd_scene] max] [$net pin_capacitance [sta::cmd_scene] max] $len"
}
close $f
