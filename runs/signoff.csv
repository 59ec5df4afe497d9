name,figure,value
dem,bench_msym_per_s,424.95
dem,cell_area_um2,9466.09
dem,core_area_um2,26239.3
dem,die_area_um2,28021.6
dem,excepted_endpoints,222
dem,exceptions,18
dem,hold_slack_ns,0.009723
dem,max_delays_ns,18.5294
dem,period_ns,1.17647
dem,power_mw,126.269
dem,setup_slack_ns,0.050269
dem,synth_cells,66047
dem,timed_endpoints,32640
dem,wire_length_um,380643
