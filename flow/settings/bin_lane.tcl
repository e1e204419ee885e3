# Lane layout settings, by stage

# Floorplan
set utilization 0.54
# Outline at the RTL freeze
set frozen_die_height 67.5
set macro_halo 1.08
# The record store and the room under it set the least height.
set least_die_height 48.6

# Macros
set store_master fakeram_256x64
set bank_master fakeregfile_128x64
# Room under the west store for the clock, reset and scan pins and their first cells
set store_south_gap 4.32
# Room for the pins of a macro that face the back of its neighbour
set bank_gap 4.32

# Pins
set pin_sides {
  sb_in_* south sbc_out* south rb_out* south rbc_in* south
  sb_out_* north sbc_in* north rb_in* north rbc_out* north
  clk west rst_n west lane_id* west scan_* west
}
set west_pins {clk rst_n lane_id* scan_en scan_in* scan_out*}
set west_start 1.2

# Cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL* ICG*DC_*}
# Hold repair takes the kit's delay cells, the longest of which gives about 34 ps at FF for the
# area of a BUFx4: with the shortest alone, release 1.2 put three or four in series on many a pin.
set free_cells {HB1xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Spare cells
# A cluster holds what a typical control fix takes (a status bit with its set and clear, a changed compare,
# a gated enable), with the classes that release 1.2's functional ECO added most (run record r18).
# Each is the kit's RVT cell that synthesis uses for that function; the flop is the scan flop of the design.
set spare_masters {
  inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R xnor2 XNOR2x2_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_R icg ICGx1_ASAP7_75t_R
}
set spare_cluster {inv 3 buf 2 nand2 3 nor2 2 aoi21 2 oai21 2 xor2 1 xnor2 2 dff 2 icg 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_inputs 12
# Clusters cover the rows at 24 um on a sample grid of 1 um by four rows, so that no site lies more than
# 30 um from a spare of each type: the rest is left for the grid's coarseness and the cluster's spread.
set spare_cover_reach 24.0
set spare_sample_step 1.0
set spare_sample_rows 4
# No cluster within this of the clock port, so that the tree's root can stand at the port
set clock_entry_keepout 8.0
set spare_candidate_every 2
set spare_phase_step 4.0
# Centres keep off the rows along the die's edges, which take the ports' buffers and stages.
set spare_edge_keepout 4.0
set spare_row_reach 2.0

# Placement
set place_density 0.62
# The check holds the placed cells under this share of the free area.
set utilization_ceiling 0.70
set scan_chains 2

# Clock tree
# The tree's first levels take the strongest buffer too. Without it the lane's first branch was a BUFx8 on
# a 60 um wire, and the tree reached its registers in 331 to 339 ps at SS, against 282 to 290 ps with it
# (run record r28).
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
# Register clusters take a BUFx8 or a BUFx12f. With the BUFx16f free for them too, the builder drove 13 of
# them with it and took 401 cells in all, and its clock network drew 0.48 mW more (run record r32).
set clock_leaf_buffers {BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 30
# The lane's macros take their clock one tree buffer below the port, ahead of the registers:
# their inputs had 490 ps of setup slack and their hold took 1,153 delay cells in release 1.2
# (run record r22).
set macro_gate_cell ICGx4_ASAP7_75t_R
set macro_clock_depth {rclk 1 wclk 1 clk 1}

# Timing repair
set setup_margin 10
set hold_margin 10

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# ECO
set eco_hold_margin 5

# Fill
# Fillers of every threshold, since each must match its neighbours' implant
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL
  DECAP*_ASAP7_75t_R DECAP*_ASAP7_75t_L DECAP*_ASAP7_75t_SL}
