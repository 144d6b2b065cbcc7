# Snowbrush-BRX flow settings

# design and paths
set design brx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir build/brx
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set thread_count 8
if {[info exists ::env(NUM_THREADS)]} {
  set thread_count $::env(NUM_THREADS)
}
set flow_sdc constraints/brx_flow.sdc

# libraries at the slow corner
# LVT is the main flavour and SLVT is allowed where synthesis or repair needs it.
set vt_flavours {LVT SLVT}
set lib_dir $platform_dir/lib/NLDM
set liberty_files {}
foreach vt $vt_flavours {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x28}
set macro_liberty_files {}
set macro_lef_files {}
foreach master $macro_masters {
  lappend macro_liberty_files $lib_dir/$master.lib
  lappend macro_lef_files $platform_dir/lef/$master.lef
}
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef_files [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# synthesis
set synth_clock_ps 888.889
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set synth_flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_abc_driver BUFx2_ASAP7_75t_L
set synth_abc_load_ff 3.898
set synth_tie_high {TIEHIx1_ASAP7_75t_L H}
set synth_tie_low {TIELOx1_ASAP7_75t_L L}
set synth_slvt_max_share 0.35

# floorplan outline
# The core is 1.5 times as wide as it is tall, and the die keeps that ratio,
# so its west and east margins are wider than the north and south ones. The
# height must take a payload bank column of two 84 um macros with their
# halos.
set core_utilization 0.52
set core_aspect 1.5
set core_min_height 176.0
set core_margin 2.16
set core_margin_grid 0.108
set site asap7sc7p5t
set placement_grid 2.16

# floorplan bands
# Each band's width is its units' synthesized area, fan-in logic included,
# at the one density at which the bands fill the core outside the macros.
# The hand-off band holds every unit east of the payload banks: hand-off,
# codeword buffer control, registers and counters. The units must cover
# nearly all the cell area, and the density must leave room for the growth
# of scan, repair and the clock tree.
set capture_width 8.0
set band_units {
  ports   {g_port*}
  packer  {u_packer.*}
  handoff {u_handoff.* u_buffer.* u_regs.* u_counters.* u_core_reset.* u_cfg_reset.* ho_* mk_* counts* s_axi_* data_* desc_* link_* read_* parity_* free_* drop* abort_* delay_data*}
}
set band_coverage 0.98
set band_density_max 0.55

# macro channels
# A channel holds the registers at the pins of the two macros that face it.
# It is sized from the rows beside the write pins, where each pin of both
# macros needs its register, a select and two hold buffers, since the
# macros want 50 ps of hold.
set payload_channel_registers {u_buffer.payload_write_data* data_payload*}
set parity_channel_registers {u_buffer.parity_write_data* data_parity* u_buffer.descriptor_wdata*}
set channel_cells_per_pin {SDFHx1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 BUFx2_ASAP7_75t_L 2}
set channel_density 0.6
set macro_halo 2.0

# macro plan: wrapper instance, column, tier, orientation
# Bank 0 is placed MY with its pins east and bank 1 R0 with its pins west, so
# both face the payload channel. The parity pair faces its own channel east
# of bank 1, and the descriptor macro sits on the parity 1 column.
set macro_plan {
  u_payload_low0  bank0   south  MY
  u_payload_high0 bank0   north  MY
  u_payload_low1  bank1   south  R0
  u_payload_high1 bank1   north  R0
  u_parity0       parity0 middle MY
  u_parity1       parity1 middle R0
  u_descriptor    parity1 above  R0
}

# pins
set pin_layer_west M4
set pin_layer_east M4
set pin_layer_north M5
set pin_order_files {pins/brx_west.pins pins/brx_north.pins pins/brx_east.pins}

# capture regions
set capture_pattern {g_port\[(\d)\]\.u_lane\.capture_(data|valid)}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid, straps as width, spacing, pitch and offset in um
set pdn_top_layer M9
set pdn_rail_width 0.018
set pdn_m5 {0.12 0.072 5.4 0.3}
set pdn_m6 {0.288 0.096 5.4 0.513}
set pdn_m7 {0.544 4.856 10.8 1.0}
set pdn_m8 {1.6 3.8 10.8 2.0}
set pdn_m9 {1.6 3.8 10.8 2.0}
set pdn_cut_pitch_m6_m8 0.078
set pdn_cut_pitch_m8_m9 0.114

# The M1 and M2 rails overlap along every row. At the minimum cut pitch
# they take 4.5 million V1 cuts, which the detailed router copies into every
# routing window it holds, so the cuts stand 0.54 um apart (10 cell sites).
set pdn_cut_pitch_m1_m2 {0.54 0.54}

set layer_rc_m8 8.4e-3
set layer_rc_m9 8.9e-3

# scan
set scan_flop_map {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_enable_port scan_en
set scan_chains {
  rx_clk0  {0}
  rx_clk1  {1}
  rx_clk2  {2}
  rx_clk3  {3}
  cfg_clk  {4}
  core_clk {5 6 7 8 9 10 11 12 13 14 15 16}
}
set scan_first_stage_pattern {*stage1*}

# placement
# Repair may size scan flops but never adds plain, negative-edge or latch
# cells, nor the kit's narrow xp cells. Timing-driven global placement is
# off because its repair passes took over 40 minutes at 160,000 cells.
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL* SDFHx4*}
set port_buffer BUFx2_ASAP7_75t_L
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set place_density 0.70
set place_timing_driven 0
set place_padding 1
set place_repair_iterations 2000
set scan_strip 4.0
set scan_arrival_band_ps 10.0
set wire_rc_layer_clock M5

# clock tree
# core_clk gets three trees, split at the west edges of the two payload
# banks: the port and packer bands, the bank 0 column with the payload
# channel, and everything east of it. Each is fed by a trunk with a buffer
# every clock_trunk_step um. A leaf whose sinks span more than
# clock_leaf_span um (width plus height) is split in two, and a leaf buffer
# more than clock_leaf_reach um from its sinks' centroid moves there. A
# clock buffer or gate more than clock_feed_reach um from its driver gets a
# buffer halfway.
set clock_split_macros {u_payload_low0 u_payload_low1}
set clock_trunk_step 50
set clock_leaf_span 50
set clock_leaf_reach 10
set clock_feed_reach 60

# high-fanout register nets
set hfns_threshold 400
set hfns_fanout 12
set hfns_leaf BUFx4f_ASAP7_75t_L
set hfns_trunk BUFx12f_ASAP7_75t_L
set hfns_inverter INVx8_ASAP7_75t_L

# hold repair
# Each repair adds its margin to the 8 ps hold uncertainty. Between the
# tree stage's placement estimate and the extracted wires of r19, the FF
# hold slack of the 19,780 endpoints within 25 ps moved by -0.2 ps at the
# median, -5.6 ps at the 1st percentile and -14.9 ps at worst; between the
# global route estimate and the extracted wires by -0.5, -5.2 and -16.1 ps
# (19,328 endpoints), with -9.6 ps at the 0.1st percentile. The global route
# stage repairs last before routing, so its 8 ps margin leaves about two
# endpoints in a thousand to the routed repair, and the tree stage's 5 ps
# leaves it the rest of what drifts. The repairs insert the kit's
# hold cells: at FF an HB4xp67 delays 28.5 ps in 0.102 um2, a BUFx2 11.0 ps
# in 0.073 um2, and both keep a buffer's ratio of SS to FF delay.
set cts_hold_margin_ps 5
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# The cell report holds the hold buffers to half of the folded base's
# 9,751 (run r20, build A).
set hold_buffer_limit 4875

# global routing and repair
# The setup gate is 1% of the core_clk period, and the routed repair takes
# a hold miss up to the hold gate. Slew and capacitance are repaired
# with 20% margin against the slow corner's limits.
set route_slew_margin 20
set route_cap_margin 20
set route_setup_margin_ps 5
set route_hold_margin_ps 8
set route_setup_gate_ps 8.9
set route_hold_gate_ps 5.0

# repair of the routed design
# The routed repair first swaps the cells of paths under the setup margin
# to the fast flavour, keeping every cell whose pins have less hold slack
# than the guard. It can move the drivers of clock nets whose register
# clock pins exceed the clock slew target at TT (the limit is 60 ps there),
# which r11 could not route and which is off.
set eco_setup_margin_ps 3.0
set eco_swap_passes 10
set eco_swap_hold_guard_ps 15.0
set clock_slew_target_ps 55.0
set eco_move_clock_drivers 0
set vt_slow_suffix _ASAP7_75t_L
set vt_fast_suffix _ASAP7_75t_SL
set vt_suffix_pattern {_ASAP7_75t_S?L$}
set eco_hold_margin_ps 5
set eco_max_cells 300
