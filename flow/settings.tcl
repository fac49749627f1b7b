# Layout settings by stage; distances in um

# floorplan
set utilization 0.54
set aspect_ratio 4.0
set core_margin 2.16
set site_width 0.054
set row_height 0.270
set macro_pitch_x 0.432
set channel_width 5.184
set centre_gap 43.2
set macro_halo 2.16
set row_min_width 14.0

# pins
set pin_layer_north_south M5
set pin_layer_west M4

# taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# hold repair
# The HB delay cells are barred with the other small cells in dont_use.tcl, but they give a
# hold buffer's delay in less area than BUFx2, so hold repair alone may use them. The margins
# are kept over the 10 ps uncertainty. Hold at FF on the extracted routes came out within
# 0.6 ps of the global route's, so 3 ps there leaves about 3 ps at sign-off.
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set cts_hold_margin 3
set groute_hold_margin 3

# setup repair margins in ps
# Each setup repair also resizes and rebuilds logic on paths that meet, for 0.5 to 0.8% of the
# area a round. Setup came out 8 to 9 ps better on the extracted routes than at global route, so
# the tree stage keeps 10 ps and global route 5 ps in hand.
set cts_setup_margin 10
set groute_setup_margin 5

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set top_supply_layer M9

# share of each layer's tracks that global routing keeps back, for the routing and ECO stages
set groute_adjustments {M2-M5 0.25 M6-M7 0.0}

# scan
set core_chains 7
set cfg_chain 7
set async_inputs {core_rst_n cfg_rst_n}

# ports that the functional SDC cuts on purpose
set func_cut_inputs {core_rst_n cfg_rst_n}
set func_cut_outputs {}

# placement
set place_density 0.70
set place_seed 1
set setup_margin 0

# spare cells
# Each group holds these cells, west to east, all LVT so that a metal fix can meet timing on
# paths with little slack. The groups stand on a grid of about spare_pitch_x by spare_pitch_y
# over the core, and a grid point with no free row within spare_snap gets no group. No point
# of the rows may lie farther than spare_distance from a group's centre.
set spare_group {
  tielo TIELOx1_ASAP7_75t_L
  inv_x1 INVx1_ASAP7_75t_L
  inv_x2 INVx2_ASAP7_75t_L
  buf_x2 BUFx2_ASAP7_75t_L
  buf_x3 BUFx3_ASAP7_75t_L
  nor2_x1 NOR2x1_ASAP7_75t_L
  nor2_x2 NOR2x2_ASAP7_75t_L
  aoi21_x1 AOI21x1_ASAP7_75t_L
  oai21_x1 OAI21x1_ASAP7_75t_L
  xor2_x1 XOR2x1_ASAP7_75t_L
  xor2_x2 XOR2x2_ASAP7_75t_L
  flop_x1 SDFHx1_ASAP7_75t_L
  flop_x2 SDFHx2_ASAP7_75t_L
  nand2_x1 NAND2x1_ASAP7_75t_L
  nand2_x2 NAND2x2_ASAP7_75t_L
  tiehi TIEHIx1_ASAP7_75t_L
}
set spare_pitch_x 22
set spare_pitch_y 18
set spare_snap 5
set spare_distance 25
