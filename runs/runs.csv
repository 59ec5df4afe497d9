run,stage,wns_ns,tns_ns,hold_wns_ns,overflow,drc,cell_area_um2
db4acee-place,detailed placement,0.000,0.000,-0.014,,,9039.0
e3d8c7f-cts1,clock tree only,,,,,,
e3d8c7f-cts3,clock tree only,,,,,,
e3d8c7f-a,cts (stopped after hold repair),0.000,0.000,0.000,,,
e3d8c7f-b,global route (detailed route stopped),0.000,0.000,0.000,0,,9560.1
ba4f0d4-c,gds and sign-off,0.000,0.000,-0.040,0,0,9571.2
bd58bc7-a,gds and sign-off,0.000,0.000,0.000,0,0,9575.3
d214e43-a,gds and sign-off,0.000,0.000,-0.004,0,0,9689.9
73989be-a,synthesis (stopped: the working tree's RTL changed under it),,,,,,
4aa6625-a,gds; sign-off slack clocks electrical,0.000,0.000,-0.006,0,,
4aa6625-scan,cts only (chains restitched by leaf; 2 threads),0.000,0.000,0.000,,,9594.0
4aa6625-clock,cts only (macro branches chosen on both corners; 2 threads),0.000,0.000,0.000,,,
dcae1fe-a,gds and sign-off (final database lost its patches),0.000,0.000,0.000,0,18711,9466.1
dcae1fe-b,final stage again (commit 86f20fc) and sign-off,0.000,0.000,0.000,0,0,9466.1
f668755-a,gds; sign-off; own checks; hand-off (fresh clone; release 1.0),0.000,0.000,0.000,0,0,9466.1
c128844-a,gds; sign-off; own checks (fresh clone of release 1.0 inputs on a new machine),0.000,0.000,0.000,0,0,9466.1
ffdb94b-eco1,ECO trial on c128844-a; edits; placement; repair choice (not routed),,,,,,
8128b8f-eco2,ECO second run on c128844-a; routed clean; fill; final report (setup fails on 4 new paths),-0.0175,-0.0285,0.0051,0,0,
8128b8f-eco2b,threshold swaps of 27 new cells on the routed database; fill; final report,0.0377,0.000,0.0051,0,0,
57395ad-eco3,ECO third run on c128844-a; bindings mended; held routing stopped after 3 attempts (17 violations); vt swaps; fill; final report,0.0503,0.000,-0.0006,0,17,9602.7
