# Layout settings of the road finder, by stage

# Design and kit
set design road_finder
set build_dir $::env(FLOW_BUILD)
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef $build_dir/views/$sram_master.lef
set sram_lib $build_dir/views/${sram_master}_TT_1p8V_25C.lib
# Copy of the view without the address and mask pins' own limit, which then
# work to the SDC's 1.0 ns. With sram_pins_late 1, floorplan to detailed
# routing read it, and only the routed repair holds those pins to 0.5 ns:
# buffering them to 0.5 ns from placement on crowds the macros' port-0
# corners, which then did not route (runs/layout_17.rst).
set sram_lib_relaxed $build_dir/views/${sram_master}_TT_1p8V_25C_relaxed.lib
set sram_pins_late 1
set corners {ss ff}
set corner_lib(ss) $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set corner_lib(ff) $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corner_lib(tt) $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
set thread_count 8

# Wire values for estimates, by corner: resistance and capacitance per um of
# met1 to met4. The capacitances were fitted to the sign-off extraction of the
# routed design (the kit's calibre rules, max at ss and min at ff), which the
# platform's values fell short of by a third on met2 and met4.
set extraction_rules(ss) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set extraction_rules(ff) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
set extraction_rules(tt) $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
set layer_rc(ss) {
  met1 8.929e-4 1.73e-4
  met2 8.929e-4 2.03e-4
  met3 1.567e-4 2.01e-4
  met4 1.567e-4 2.16e-4
}
set layer_rc(ff) {
  met1 4.684e-4 1.48e-4
  met2 4.684e-4 1.56e-4
  met3 0.635e-4 1.68e-4
  met4 0.635e-4 1.75e-4
}
set signal_wire_layer met2
set clock_wire_layer met3

# Floorplan
set site unithd
set row_height 2.72
set site_width 0.46
# The specification asks for 58 %, at which none of three arrangements
# routed (layout runs 8 to 10), nor six more on the release 1.1 netlist
# (layout run 15). The utilization below sized release 1.0's core; release
# 1.2 takes the smallest core of the outline search of layout run 15 that
# routed and closed, 2029.12 um high at width 1.3 times height.
set spec_utilization 0.58
set utilization 0.36
set core_size {2637.64 2029.12}
set aspect_ratio 1.3
set core_margin_x 10.12
set core_margin_y 10.88
set plane_units {binner level1}
set east_strip 30.0
# Share of the plane zones' width at the mean density, the rest going to the
# spine, whose shared logic and vertical traffic crowd it more
set zone_share 0.9
set macro_arrangement spine_east
# Corridor heights follow the nets that cross the middle of column A or B
# in each corridor, south to north, the larger of the two, as measured by
# scripts/corridor_traffic.tcl on the placement of layout run 2. A corridor
# of height h carries about 2.5 h horizontal tracks.
set corridor_units {81 161 201 160 74}
set sram_grid_step 6.9
set sram_top_offset 1.15
set macro_halo 6.0
# Keep-out on the west and east faces, and on the north and south faces
set macro_halo_x $macro_halo
set macro_halo_y $macro_halo
# Target density of the plane regions, which sizes the zones when the
# regions are kept as fences
set plane_density 0.72
set mouth_depth 20.0
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_pitch_horizontal 2.72
set pin_pitch_vertical 1.84

# Power grid
set power_net vccd1
set ground_net vssd1
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 54.4
set met5_strap_width 3.2
set met5_strap_pitch 27.2

# Scan
set scan_clk_chains 15
set scan_axi_chains 1
set scan_bin 40.0
set scan_out_drop_ties 1

# Placement
# A higher target density keeps each plane's logic in its own half column:
# on the release 1.1 netlist of commit a9260b6, 0.58, 0.62 and 0.66 put 810,
# 621 and 492 nets across the middle of column A and 953, 745 and 554 across
# column B, and only 0.66 passed global routing.
set place_density 0.66
set plane_regions 1
# Timing-driven placement repairs slew and load while the cells are still
# heaped (overflow 0.3) and keeps what it adds up to this overflow: 1 keeps
# every pass, 0 leaves the repair to the placed design
set place_keep_resize 1.0
# Soft blockage at the west end of each queue column corridor that two
# port-0 edges face (place.tcl): this far into the spine, into the corridor,
# and up and down the macros' west edges, in um
set queue_mouth_keepout 1
set queue_mouth_spine 25.0
set queue_mouth_corridor 40.0
set queue_mouth_reach 40.0
set plane_fences 0
set plane_neighbour_halves 0
set spine_pattern {^u_map_frontend\.g_plane\[\d\]\.u_level0\.}
set dont_use {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dfxtp_* sky130_fd_sc_hd__dfrtp_* sky130_fd_sc_hd__dfstp_*
  sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfsbp_*
}
set conb_padding 1
# High-fanout nets are split by tiles of their loads before placement for
# timing (0 turns this off)
set cluster_min_loads 200
set cluster_min_tile_loads 16
set cluster_tile 300.0
set cluster_buffer sky130_fd_sc_hd__buf_8
# Planned buffer trees of flow/fanout_trees.tcl for scan_en, test_mode and
# the core reset, built after the placement for timing in place of the
# tiles above (0: tiles). A leaf buf_16 drives up to 48 loads within 200 um,
# about 0.8 ns at ss with room for the leaf's wire to double at global
# route, eight leaves hang on a rib buffer within 500 um along a corridor,
# and a tap in the spine drives each corridor's ribs.
set fanout_planned 1
set fanout_leaf_buffer sky130_fd_sc_hd__buf_16
set fanout_leaf_loads 48
set fanout_leaf_min_loads 8
set fanout_leaf_span 200.0
set fanout_trunk_buffer sky130_fd_sc_hd__buf_16
set fanout_rib_leaves 8
set fanout_rib_span 500.0
set fanout_repeater_spacing 700.0
# Registers that capture SRAM read data, and the gates before them, are held
# in a strip this deep in front of the read data pins through placement for
# timing (0 turns this off)
set capture_regions 0
set capture_strip 24.0
set capture_levels 2
# The seed serializer and lanes are held at this density at the spine's
# south end through placement for timing (0 turns this off)
set seed_region_density 0

# Clock tree
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
# The tree builder keeps back margin against this skew and balances the
# clock gates' branches by added levels: at 0.15 ns the release 1.1 netlist
# got a tree of 28 levels and 8.4 ns at ss, and its 5 % derate cost setup
# more than the skew did. At 0.75 ns the tree has 14 levels, 4.1 to 4.6 ns,
# with the same 0.49 ns of skew.
set cts_max_skew 0.75
# Sink clusters of up to 24 registers within 60 um, each driven by a
# clkbuf_8, keep the clock slew at the registers near 100 ps at tt (sign-off
# allows 150). Clusters of 48 within 120 um on a clkbuf_4 reached 214 ps, and
# clusters of 16 deepened the tree to 23 to 28 levels.
set cts_cluster_size 24
set cts_cluster_diameter 60
set cts_leaf_buffer sky130_fd_sc_hd__clkbuf_8
# Designed distribution of flow/clock_tree.tcl (doc/floorplan.rst, Clock
# tree and routing): a trunk of clkbuf_16 and clkinv_16 pairs to a tap for
# each plane zone and each corridor of the spine and the queue column, the
# clock gates at their taps and a matched clkbuf_2 stage for the registers
# that no gate reaches, the builder's leaf trees below them, and delay cells
# at the taps that balance the stages (0: the builder builds the whole tree)
set cts_designed 1
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_repeater_spacing 1000
set clock_trunk_inverter sky130_fd_sc_hd__clkinv_16
set clock_inverter_spacing 500
# The stage's delay at 30 fF comes nearest the clock gate's of the buffers
# that give the same slew
set clock_stage_buffer sky130_fd_sc_hd__clkbuf_2
set clock_leaf_cluster_size 32
set clock_leaf_cluster_diameter 160
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_16
set clock_leaf_max_slew 0.163
# Delay cells for the balance, with their delays in place at ss
set clock_pad_delays {
  sky130_fd_sc_hd__clkbuf_1 0.21 sky130_fd_sc_hd__clkbuf_16 0.28 sky130_fd_sc_hd__clkdlybuf4s15_1 0.43
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.47 sky130_fd_sc_hd__clkdlybuf4s25_1 0.59 sky130_fd_sc_hd__clkdlybuf4s50_1 0.94
}
set clock_balance_tolerance 0.04
set clock_balance_rounds 4
set hold_margin 0.05
set setup_margin 0.0

# Routing
set signal_layers met1-met4
set clock_layers met3-met4
# Global routing may end with gcell edges over the tracks that the
# adjustments leave, since detailed routing has cleared such ends with no
# violation (doc/floorplan.rst, Clock tree and routing); the route and fix
# stages and check-route then stop on any router violation.
set groute_allow_congestion 1
set groute_adjustment {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set antenna_margin 30
# Slew and load limits are repaired with this margin in percent, for what
# the routes of the repair itself add
set limit_margin 10
# The last repair of the timing ECO stage keeps this margin in percent: the
# router's quick extraction read 0.89 ns on a 455 um net where sign-off read
# 1.016 ns against the 1.0 ns limit
set final_limit_margin 20
set fill_cells {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set decap_cells {sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_12}

# Trial runs may override settings from a file of their own
if {[info exists ::env(FLOW_TRIAL_SETTINGS)]} {
  source $::env(FLOW_TRIAL_SETTINGS)
}
