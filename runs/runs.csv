run,stage reached,mode func WNS slow (ns),TNS slow (ns),hold fast (ns),mode shift WNS slow (ns),overflow estimate,DRC count,standard-cell area (um2),total area with macros (um2),cells
place-01,placement,0.97,0.00,-0.32,16.21,not kept,not run,880545,1309521,55187
place-02,placement,0.96,0.00,-0.32,16.06,1.018,not run,875760,1304736,55293
place-03,placement,0.90,0.00,-0.76,15.98,0.194 (global placement),not run,644994,980790,37860
cts-01,clock tree,0.04,0.00,-0.85,12.63,not run,not run,723494,1059290,40696
cts-02,clock tree,0.51,0.00,-0.04,13.45,not run,not run,714472,1050268,not kept
cts-03,clock tree,0.51,0.00,0.03,13.45,not run,not run,714543,1050339,40464
route-01,detailed route (stopped at 414 markers),-0.45 (global route),-0.75 (global route),-0.18 (global route),not run,0,414,not kept,not kept,not kept
route-01 iteration 5,detailed route to iteration 5 for sign-off trial,0.04,0.00,-0.09,12.99,0,266,not kept,not kept,not kept
route-02,detailed route (stopped at 472 markers),-0.45 (global route),-0.75 (global route),-0.18 (global route),not run,0,472,not kept,not kept,not kept
cts-04,clock tree,0.00,0.00,0.07,13.22,not run,not run,not kept,not kept,not kept
route-03,detailed route (0 markers),-0.51,-0.94,0.03,13.73 (hold -0.05 pclk),0,0,not kept,not kept,41593
signoff-01,sign-off (whole run on route-03),-0.79,-2.40,0.013 (func) / -0.032 (shift),13.38,0,0,730800,1066596,41593
eco-01,ECO on the routed database (0 markers),-0.03,-0.03,0.024,13.73 (hold -0.04 pclk),not run,0,not kept,not kept,41593
signoff-02,sign-off (whole run on eco-01),-0.52,-0.61,0.010,13.38,0,0,730782,1066578,41593
cts-05,clock tree (sign-off parasitic scales),-0.02,-0.02,0.04,13.70,not run,not run,735739,1071535,not kept
route-04,detailed route (stopped at iteration 43; 4 to 36 markers),-0.44 (global route),not kept,-0.06 (global route),not run,0 after 100 extra iterations,110 at iteration 9,not kept,not kept,not kept
route-05,detailed route (0 markers),-0.10,-0.13,-0.02,14.26 (hold -0.02),0 after 9 extra iterations,0,741044,1076840,42443
eco-02,ECO: electrical repair and setup sizing (0 markers),0.517,0.00,-0.024,not run,not run,0,not kept,not kept,not kept
eco-03,ECO: as eco-02 with hold repair (0 markers),0.517,0.00,0.032,14.25 (hold 0.032),not run,0,not kept,not kept,42453
signoff-03,sign-off (whole run on eco-03; crossings failed),0.517,0.00,0.032,14.25,0,0,741302,1077098,42453
fill-02,DRC with the density rules on the fill of eco-03,0.517,0.00,0.032,14.25,not run,4 global density rules,not kept,not kept,not kept
signoff-04,make signoff from a clean checkout of 565a8d8,0.105,0.00,0.014,14.22,0,0 (4 global density rules),741329,1077125,42485
signoff-05,make signoff from a clean checkout of c1501ba,0.103,0.00,0.012,14.21,0,0 (4 global density rules pending),741367,1077163,42487
signoff-06,make signoff from a clean checkout of 722c508 (release 1.0; --release SIGNOFF PASS),0.103,0.00,0.012,14.21,0,0,741367,1077163,42487
cts-07 A,ECO (leaves sized at the tree; signoff --only timing and power),0.714,0.00,0.036,not run,0,not run,not kept,not kept,not kept
cts-07 B,ECO (as A with branch balancing and TopMetal1 clocks),0.800,0.00,0.017,not run,0,not run,not kept,not kept,not kept
cts-07 C,ECO (as B without branch balancing and TopMetal1 clocks),0.747,0.00,0.030,not run,0,not run,not kept,not kept,not kept
cts-07 D,ECO (C with leaves resized in the ECO),0.753,0.00,-0.010,not run,0,not run,not kept,not kept,not kept
signoff-07,make signoff from a clean checkout of 89a069e (release 1.1; --release SIGNOFF PASS),0.754,0.00,0.022,14.66,0,0,701922,1037718,41044
mhd4-01,ECO (four-bin block on release 1.1's clock recipe),0.787,0.00,0.030,not run,0,0,not kept,not kept,53713
mhd4-02 A,route (wide leaves split under full parents; clocks Metal2 to TopMetal1; early registers delayed on the global routes),not run,not run,not run,not run,0,0,not kept,not kept,not kept
mhd4-02 C,ECO (as A with clocks on Metal4 to TopMetal1; signoff --only timing electrical power ir),0.703,0.00,0.054,not run,0,0,909492,not kept,not kept
mhd4-02 D,route stopped (as C with late leaves re-hung on the global routes: EST-0104),not run,not run,not run,not run,0,not run,not kept,not kept,not kept
mhd4-02 E,ECO (as C with leaves across a store re-hung at the tree; commit 2aa2fb3's flow; signoff --only timing electrical power ir clocks),0.694,0.00,0.050,14.11,0,0,not kept,not kept,not kept
signoff-08,make signoff from a clean checkout of 2aa2fb3 (mhd: rebuilt header only; mhd4: clock power goal missed; no --release),0.694 (mhd4),0.00,0.050 (mhd4),14.11 (mhd4),0,0,910299 (mhd4),not kept,53776 (mhd4)
mhd4-03 V1,ECO (leaf sizing within 0.02 ns for power; full-parent split in round 1 only; signoff --only),0.903,0.00,0.066,14.11,0,0,not kept,not kept,not kept
mhd4-03 V2,ECO (as V1 with the full-parent split in every round; signoff --only),0.663,0.00,0.053,14.25,0,0,not kept,not kept,not kept
mhd4-03 V3,ECO (as V1 with a sizing tolerance of 0.04 ns; signoff --only),0.747,0.00,0.054,not kept,0,0,not kept,not kept,not kept
mhd4-03 E5,ECO on V2's routing (late leaves resized and early nets buffered on the extraction; signoff --only),0.663,0.00,0.054,14.22,0,0,not kept,not kept,not kept
signoff-09,make signoff from a clean checkout of 9999c4d; --release on c94beee: SIGNOFF PASS for mhd and mhd4,0.663 (mhd4),0.00,0.054 (mhd4),14.22 (mhd4),0,0,903190 (mhd4),1332166 (mhd4),53845 (mhd4)
signoff-10,make signoff from a clean checkout of bdb224c (views included) and --release on it: SIGNOFF PASS for mhd and mhd4; layout as signoff-09,0.663 (mhd4),0.00,0.054 (mhd4),14.22 (mhd4),0,0,903190 (mhd4),1332166 (mhd4),53845 (mhd4)
mhd4_160-01,ECO pass 3 and sign-off (first pass of the speed grade at 6.25 ns; signoff --record on the build of 9cf9a9d),0.125,0.00,0.031,14.37,0,0,909337,1338314,54096
mhd4_160-02,ECO pass 3 (tree buffers moved beside their loads across a store; not kept),0.119,0.00,0.055,14.43,0,0,not kept,not kept,not kept
signoff-11 mhd,make record on the layout of the crossing repair (build of 8b9f380): SIGNOFF PASS,0.602,0.00,0.031,14.68,0,0,702046,1037842,41032
signoff-11 mhd4,make record on the layout of the crossing repair (build of 8b9f380; antenna stage: two diodes): SIGNOFF FAIL,0.882,0.00,0.050,14.08,0,1,902836,1331813,53757
signoff-11 mhd4_160,make record on the layout of the crossing repair (build of 8b9f380): SIGNOFF PASS,0.143,0.00,0.042,14.02,0,0,904063,1333039,53954
signoff-12 mhd,make signoff-block on signoff-11's layout with the patch stage (no patch) and the views of 8fbdb65: SIGNOFF PASS,0.602,0.00,0.031,14.68,0,0,702046,1037842,41032
signoff-12 mhd4,make signoff-block on signoff-11's layout with one Metal2 patch (flow/scripts/patch.tcl) and the views of 8fbdb65: SIGNOFF PASS,0.882,0.00,0.050,14.08,0,0,902836,1331813,53757
signoff-12 mhd4_160,make record on signoff-11's layout with the patch stage (no patch) and the views of 8fbdb65: SIGNOFF PASS,0.143,0.00,0.042,14.02,0,0,904063,1333039,53954
signoff-13 mhd,make record on signoff-11's route with the clock ECO of 4388fca and the views of 94e9004: SIGNOFF PASS,0.605,0.00,0.022,14.68,0,0,701959,1037755,41028
signoff-13 mhd4,make record on signoff-11's route with the clock ECO of 4388fca and the views of 6ebd22f: SIGNOFF PASS,0.882,0.00,0.058,14.08,0,0,902557,1331533,53743
signoff-13 mhd4_160,make record on signoff-11's route with the clock ECO of 4388fca and the views of 94e9004: SIGNOFF PASS,0.143,0.00,0.042,14.02,0,0,904018,1332994,53953
signoff-14 mhd,make record on the layout with the SRAM diodes (build of 675f963's scripts) and the views of 87951e2: SIGNOFF PASS,0.666,0.00,0.032,14.66,0,0,708414,1044210,42247
signoff-14 mhd4,make record on the layout with the SRAM diodes (build of 675f963's scripts) and the views of dd79957: SIGNOFF PASS,0.747,0.00,0.034,14.03,0,0,911028,1340005,55329
signoff-14 mhd4_160,make record on the layout with the SRAM diodes (build of 675f963's scripts) and the views of a502755: SIGNOFF PASS,0.133,0.00,0.031,14.25,0,0,911907,1340883,55440
