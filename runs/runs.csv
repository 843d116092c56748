run,level,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
01,ccb_partition,7c3b767,synthesis,,,,,,3934,"20,858 cells (3,028 of them pass-through buffers), 4,562 flops, LANES = 4"
02,ccb_partition,7c3b767,placement,86.4,0.0,-8.5,0,,4193,"18,617 cells, ideal clocks, SLVT 0%, outline 87.264 x 86.400 um"
03,kearsarge_ccb,0b2e289,synthesis,,,,,,2087,"spine 14,108 cells (2,422 pass-through buffers), partitions as black boxes"
04,kearsarge_ccb,0b2e289,placement,40.7,0.0,,,,,"provisional partition abstract, ideal clocks; row 3 tap-to-north hop +411 ps"
