run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
db4acee-place,detailed placement,0.000,0.000,-0.014,,,9039.0
e3d8c7f-cts1,clock tree only,,,,,,
e3d8c7f-cts3,clock tree only,,,,,,
e3d8c7f-a,cts (stopped after hold repair),0.000,0.000,0.000,,,
e3d8c7f-b,global route (detailed route stopped),0.000,0.000,0.000,0,,9560.1
ba4f0d4-c,gds and sign-off,0.000,0.000,-0.040,0,0,9571.2
bd58bc7-a,gds and sign-off,0.000,0.000,0.000,0,0,9575.3
d214e43-a,gds and sign-off,0.000,0.000,-0.004,0,0,9689.9
