# Compactor layout settings, by stage

# Floorplan
set utilization 0.54
# Outline at the RTL freeze
set frozen_die_height 66.42
set macro_halo 1.08
set least_die_height 40.0
# The header unit lies west of slice 0.
set header_width 20.0

# Macros
set bank_master fakeregfile_128x64

# Pins
set pin_sides {
  rb_in* north rbc_out* north
  hdr_* south lw* south
  clk west rst_n west scan_* west ctl_* west sts_* west
}
set header_column 11.0
set west_pins {clk rst_n scan_en scan_in* scan_out* ctl_valid ctl_cmd* ctl_width_m1* ctl_height_m1* ctl_base* \
  ctl_cont ctl_stopped sts_scan_done sts_pass_done}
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
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 30
# The compactor's read ports take their clock two tree buffers below the port, ahead of the
# registers; the write ports take theirs three buffers above the registers' leaf buffers, about
# level with the registers, since their data came with 86 ps of setup slack at placement (run
# record r22).
set macro_gate_cell ICGx4_ASAP7_75t_R
set macro_clock_depth {rclk 2 wclk -4}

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
