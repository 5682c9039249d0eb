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
