# TIMING VIEW AND ABSTRACT OF ONE CORNER
# Run once for each corner, each in a session of its own, so that the view
# carries that corner's delays only.
set corner $::env(TRK_CORNER)
set out $::env(TRK_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $srams/${sram}_$sram_suffix.lib
}
read_db $::env(TRK_ODB)
read_spef $::env(TRK_SPEF)

set ::clock_tree_built 1
set ::trk_timing_view 1
read_sdc $::env(TRK_SDC)
set_propagated_clock [all_clocks]
# The model includes the source latency, which belongs to the top.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name trk_$corner $out/trk_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/trk.lef
}
report_checks -path_delay max -digits 3 > $out/trk_${corner}_worst.rpt
