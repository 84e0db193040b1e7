run,stage reached,mode func WNS slow (ns),TNS slow (ns),hold fast (ns),mode shift WNS slow (ns),overflow estimate,DRC count,area (um2),cells
place-01,placement,0.97,0.00,-0.32,16.21,not kept,not run,1309521,55187
place-02,placement,0.96,0.00,-0.32,16.06,1.018,not run,1304736,55293
place-03,placement,0.90,0.00,-0.76,15.98,0.194 (global placement),not run,980790,37860
