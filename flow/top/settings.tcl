# aare_bin layout settings, by stage

# Kit and views
set platform $::env(KIT)
set build [file dirname $::env(STAGE_OUT)]
set partition_views [dict create \
  bin_lane $::env(LANE_VIEWS) \
  bin_compactor $::env(COMPACTOR_VIEWS)]
set_thread_count $::env(THREADS)

# Constraints: the functional mode holds scan_en low, which the layout leaves
# free so that hold repair sees the scan paths.
set ::scan_enable_free 1

# Floorplan
set aspect_ratio 2.5
set channel_south 12.0
set channel_west 10.0
set channel_between 5.0
set channel_between_least 4.0
set channel_north 8.0
set channel_limit 12.0
set lane_order {u_lane0 u_lane1 u_lane2 u_lane3}
# Partition corners snap to the M5 and M4 pitch, so that the partitions' pins lie on the top's tracks.
set snap_x 0.048
set snap_y 0.048
set tap_cell TAPCELL_ASAP7_75t_R
set row_halo 1.0

# Pins
set pin_file [file join [file dirname [info script]] aare_bin.pins]
set pin_pitch_tracks 2
set pin_west_start 3.0
set pin_group_gap 1.0

# Power grid
set rail_width 0.018
set strap_m7 {width 0.544 spacing 0.448 pitch 5.184 offset 2.0}
set strap_m8 {width 2.0 spacing 1.0 pitch 6.0 offset 2.0}
set strap_m9 {width 2.0 spacing 1.0 pitch 6.0 offset 3.0}
set pad_pitch 50.0
set pad_length 16.0

# Spare cells
# Each type is the kit's RVT cell that synthesis uses for that function; the flop is the design's scan flop.
set spare_masters {
  inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R xor2 XOR2x2_ASAP7_75t_R xnor2 XNOR2x2_ASAP7_75t_R
  dff SDFHx1_ASAP7_75t_R icg ICGx1_ASAP7_75t_R
}
# The top's logic is port stages, registers and repeaters, so a cluster holds one spare of each type, and
# a fix draws on the two or three clusters within reach.
set spare_cluster {inv 1 buf 1 nand2 1 nor2 1 aoi21 1 oai21 1 xor2 1 xnor2 1 dff 1 icg 1}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_inputs 12
# Clusters cover the rows at 26 um on a sample grid of 1 um by four rows, so that no site lies more than
# 30 um from a spare of each type: the rest is left for the grid's coarseness and the cluster's spread,
# which is smaller than a partition's.
set spare_cover_reach 26.0
set spare_sample_step 1.0
set spare_sample_rows 4
set spare_candidate_every 2
set spare_phase_step 4.0
# Centres keep off the rows along the die's edges, which take the ports' buffers and stages.
set spare_edge_keepout 4.0
set spare_row_reach 2.0

# Placement
set port_region_margin 2.5
set wide_flight_span 40.0
set place_density 0.45

# Clock tree
set clock_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set clock_root_buffer BUFx16f_ASAP7_75t_R
set clock_max_skew 20
# The spine's buffers drive up to 165 um of M5 each. A repeater every 200 um leaves none below the
# center, which saves a stage (about 40 ps at SS) against the wire's 30 ps. The partitions' clk pins
# stand 78 um and more apart, so at a span of 60 um each partition has a branch of its own (run t14c).
set spine_cell BUFx16f_ASAP7_75t_R
set spine_branch_cells {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
set spine_branch_span 60.0
set spine_repeater_span 200.0
# The partitions' trees reach their registers about 350 ps after their clk pins at SS, well past the
# top's own, so the top's registers hang behind a delay of their own, which lets the partitions take their
# clock from the center, as the top does. A lane's tree runs long wires, which slow less than cells from
# FF to SS, so the delay is a buffer a long way up the channel rather than cells alone (run record r22).
# With the lane's shorter tree of release 1.5 the top's registers came out at 605 ps at SS behind a buffer
# 100 um up, and at 570 ps behind one 50 um up, where the lanes then missed them by up to 19 ps at FF; at
# 75 um they sit at 596 ps (run record t28).
# Each step is a cell and its distance along the channel toward the die's middle, in um.
set spine_top_delay {{BUFx16f_ASAP7_75t_R 75.0}}
set spine_balance_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R}
set spine_balance_least 8.0
set spine_balance_buffers 6
set spine_balance_offset 2.0

# Timing repair
# Sign-off times the port budgets from another register near the mean than the flow does, up to 16 ps
# apart, so repair keeps that much in hand. At 10 ps the segment input and the register port missed by 6
# and 7.5 ps in flat timing of the clean build.
set setup_margin 18.0
# Hold at the port inputs counts from that reference too: at 5 ps, hdr_ready missed by 0.4 ps at FF in
# the sign-off of run t14g.
set hold_margin 15.0
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set partition_blocked_layers {M1 M2 M3 M4 M5 M6}

# Drop analysis: the partitions' power from their own sign-off runs on the testbench's workload
set partition_power_mw {bin_lane 49.21 bin_compactor 70.7}
set supply_volts 0.70

# Fill
set filler_cells {}
foreach flavour {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Libraries of one corner: the kit's cells, then the partitions' views
proc corner_libraries {corner} {
  global platform partition_views
  set lib $platform/lib/NLDM
  set files {}
  foreach vt {R L SL} {
    set vt_name [dict get {R RVT L LVT SL SLVT} $vt]
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_${release}.lib.gz
    }
    lappend files $lib/asap7sc7p5t_SEQ_${vt_name}_${corner}_nldm_220123.lib
  }
  dict for {level folder} $partition_views {
    lappend files $folder/${level}_${corner}.lib
  }
  return $files
}

proc read_views {} {
  global platform partition_views
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  dict for {level folder} $partition_views {
    read_lef $folder/$level.lef
  }
  define_corners slow fast typical
  foreach file [corner_libraries SS] { read_liberty -corner slow $file }
  foreach file [corner_libraries FF] { read_liberty -corner fast $file }
  foreach file [corner_libraries TT] { read_liberty -corner typical $file }
}

# The scan enable is free in the layout only for the hold of the scan paths; in use it is static, so its
# own setup is not repaired, as in the partitions. Timed for setup, its paths into the registers' SE pins
# missed by 48 ps once the top's registers took their later clock, and hold repair, which keeps setup
# whole, then spent 1,101 buffers around them (run record r22).
proc read_sdc_free_scan_enable {} {
  read_sdc $::env(SDC)
  if {[info exists ::scan_enable_free]} { set_false_path -setup -from [get_ports scan_en] }
}

# The stage before, with port budgets behind the tree once it is built
proc open_stage {{clock_tree none}} {
  read_views
  read_db $::env(STAGE_IN)
  set ::clock_tree_built [expr {$clock_tree eq "built"}]
  read_sdc_free_scan_enable
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
  # The kit gives M8 and M9 no resistance, which stops the drop analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {} {
  write_db $::env(STAGE_OUT).odb
  write_def $::env(STAGE_OUT).def
}

proc microns {value} { expr {double($value) / [[ord::get_db_block] getDefUnits]} }

# Clock arrival at the top's registers and at each partition's pin, corner by corner
proc report_clock_balance {} {
  foreach corner {slow fast} {
    puts "Clock at the $corner corner"
    report_clock_latency -scenes $corner -include_internal_latency
    report_clock_skew -scenes $corner -include_internal_latency
    foreach name [list u_compactor {*}$::lane_order] {
      report_arrival -scene $corner $name/clk
    }
  }
}

# Buffers from the clock pin to each partition's clk pin, with their places
proc report_clock_spine {} {
  set block [ord::get_db_block]
  foreach name [list u_compactor {*}$::lane_order] {
    set net [[[$block findInst $name] findITerm clk] getNet]
    set chain {}
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq ""} break
      lassign [$driver getLocation] x y
      set chain [linsert $chain 0 [format "%s %s (%.1f, %.1f)" [$driver getName] [[$driver getMaster] getName] \
        [microns $x] [microns $y]]]
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { set input [$iterm getNet] }
      }
      set net $input
    }
    puts "clock spine to $name/clk: [llength $chain] cells"
    foreach cell $chain { puts "  $cell" }
  }
}
