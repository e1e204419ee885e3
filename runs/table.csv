run,level,stage reached,setup WNS SS (ps),setup TNS SS (ps),hold WNS FF (ps),global route overflow (tracks),DRC violations,cell area (um2),cells,utilization (%),note
r02,bin_compactor,detailed route,-132.6,-166696.0,1.0,not read,2685,4164.5,21157,60.1,first layout; figures at global route; DRC after detailed route
r03,bin_lane,final,-32.2,-3890.0,-2.7,1,0,3423.4,24620,60.9,hold budgets: inputs 0 ps and outputs -20 ps
r03,bin_lane,final,-24.7,-90.1,10.2,1,0,3410.2,24449,60.7,hold budgets: inputs 20 ps and outputs -40 ps
r05,bin_compactor,detailed route,-106.9,-31517.3,4.0,not read,about 1200 (stopped),4192.8,21309,60.5,keep-out 1.08 um; figures at global route
r05,bin_compactor,final,-124.2,-27925.1,6.6,not read,2575,4253.4,22668,61.6,keep-out 3.24 um; die 153.216 x 77.76 um
r06,bin_compactor,final,-96.1,-22986.0,7.2,0 (no line after the first routes),2684,4202.3,21472,60.6,keep-out 1.08 um; die 153.216 x 66.42 um
r06,bin_lane,final,-20.1,-36.8,10.6,1,0,4248.3,30187,59.2,lane RTL of commit 89ee59b with later edits; die 153.216 x 69.12 um
r07,bin_compactor,final,32.5,0.0,10.8,0,0,4172.0,21652,60.2,new port budgets and M5 blocked along the banks' pin edges (r08); extracted after the ECO
r08,bin_compactor,detailed route (3 rounds),not read,not read,not read,0,1,4133.4,20990,59.6,probe on the global route of r07; 2847 violations with the pin-edge strips removed
r09,bin_lane,final,40.5,0.0,10.1,0,0,4159.7,29578,59.3,lane RTL of commit 96f2c89; lane_id bounded by set_max_delay; die 153.216 x 68.04 um; 26144 placed cells
t04,aare_bin,global route (stopped in detailed route),-3810.9,not read,-804.7,1373902,not read,not read,not read,not read,port-stage regions to the midpoints fenced the south channel; throwaway compactor abstract
t04,aare_bin,final,-10.8,not read,11.3,not read,0,not read,not read,not read,narrow port regions and no repair between partitions; lane 69.12 um; slack of the top with the partitions by their views
t05,aare_bin,final,9.0,not read,12.6,not read,0,not read,not read,not read,twice the width on 204 wrapping flights; no slew violation (35 before)
t06,aare_bin,final,2.3,0.0,13.2,1 gcell edge,0,1064.4,7158,30.4 (south channel),clock balance buffer on the compactor; lane 67.5 um; flat timing meets on every bus flight and misses on scan_en
t08,aare_bin,final,-45.1,-3539.7,11.4,not read,0,not read,not read,not read,scan_en held at 0 in the functional mode; clock aim 0 ps; flat: scan outputs -44.7 and register port -34.5
t08,aare_bin,final,-19.3,-27.1,14.8,not read,0,not read,not read,not read,one BUFx4 on each clk pin when 40 ps early (as t06); flat: scan outputs -18.9
t08,aare_bin,final,-9.7,-9.7,11.2,not read,0,not read,not read,not read,clock aim 12 ps; flat: scan outputs -9.3
t08,aare_bin,final,-12.3,-12.3,11.3,not read,0,not read,not read,not read,clock aim 18 ps; flat: scan outputs -11.9
t08,aare_bin,final,-4.6,-4.6,11.2,not read,0,not read,not read,not read,clock aim 28 ps; flat: scan outputs -4.1
t08,aare_bin,final,12.2,0.0,7.4,1 gcell edge,0,1044.1,6882,28.5 (south channel),clock aim 45 ps (no buffer); flat timing meets on every flight
r10,bin_compactor,sign-off,38.6,0.0,10.5,0,0,4172.0,21652,60.2,detailed routing from M2; SIGNOFF PASS (sign-off's slack +44.1 and +10.5 ps)
r10,bin_lane,sign-off,35.3,0.0,10.2,1,0,4134.1,29375,59.6,lane RTL of commit 0a3e430; detailed routing from M2; 25812 placed cells; SIGNOFF PASS (sign-off's slack +42.7 and +9.8 ps)
t09,aare_bin,final,-10.2,-14.3,9.4,not read,0,not read,not read,not read,partition views of r10 (lane 67.5 um); denser M8 and M9; aim 45; flat: scan outputs -9.9 and register port -1.9
t09,aare_bin,final,0.6,0.0,10.8,not read,0,not read,not read,not read,aim 60 with a buffer at the head of the top's own subtree; flat meets
t09,aare_bin,final,0.3,0.0,9.3,not read,0,not read,7572,31.6 (south channel),M7 pairs over the partitions; ports keep their buffers; wide scan wires; sign-off setup -3.0 on the register port
t09,aare_bin,final,10.2,0.0,9.9,1 gcell edge,0,1107.0,7631,31.6 (south channel),repair margin 10 ps; whole sign-off: scan_in[7] -7.1 ps and 19854 V6 spacing markers
t09,aare_bin,final,-15.6,-165.1,10.9,not read,0,not read,not read,not read,cut pitch on the rails' via stacks; aim 54 with the head cell's size; flat: scan outputs -15.3
t09,aare_bin,final,9.7,0.0,10.5,1 gcell edge,0,1105.7,7609,31.4 (south channel),aim 60; flat meets on every flight (register port 9.7 ps)
t11,aare_bin,sign-off (clean build),-49.2,not read,not read,not read,0,not read,not read,not read,partition M6 0.544 um and a third M7 strap; drop 1.79% and 1.52%; scan inputs miss
t11,aare_bin,final,-26.4,not read,10.6,not read,0,not read,not read,not read,flat timing; lane RTL with the R27 rule of the first record of nonzero height; scan outputs -5.5
t11,aare_bin,final,-30.6,not read,10.6,not read,0,not read,not read,not read,flat timing; lane scan outputs' hold budget 0 ps; outline frozen at 67.5 um; register port -7.5
t11,aare_bin,final,-19.2,not read,10.2,not read,0,not read,not read,not read,flat timing; lane scan inputs' hold budget 40 ps; repair margin 18 ps; scan inputs -12.5
r12,bin_lane,sign-off,40.4,0.0,9.9,not read,0,4182.8,29596,60.3,release run; SIGNOFF PASS on the second run of the shift constraints
r12,bin_compactor,sign-off,43.2,0.0,10.6,not read,0,4171.7,21647,60.2,release run; SIGNOFF PASS
t12,aare_bin,sign-off,-37.3,not read,11.1,not read,0,1124.4,7839,not read,release run; SIGNOFF OPEN on setup (scan inputs, register port); drop 1.79% and 1.52%
t14a,aare_bin,final,23.2,not read,8.4,not read,not read,not read,not read,not read,flat timing; scan exception and registered register port; clock spine with the top's tree and the compactor on one branch; compactor +37.6 ps from the top's mean
t14b,aare_bin,final,23.2,not read,8.4,not read,not read,not read,not read,not read,flat timing; the top's tree on its own branch; aim -15 ps; compactor +45.4 ps
t14c,aare_bin,final,23.2,not read,8.4,not read,not read,not read,not read,not read,flat timing; a branch for each partition; lane 1 -34.9 ps
t14d,aare_bin,final,23.2,not read,8.1,not read,not read,not read,not read,not read,flat timing; branches from the root's or the center's net; balance buffers; compactor +32.3 ps
t14e,aare_bin,final,23.2,not read,7.1,not read,not read,not read,not read,not read,flat timing; balance buffers beside the pin; partitions -14.8 to +10.4 ps; sign-off hold -53.5 ps (spine nets without parasitics)
t14g,aare_bin,final,23.2,not read,8.4,not read,not read,not read,not read,not read,flat timing; spine nets renamed; hold margin 15 ps; sign-off of slack +39.6 ps and +5.9 ps
t15,aare_bin,sign-off,39.6,0.0,5.9,not read,0,not read,7645,not read,first release attempt; SIGNOFF FAIL on crossings only (the scan inputs unlisted in the configuration)
r15,bin_lane,sign-off,39.5,0.0,8.1,not read,0,4180.2,29786,not read,first release attempt; SIGNOFF PASS
r15,bin_compactor,sign-off,32.8,0.0,10.9,not read,0,4275.5,22603,not read,first release attempt; SIGNOFF PASS
r16,bin_lane,sign-off,39.5,0.0,8.1,not read,0,4180.2,29786,not read,release run 1.1; SIGNOFF PASS
r16,bin_compactor,sign-off,32.8,0.0,10.9,not read,0,4275.5,22603,not read,release run 1.1; SIGNOFF PASS
t16,aare_bin,sign-off,39.6,0.0,5.9,not read,0,not read,7645,not read,release run 1.1; SIGNOFF PASS; flat timing meets every flight; drop 1.79% and 1.52%
r18,bin_compactor,final (ECO),8.9,0.0,7.5,25 (incremental route),0,4880.3,26607,70.4,header queue ECO on the routed compactor of release 1.1; own extraction; 503 cells removed and 4507 added; no base cell moved or resized
r19,bin_lane,sign-off,39.5,0.0,8.1,not read,0,4180.2,29786,not read,release run 1.2 (layout of release 1.1); SIGNOFF PASS
r19,bin_compactor,sign-off,27.0,0.0,11.2,not read,0,4880.3,26607,not read,release run 1.2; compactor after the header queue ECO (bin_compactor_eco); SIGNOFF PASS; frozen table holds
t19,aare_bin,sign-off,39.6,0.0,5.9,not read,0,not read,7645,not read,release run 1.2 (aare_bin_eco; layout of release 1.1 on the ECO's views); SIGNOFF PASS; flat timing meets every flight; drop 1.80% and 1.53%
r21,chip (four lanes; compactor after the ECO; top),measured on the layouts of t19/r19 (no build),not read,not read,not read,not read,not read,22703.5,153396,not read,release 1.2 measured; 20739 hold buffers (10455 on SI pins; 5282 on macro inputs); power 269.5 mW with 252.1 mW in the macros; clock skew at FF 49.7 / 110.7 / 61.7 ps (lane / compactor / top)
r22,bin_lane,final (attempt 14),28.3,0.0,10.0,not read,0,4095.7,27528,59.1,release 1.3 from RTL; macro clocks gated and hung ahead of the registers; scan chains stitched leaf by leaf; 982 hold buffers; sign-off setup +39.2 hold +9.9; power 25.8 mW
r22,bin_compactor,final (attempt 14),34.7,0.0,12.3,not read,0,4563.1,22040,65.8,release 1.3 from RTL with the header queue of 32 entries; 1767 hold buffers; sign-off setup +52.8 hold +11.8; power 30.9 mW
r22,aare_bin,final (attempt 14),not read,not read,not read,not read,0,not read,7589,not read,top balanced on the views' register means; partition means -13.5 to +0.1 ps (SS) and -5.5 to +7.3 ps (FF) from the top's; 1301 hold buffers; flat timing +18.5 / +10.0 ps; chip 139741 placed cells and 135.8 mW
r23,bin_lane,sign-off,39.2,0.0,9.9,not read,0,4095.7,27528,not read,release run 1.3 (commit 53a7183); SIGNOFF PASS; power 25.78 mW; drop 0.33% and 0.34%; equal to r22 attempt 14
r23,bin_compactor,sign-off,52.8,0.0,11.8,not read,0,4563.1,22040,not read,release run 1.3; SIGNOFF PASS; power 30.95 mW; drop 0.45% and 0.50%
t23,aare_bin,sign-off,31.8,0.0,14.7,not read,0,1113.1,7589,not read,release run 1.3; SIGNOFF PASS; flat timing meets every flight (+18.5 / +10.0 ps); partition means within 13.5 ps (SS) and 7.3 ps (FF); power 135.76 mW; drop 0.79% and 0.67%
r25,bin_lane,final,not read,not read,not read,not read,not read,not read,27959,not read,spare base (15 clusters of 20 spares; 300 spares and 60 ties; reach 25.3 um); 1347 hold buffers; no sign-off run
r25,bin_compactor,final,not read,not read,not read,not read,not read,not read,22249,not read,spare base (16 clusters; 320 spares and 64 ties; reach 25.9 um); 1984 hold buffers; no sign-off run
r25,aare_bin,final (top build 3),not read,not read,not read,not read,not read,not read,7376,not read,spare base (19 clusters; 190 spares and 38 ties; reach 27.6 um); 1189 hold buffers; flat timing +24.6 / +9.5 ps; partition means +7.3 to +15.1 ps (SS) and -2.9 to +7.8 ps (FF); chip 141461 placed cells and 8561 hold buffers; no sign-off run
r24,bin_lane,metal-only ECO final,30.4,0.0,10.5,not read,0,4163.6,27959,60.1,fault flag rehearsal on 32 spares (10 buffers); sign-off slack and electrical pass; equiv and frozen stop on the tie nets' names
r24,bin_compactor,metal-only ECO final,6.2,0.0,9.6,not read,0,4631.0,22249,66.8,fault flag rehearsal on 42 spares (18 buffers); sign-off slack and electrical pass; equiv and frozen stop on the tie nets' names
r24,bin_lane,metal-only ECO final (renamed base),30.4,0.0,10.5,not read,0,4163.6,27959,60.1,second rehearsal on the base of 95fdb6a (the release run's lane byte for byte); sign-off frozen equiv slack and electrical pass; 0 cells added or moved; 66 nets rerouted
r24,bin_compactor,metal-only ECO final (renamed base),6.2,0.0,9.6,not read,0,4631.0,22249,66.8,second rehearsal on the base of 95fdb6a; sign-off frozen equiv slack and electrical pass; sign-off setup +17.3 ps; 91 nets rerouted
r27,bin_lane,sign-off,38.0,0.0,10.3,not read,0,4163.6,27959,60.1,release run 1.4 (commit 0e4008d); SIGNOFF PASS; 300 spares and 60 ties apart; 1347 hold buffers; power 25.83 mW; drop 0.33% and 0.34%
r27,bin_compactor,sign-off,36.8,0.0,9.4,not read,0,4631.0,22249,66.8,release run 1.4; SIGNOFF PASS; 320 spares and 64 ties apart; 1984 hold buffers; power 31.32 mW; drop 0.53% and 0.51%
t27,aare_bin,sign-off,57.8,0.0,5.3,not read,0,1126.5,7483,not read,release run 1.4; SIGNOFF PASS; 190 spares and 38 ties apart; flat timing meets every flight (+24.6 / +9.6 ps); partition means -8.3 to +3.1 ps (SS) and -10.3 to +4.4 ps (FF); chip 141568 placed cells (missed 140000) and 8639 hold buffers (missed 7700); power 136.33 mW; drop 0.80% and 0.67%
r28,bin_lane,final,28.7,0.0,10.4,1 track on 1 gcell edge,0,4121.0,27283,59.5,build E: BUFx16f in the tree's buffer list and the root at the clock port; tree 282.1 to 290.0 ps at SS; hold repair without padding past the margin before the ECO stage; 779 hold buffers (75 on D pins); sign-off slack +35.7 / +10.3 ps
r28,bin_compactor,final,16.1,0.0,11.2,1 track on 1 gcell edge,0,4621.7,21998,66.7,build E: hold repair without padding past the margin before the ECO stage; 1701 hold buffers; sign-off slack +39.1 / +9.3 ps
r28,bin_lane,final,not read,not read,not read,not read,not read,not read,not read,not read,build C: no padding past the hold margin at any stage; 451 hold buffers; sign-off slack +37.1 / +4.8 ps (under the +9 ps bar)
t28,aare_bin,flat timing,26.5,0.0,10.4,1 gcell edge,0,1067.5,6543,not read,build 5: top registers' delay buffer 75 um up the channel; hold repair without padding past the margin; 366 hold buffers (0 on the compactor's flights); top registers' mean 595.8 ps at SS; measured offsets within 1.5 ps of the committed
t28,aare_bin,flat timing,26.2,0.0,9.3,not read,not read,not read,not read,not read,build 2: delay buffer 50 um up the channel; top registers' mean 569.5 ps at SS; lanes up to 18.9 ps late at FF
r30,bin_lane,sign-off,35.7,0.0,10.3,1 track on 1 gcell edge,0,4121.0,27283,59.5,release run 1.5 (commit db3d1f6); SIGNOFF PASS; 300 spares and 60 ties apart; 779 hold buffers; power 25.87 mW; drop 0.33% and 0.34%
r30,bin_compactor,sign-off,39.1,0.0,9.3,1 track on 1 gcell edge,0,4621.7,21998,66.7,release run 1.5; SIGNOFF PASS; 320 spares and 64 ties apart; 1701 hold buffers; power 31.31 mW; drop 0.53% and 0.52%
t30,aare_bin,sign-off,25.7,0.0,15.0,1 gcell edge,0,1067.5,6543,not read,release run 1.5; SIGNOFF PASS; 190 spares and 38 ties apart; flat timing meets every flight (+26.5 / +10.4 ps); partition means -12.0 to -1.3 ps (SS) and -0.9 to +10.5 ps (FF); chip 137673 placed cells and 5183 hold buffers; power 136.45 mW (missed 136.33); drop 0.80% and 0.67%
r31,bin_compactor,metal-only ECO rehearsal,17.2,0.0,9.2,not read,0,4621.7,21998,66.7,patch taps a buffered copy of its base net; 38 spares (14 buffers); 85 nets touched; release 1.5 base
r31,bin_lane,metal-only ECO rehearsal,35.8,0.0,10.3,not read,0,4121.0,27283,59.5,patch taps a buffered copy of its base net; 30 spares (10 buffers); 60 nets touched; release 1.5 base
t31,aare_bin,flat timing,18.3,0.0,6.2,not read,not read,not read,not read,not read,attempt 1: balance chains chosen with the branch; lanes 0 1 3 on the root's net; top registers' mean 647.3 ps at SS
t31,aare_bin,flat timing,24.4,0.0,7.8,not read,not read,not read,not read,not read,attempt 2: early spine buffer beside the root; lanes 0 and 1 within 2.7 ps; lane 2 +12.0 ps at FF and lane 3 -11.0 ps at SS
t31,aare_bin,flat timing,26.5,0.0,10.4,1 gcell edge,not read,not read,not read,not read,attempt 3: clk pins straight on a source net allowed; compactor +38.5 ps and lane 0 -47.0 ps at SS
r32,bin_lane,final,26.7,0.0,10.1,not read,not read,4163.5,28012,60.1,attempt 2: register clusters on BUFx8 alone; 545 clock buffers; 1309 hold buffers; flow's estimate
r32,bin_lane,final,15.3,0.0,10.0,1 track on 1 gcell edge,0,4089.8,27074,59.0,attempt 3 (kept): register clusters on BUFx8 or BUFx12f; 283 clock buffers; 700 hold buffers; flow's estimate; stopped run of 8a8f734 signed off hold at +6.7 ps
r33,bin_lane,final,15.3,0.0,10.7,1 track on 1 gcell edge,0,4089.8,27074,59.0,hold stage at FF alone: 3 cells resized; hold +6.3 -> +10.7 ps in a one-corner session
r34,bin_lane,sign-off,23.0,0.0,10.5,1 track on 1 gcell edge,0,4089.8,27074,59.0,release run 1.5.1 (commit 1a88b7d); SIGNOFF PASS; 300 spares and 60 ties apart; 700 hold buffers; power 25.59 mW; drop 0.33% and 0.34%
r34,bin_compactor,sign-off,39.1,0.0,9.3,1 track on 1 gcell edge,0,4621.7,21998,66.7,release run 1.5.1; SIGNOFF PASS; final DEF equal to release 1.5's; 1701 hold buffers; power 31.31 mW; drop 0.53% and 0.52%
t34,aare_bin,sign-off,32.2,0.0,12.2,1 gcell edge,0,1046.2,6451,not read,release run 1.5.1; SIGNOFF PASS; flat timing meets every flight (+15.3 / +10.7 ps); partition means -3.7 to +9.4 ps (SS) and +0.4 to +13.1 ps (FF); offsets measured up to 11.1 ps from the committed; chip 136745 placed cells and 4808 hold buffers; power 135.31 mW; drop 0.80% and 0.67%
r35,bin_lane,final,15.6,0.0,10.6,1 track on 1 gcell edge,0,4144.4,27583,59.8,working build of the mended RTL (THREADS=8); tree builder's own clusters: 488 clock buffers; latency 290.0-298.9 ps at SS; cluster sizes 20/24/30 tried at the tree stage and not kept (size 30: lane final setup +28.5 ps but compactor mean +38.3 ps from the top's in flat timing)
t36,aare_bin,sign-off,42.6,0.0,11.0,1 gcell edge,0,1076.2,6692,not read,release run 1.6 (commit 384d0da); SIGNOFF PASS; flat timing +15.6 / +10.6 ps and every flight met; partition means +3.3 to +18.9 ps (SS) and +6.8 to +18.0 ps (FF); offsets measured up to 18.8 ps from the committed; chip 139026 placed cells and 5844 hold buffers; power 136.47 mW; drop 0.80% and 0.67%
r36,bin_lane,sign-off,23.3,0.0,10.2,1 track on 1 gcell edge,0,4144.4,27584,59.8,release run 1.6 (commit 384d0da); SIGNOFF PASS; 300 spares and 60 ties apart; 927 hold buffers; ECO stage buffered lane_id[1]; power 25.87 mW (clock 1.388 mW); drop 0.33% and 0.34%; metal-only ECO rehearsal setup -29.6 ps (missed)
r36,bin_compactor,sign-off,39.1,0.0,9.3,1 track on 1 gcell edge,0,4621.7,21998,66.7,release run 1.6; SIGNOFF PASS; final DEF equal to release 1.5.1's; 1701 hold buffers; power 31.32 mW; drop 0.53% and 0.52%; metal-only ECO rehearsal setup +17.2 ps
