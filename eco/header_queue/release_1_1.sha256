937453e9586ff4e4d0b0c8b3bea938f68ad03e3f739e3410e132c9ef376edd01  build/bin_compactor/6_final.def
9cca5d0c3c523e2414f93d65da1c603c540630d0fc911d197c0b164deea9fc87  build/aare_bin/9_final.def
f0be7c4120985c73a63597a8121f125331afc0e90ab7670fa6b55caae3e215ea  build/bin_lane/views/bin_lane.lef
0008496a2e660956c936d09b6d521a18d87da32e5a1bc3123cba91c10c8fb82b  build/bin_lane/views/bin_lane.v
23ab33c3f95e3a8c8ae9cc1a5780e496f715681a7e944e4923e19125946af586  build/bin_lane/views/bin_lane_FF.lib
f10f301b493e11b8df5aceba14429867935d7591978385cd2bba2744c00aa780  build/bin_lane/views/bin_lane_FF.spef
292c05781fb5718cc492c35f709e230c8a750d41b11270908663efc3b1661d88  build/bin_lane/views/bin_lane_SS.lib
2c20447767fc47e38cff4b8692baaa9eefcf2cf71d9fc93b55a042226b0d8360  build/bin_lane/views/bin_lane_SS.spef
4462b3dbe6cb093a90a09876da1329b30bb70665540c43a7e5e847394edac5b8  build/bin_lane/views/bin_lane_TT.lib
6cb7e422585cc93054902b932c5568af39ac388f78fcb1abf53f1a4090ea0ccf  build/bin_lane/views/bin_lane_TT.spef
d67b0dec9ddb0595bf350e746d05e8c246ea005ebcc25b20693e76d3c9daa55d  build/bin_lane/views/bin_lane_func.sdc
0aa62df0a231e24fdef6b2ac4527c2280c0cd309344eb0bdc39e2b2dd0dd3b7f  build/bin_lane/views/bin_lane_shift.sdc
