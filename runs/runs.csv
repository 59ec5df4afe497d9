run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
e3d8c7f-a,cts (stopped after hold repair),0.000,0.000,0.000,,,
e3d8c7f-b,global route (detailed route stopped),0.000,0.000,0.000,0,,9560.1
