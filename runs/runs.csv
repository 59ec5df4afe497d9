run,rtl,stage,setup_wns_ss_ps,setup_tns_ss_ps,hold_wns_ff_ps,overflow,drc,cell_area_um2,cells,utilization_pct,note
first_placement,db4acee,3_place,0 (worst +27.5),0,-13.6,,,9039,71509,53.1,ideal clocks; estimated parasitics; includes 4608 taps
