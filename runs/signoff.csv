name,figure,value
trk,bench_epoch_cycles,12425
trk,cell_area_um2,1.12202e+06
trk,core_area_um2,3.10565e+06
trk,die_area_um2,3.24876e+06
trk,excepted_endpoints,414
trk,exceptions,29
trk,hold_slack_ns,0.029848
trk,max_delays_ns,16.982
trk,period_ns,6.982
trk,power_mw,39.1282
trk,setup_slack_ns,0.034885
trk,synth_cells,93871
trk,timed_endpoints,40631
trk,wire_length_um,4.68774e+06
