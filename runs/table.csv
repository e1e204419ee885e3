run,level,stage reached,setup WNS SS (ps),setup TNS SS (ps),hold WNS FF (ps),global route overflow (tracks),DRC violations,cell area (um2),cells,utilization (%),note
r02,bin_compactor,detailed route,-132.6,-166696.0,1.0,not read,2685,4164.5,21157,60.1,first layout; figures at global route; DRC after detailed route
r03,bin_lane,final,-32.2,-3890.0,-2.7,1,0,3423.4,24620,60.9,hold budgets: inputs 0 ps and outputs -20 ps
r03,bin_lane,final,-24.7,-90.1,10.2,1,0,3410.2,24449,60.7,hold budgets: inputs 20 ps and outputs -40 ps
r05,bin_compactor,detailed route,-106.9,-31517.3,4.0,not read,about 1200 (stopped),4192.8,21309,60.5,keep-out 1.08 um; figures at global route
r05,bin_compactor,final,-124.2,-27925.1,6.6,not read,2575,4253.4,22668,61.6,keep-out 3.24 um; die 153.216 x 77.76 um
r06,bin_compactor,final,-96.1,-22986.0,7.2,0 (no line after the first routes),2684,4202.3,21472,60.6,keep-out 1.08 um; die 153.216 x 66.42 um
r06,bin_lane,final,-20.1,-36.8,10.6,1,0,4248.3,30187,59.2,lane RTL of commit 89ee59b with later edits; die 153.216 x 69.12 um
