run,design,stage,wns_acq_ns,wns_fab_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,result
r01_outline_too_small,real RTL,floorplan,,,,,,,,,floorplan failed as intended: stack needs 1729.1 um in a 1512 um core
r02_first_placement,real RTL,global placement,-12.488,-1.572,-8916.3,,,,1137213,53.1,fence mapping broke locality; loop to line finder path 20.5 ns
r02_first_placement,real RTL,scan stitch,-12.518,-1.620,-9045.5,,,,1137801,53.1,8 chains stitched; floorplan check PASS
r03_check_bad_input,real RTL,scan stitch,,,,,,,,,floorplan check failed as intended on a bank turned from MX to R0
