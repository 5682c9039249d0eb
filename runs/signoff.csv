name,figure,value
gpe_tile,bench_batch_cycles,818
gpe_tile,cell_area_um2,2089.36
gpe_tile,core_area_um2,2766.23
gpe_tile,die_area_um2,2847.65
gpe_tile,excepted_endpoints,16
gpe_tile,exceptions,6
gpe_tile,hold_slack_ns,0.010091
gpe_tile,multicycles,9
gpe_tile,period_ns,0.943
gpe_tile,power_mw,5.14678
gpe_tile,setup_slack_ns,0.040046
gpe_tile,synth_cells,14032
gpe_tile,timed_endpoints,9588
gpe_tile,wire_length_um,91777.1
gpe_top,bench_batch_cycles,818
gpe_top,cell_area_um2,3719.1
gpe_top,core_area_um2,47741.7
gpe_top,die_area_um2,48868.8
gpe_top,excepted_endpoints,824
gpe_top,exceptions,22
gpe_top,hold_slack_ns,0.007457
gpe_top,max_delays_ns,0.943
gpe_top,multicycles,12
gpe_top,period_ns,0.943
gpe_top,power_mw,174.623
gpe_top,setup_slack_ns,0.025611
gpe_top,synth_cells,14543
gpe_top,timed_endpoints,26890
gpe_top,wire_length_um,222994
