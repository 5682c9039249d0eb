name,figure,value
gpe_tile,bench_batch_cycles,818
gpe_tile,cell_area_um2,2090.39
gpe_tile,core_area_um2,2766.23
gpe_tile,die_area_um2,2847.65
gpe_tile,excepted_endpoints,8
gpe_tile,exceptions,4
gpe_tile,hold_slack_ns,0.010801
gpe_tile,multicycles,9
gpe_tile,period_ns,0.943
gpe_tile,power_mw,5.07135
gpe_tile,setup_slack_ns,0.034274
gpe_tile,synth_cells,14032
gpe_tile,timed_endpoints,9588
gpe_tile,wire_length_um,90547.7
gpe_tile_1250,batch_ns,654.4
gpe_tile_1250,bench_batch_cycles,818
gpe_tile_1250,cell_area_um2,2194.86
gpe_tile_1250,core_area_um2,2766.23
gpe_tile_1250,die_area_um2,2847.65
gpe_tile_1250,excepted_endpoints,8
gpe_tile_1250,exceptions,4
gpe_tile_1250,hold_slack_ns,0.008789
gpe_tile_1250,multicycles,11
gpe_tile_1250,period_ns,0.8
gpe_tile_1250,power_mw,6.39736
gpe_tile_1250,setup_slack_ns,0.030372
gpe_tile_1250,synth_cells,14330
gpe_tile_1250,timed_endpoints,9588
gpe_tile_1250,wire_length_um,94703
gpe_top,bench_batch_cycles,818
gpe_top,cell_area_um2,3525.2
gpe_top,core_area_um2,47741.7
gpe_top,die_area_um2,48868.8
gpe_top,excepted_endpoints,762
gpe_top,exceptions,18
gpe_top,hold_slack_ns,0.007326
gpe_top,max_delays_ns,0.943
gpe_top,multicycles,12
gpe_top,period_ns,0.943
gpe_top,power_mw,174.631
gpe_top,setup_slack_ns,0.070571
gpe_top,synth_cells,14674
gpe_top,timed_endpoints,27171
gpe_top,wire_length_um,221240
gpe_top_1250,batch_ns,654.4
gpe_top_1250,bench_batch_cycles,818
gpe_top_1250,cell_area_um2,3649.08
gpe_top_1250,core_area_um2,47741.7
gpe_top_1250,die_area_um2,48868.8
gpe_top_1250,excepted_endpoints,762
gpe_top_1250,exceptions,18
gpe_top_1250,hold_slack_ns,0.007341
gpe_top_1250,max_delays_ns,0.8
gpe_top_1250,multicycles,14
gpe_top_1250,period_ns,0.8
gpe_top_1250,power_mw,209.146
gpe_top_1250,setup_slack_ns,0.011938
gpe_top_1250,synth_cells,14758
gpe_top_1250,timed_endpoints,27171
gpe_top_1250,wire_length_um,232488
gpe_top_1250_eco,batch_ns,654.4
gpe_top_1250_eco,bench_batch_cycles,818
gpe_top_1250_eco,cell_area_um2,3540.9
gpe_top_1250_eco,core_area_um2,47741.7
gpe_top_1250_eco,die_area_um2,48868.8
gpe_top_1250_eco,excepted_endpoints,762
gpe_top_1250_eco,exceptions,18
gpe_top_1250_eco,hold_slack_ns,0.004874
gpe_top_1250_eco,max_delays_ns,0.8
gpe_top_1250_eco,multicycles,14
gpe_top_1250_eco,period_ns,0.8
gpe_top_1250_eco,power_mw,208.968
gpe_top_1250_eco,setup_slack_ns,0.018489
gpe_top_1250_eco,synth_cells,14576
gpe_top_1250_eco,timed_endpoints,26907
gpe_top_1250_eco,wire_length_um,226307
gpe_top_eco,bench_batch_cycles,818
gpe_top_eco,cell_area_um2,3485.96
gpe_top_eco,core_area_um2,47741.7
gpe_top_eco,die_area_um2,48868.8
gpe_top_eco,excepted_endpoints,762
gpe_top_eco,exceptions,18
gpe_top_eco,hold_slack_ns,0.005631
gpe_top_eco,max_delays_ns,0.943
gpe_top_eco,multicycles,12
gpe_top_eco,period_ns,0.943
gpe_top_eco,power_mw,174.296
gpe_top_eco,setup_slack_ns,0.06673
gpe_top_eco,synth_cells,14489
gpe_top_eco,timed_endpoints,26907
gpe_top_eco,wire_length_um,219575
