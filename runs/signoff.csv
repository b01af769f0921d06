name,figure,value
trk,bench_epoch_cycles,12425
trk,cell_area_um2,1.17482e+06
trk,core_area_um2,3.10565e+06
trk,die_area_um2,3.24876e+06
trk,excepted_endpoints,414
trk,exceptions,29
trk,hold_slack_ns,0.046459
trk,max_delays_ns,16.982
trk,period_ns,6.982
trk,power_mw,44.5111
trk,setup_slack_ns,0.032943
trk,synth_cells,93871
trk,timed_endpoints,40631
trk,wire_length_um,4.67914e+06
