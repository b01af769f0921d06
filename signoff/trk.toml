include = "signoff/trk.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/trk/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/trk/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/trk/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trk_shift.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_0"]
reason = "lockup latch between the fab_clk and core_clk parts of scan chain 0"
