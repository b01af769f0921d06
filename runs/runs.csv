run,record,stage,die_um,lanes,logic_cells_synth,placed_cells,cell_area_um2,utilization_pct,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,minutes
001,001-first-placement.rst,placed,1327.20x1992.06,3,54732,,1063839,65.1,-8.971,-3655.90,-0.663,gpl 20.4% tiles,,18.5
002,002-outline.rst,placed,1521.12x2283.12,3,54396,67372,1063563,49.3,-7.168,-3273.64,-0.690,,,10.3
003,003-ci-flow.rst,placed,1521.12x2283.12,3,54355,67280,1065539,49.3,-7.478,-3092.21,-0.691,,,8.6
004,004-shared-ties.rst,placed,1521.12x2283.12,3,54355,62097,1027923,48.2,-7.510,-3089.99,-0.698,,,8.8
005,005-two-lanes.rst,placed,1521.12x2283.12,2,45301,51794,901594,44.4,-6.985,-2199.97,-0.680,,,8.9
006,006-lane-carries.rst,placed,1521.12x2283.12,2,43954,50295,883582,43.9,-5.466,-1538.24,-0.694,,,9.2
007,007-two-lane-outline.rst,placed,1471.68x2207.52,2,43954,50336,883941,47.0,-7.073,-1801.90,-0.672,,,6.9
008,008-bypass-copy.rst,placed,1471.68x2207.52,2,44318,50707,893327,47.3,-5.606,-1205.33,-0.682,,,6.4
009,009-fanout-trees.rst,placed,1471.68x2207.52,2,44405,51824,945985,49.0,-1.183,-13.53,-0.691,,,6.5
010,010-gap-blockage.rst,detailed route (unfinished),1471.68x2207.52,2,45189,52646,991292,50.4,-0.147,-0.57,-0.702,0,15850,21
011,011-first-routed.rst,GDS and full sign-off,1471.68x2207.52,2,45334,56982,1120635,54.6,-2.773,-178.90,-0.159,0,0,
012,012-state-machines-kept.rst,GDS and full sign-off,1471.68x2207.52,2,45669,57171,1116887,54.5,-5.223,-323.90,-0.135,0,0,
013,013-global-route-repair.rst,GDS and partial sign-off,1471.68x2207.52,2,45669,57719,1126349,54.8,-2.344,-126.20,-0.123,0,0,
014,014-calibrated-estimates.rst,global route (flow estimates; stopped),1471.68x2207.52,2,45669,,,,-2.373,-135.40,,0,,
015,015-state-ram-mirrored.rst,GDS and full sign-off,1471.68x2207.52,2,45669,59523,1163834,56.0,-0.992,-30.57,-0.140,0,0,
016,016-eco-trials.rst,ECO dry run on run 015 (extracted wires kept; reroute not reached),1471.68x2207.52,2,45669,,,,-0.729,-19.07,0.000,,,
017,017-product-tree-split.rst,GDS and partial sign-off (slack clocks electrical),1471.68x2207.52,2,,,,,-2.652,-17.09,-0.030,,,
018,018-shorter-column.rst,global route (stopped: pin-access crash; tree figures),1471.68x2207.52,2,,,,,-0.902,-19.74,0.106,0,,
019,019-shorter-column-routed.rst,GDS and full sign-off,1471.68x2207.52,2,,59637,1167982,56.1,-0.398,-17.80,-0.217,0,0,
020,020-far-sink-buffers.rst,global route (stopped: GRT-0116 congestion; tree figures),1471.68x2207.52,2,,,,,-0.985,-16.39,0.127,,,
021,021-gate-placement.rst,tree (stopped in detailed route with the old machine),1471.68x2207.52,2,,,,,-0.782,-25.90,0.045,,,
022,022-own-tree-balance.rst,global route (stopped with the old machine; tree figures),1471.68x2207.52,2,,,,,-0.908,-10.15,0.061,,,
023,023-balanced-tree-routed.rst,GDS (routed; extracted by the ECO script; its ECO stopped),1471.68x2207.52,2,,,,,-1.087,-57.96,-0.028,0,0,
024,024-useful-skew-eco.rst,ECO on run 019's block rerouted (congested; stopped in the report step),1471.68x2207.52,2,,,,,-2.226,-338.02,-1.029,,0,
025,025-eco-rerouted.rst,ECO GDS and full sign-off (r022h; r022g lost its patches),1471.68x2207.52,2,45875,59768,1169285,56.1,-0.622,-16.22,0.012,0,0,
026,026-eco-passes.rst,ECO GDS r022i (pass 2 on r022h),1471.68x2207.52,2,,,,,-0.289,-4.13,-0.027,0,0,
026,026-eco-passes.rst,ECO GDS r022k (pass 2 with tree trim),1471.68x2207.52,2,,,,,-0.234,-5.86,0.000,0,0,
026,026-eco-passes.rst,ECO GDS r022n (pass 3 on r022k: parasitics read back; re-parenting),1471.68x2207.52,2,,,,,-0.132,-0.50,-0.004,0,0,
026,026-eco-passes.rst,ECO GDS r022p (pass 3 on r022k: as r022n with a clock-gate buffer),1471.68x2207.52,2,,,,,-0.100,-0.24,0.009,0,0,
027,027-weak-drivers.rst,ECO r022r (pass 4 on r022p; routed; report step lost with the machine),1471.68x2207.52,2,,,,,0.032,0.00,-0.011,0,0,
027,027-weak-drivers.rst,ECO r022s (pass 4 on r022p; routed; report step lost with the machine),1471.68x2207.52,2,,,,,0.048,0.00,0.013,0,0,
028,028-one-pass-eco.rst,ECO GDS and full sign-off r022u (one pass with every step on r022 rebuilt),1471.68x2207.52,2,,59907,1172182,56.2,-0.794,-5.42,-0.050,0,0,
029,029-eco-guides.rst,routed r022 (run 019's flow rebuilt; 12 threads; the ECO's extraction),1471.68x2207.52,2,,,,,-0.398,-17.80,-0.313,0,0,67
029,029-eco-guides.rst,ECO GDS r022w (old guides kept; hold margin 0.03),1471.68x2207.52,2,,,,,-0.817,-5.47,-0.050,0,0,
029,029-eco-guides.rst,ECO GDS r022x (new routes as run 028; hold margin 0.03),1471.68x2207.52,2,,,,,-0.710,-5.19,-0.063,0,0,
029,029-eco-guides.rst,ECO r022y (box guides; 10 um unlock; detailed route stopped at 1143 violations),1471.68x2207.52,2,,,,,,,,0,1143,
029,029-eco-guides.rst,ECO r022z (box guides; detailed route stopped at 491 violations),1471.68x2207.52,2,,,,,,,,0,491,
029,029-eco-guides.rst,ECO GDS and full sign-off r022za (box guides; none over a macro),1471.68x2207.52,2,,59975,1173200,56.3,-0.304,-4.94,-0.066,0,0,
030,030-second-pass.rst,ECO r022zb (second pass on r022za; stopped in detailed route; repair -0.154),1471.68x2207.52,2,,,,,,,,0,,
030,030-second-pass.rst,ECO GDS and sign-off r022zd (SRAM clock buffers moved up the tree; one antenna net),1471.68x2207.52,2,,60125,1174802,56.3,0.033,0.00,0.047,0,0,
030,030-second-pass.rst,ECO r022ze (late subtrees moved; early clock sinks; ECO extraction; not signed off),1471.68x2207.52,2,,,,,-0.030,-0.03,0.049,0,0,
030,030-second-pass.rst,antenna rounds and full sign-off r022zda (SIGNOFF PASS),1471.68x2207.52,2,,60128,,56.3,0.033,0.00,0.046,0,0,
030,030-second-pass.rst,ECO r022zf (third pass on r022ze; routed to 0 violations; stopped in its first antenna round; repair +0.038),1471.68x2207.52,2,,,,,,,,0,0,
031,031-leaf-buffers.rst,ECO r022zf finished (antenna rounds; setup -0.075; two SRAM output nets over Liberty's capacitance),1471.68x2207.52,2,,,,,-0.075,-0.08,0.043,0,0,
031,031-leaf-buffers.rst,ECO r022zg (leaf clock buffers sized down; routed; slow tree 2.060-2.726 ns; stopped in antenna rounds),1471.68x2207.52,2,,,,54.5,,,,0,0,
031,031-leaf-buffers.rst,ECO r022zh (no leaf step; routed; slow tree skew 0.616 ns; stopped in antenna rounds),1471.68x2207.52,2,,,,,,,,0,0,
031,031-leaf-buffers.rst,ECO GDS and full sign-off r022zi (leaf buffers; late leaves sized up again; SIGNOFF PASS; clock tree and utilization pass),1471.68x2207.52,2,,60576,1122018,54.6,0.035,0.00,0.030,0,0,
031,031-leaf-buffers.rst,ECO r022zj (floor 2.10 ns; cap 2.62 ns; slow tree 2.083-2.662 ns; setup +0.072; one antenna net after six rounds; not signed off),1471.68x2207.52,2,,,,,,,,0,0,
032,032-placement-repair.rst,placed pl1 (CI's global placement of 9525330; constraints read again after stitching; 3 repair passes),1471.68x2207.52,2,,,,,-1.068,-16.16,,,,
032,032-placement-repair.rst,placed pl2 (as pl1; 20 repair passes),1471.68x2207.52,2,,,,,-0.506,-4.69,,,,
032,032-placement-repair.rst,placed pl5 (as pl2; weak drivers not legalised before the second repair),1471.68x2207.52,2,,,,,-0.861,-1.99,,,,
032,032-placement-repair.rst,placed pl8 (commit 4ec6fea: weak drivers; legalised; repaired again; eight threads),1471.68x2207.52,2,,54389,,51.3,-0.262,-1.55,-0.670,,,
032,032-placement-repair.rst,GDS r032 (full flow of commit 4ec6fea; the ECO's extraction; utilization 56.6%; 219 clock gates),1471.68x2207.52,2,,,,56.6,-0.748,-11.94,-0.288,0,0,99
032,032-placement-repair.rst,ECO GDS and full sign-off r032b (first pass on r032; no clock settings; SIGNOFF FAIL slack and electrical; slow tree skew 0.997 ns),1471.68x2207.52,2,,60329,1188189,56.8,-0.155,-0.15,0.040,0,0,
033,033-rtl-mends-make-signoff.rst,placed r033 (RTL of commit 5328539; flow of commit 4ec6fea),1471.68x2207.52,2,,,,,-0.006,,,,,
033,033-rtl-mends-make-signoff.rst,placed r033r and CI (routability-driven placement; commits f8a21f2 and 9ea56d5),1471.68x2207.52,2,46534,,,51.8,-0.059,-0.06,-0.523,,,
033,033-rtl-mends-make-signoff.rst,global route base (make signoff; no hold repair there),1471.68x2207.52,2,46534,,,,-0.713,-17.62,-2.065,0,,
033,033-rtl-mends-make-signoff.rst,GDS base (make signoff; the ECO's extraction),1471.68x2207.52,2,46534,,,,-0.398,-4.42,-0.975,0,0,132
033,033-rtl-mends-make-signoff.rst,ECO GDS and full sign-off base_eco (make signoff; SIGNOFF FAIL slack and record; clock tree slow skew 1.233 ns),1471.68x2207.52,2,46534,61031,1197573,57.1,0.069,0,-0.235,0,0,281
