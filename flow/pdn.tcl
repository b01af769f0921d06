# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 straps that are
# also the block's supply pins. TopMetal2 belongs to the top level. The rails
# run parallel to the Metal5 straps, so they are fed by via stacks under
# each TopMetal1 strap.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
# Each Metal5 strap lies midway between two rails. A strap over a rail
# blocks that rail's via stack to TopMetal1 (PDN-0178).
add_pdn_stripe -grid core_grid -layer Metal5 -width 2.0 -pitch 45.36 -offset 1.89 -spacing 20.68
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 18.9
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM GRID
# The macros bring VDD!, VDDARRAY! and VSS! up as vertical Metal4 stripes
# over their whole width. Metal5 straps at a 20 um pitch cross both the
# periphery (VDD!) and array (VDDARRAY!) parts and reach the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
