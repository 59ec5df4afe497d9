name,figure,value
dem,bench_msym_per_s,425.03
dem,cell_area_um2,9689.85
dem,core_area_um2,26239.3
dem,die_area_um2,28021.6
dem,excepted_endpoints,222
dem,exceptions,19
dem,hold_slack_ns,-0.004315
dem,max_delays_ns,18.5294
dem,period_ns,1.17647
dem,power_mw,127.485
dem,setup_slack_ns,0.048209
dem,synth_cells,66429
dem,timed_endpoints,32608
dem,wire_length_um,376528
