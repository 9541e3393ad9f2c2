run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_lanes_2,synthesis,0.34,0,,,,626840
synth_lanes_4,synthesis,0.14,0,,,,661707
synth_lanes_8,synthesis,0.20,0,,,,736870
synth_lanes_16,synthesis,0.43,0,,,,821863
synth_rtl_timing,synthesis,0.18,0,,,,667801
layout_2,global route,0.01,0,0.10,17.1 % of die,,1228157
layout_3,placement,-2.19,-360.96,0.06,not reached,,1188725
layout_4,global route,0.22,0,0.07,25.5 % of die,,981599
layout_5,global route,0.43,0,0.06,worse than layout_4 (stopped),,993715
layout_6_util_40,global route,0.20,0,0.06,6.3 % of die,,978670
layout_6_util_36,global route,0.04,0,0.07,5.4 % of die,,969794
layout_6_util_33,detailed route,-0.54,-18.85,0.10,0,0,967336
layout_6,detailed route,-0.05,-0.05,0.08,0,0,955056
signoff_1,sign-off,-1.25,-96.97,0.059,,0,
layout_7_snapshot_2,detailed route,-3.13,,,,,
signoff_snapshot_2,sign-off,-3.08,,0.067,,,
layout_7,detailed route,-0.55,-1.62,0.07,2909 tracks after repair,0,
signoff_snapshot_3,sign-off,-0.64,-2.36,0.067,,,
signoff_2,sign-off,-0.64,-2.36,0.067,,0,1016496
rtl_cleanup,synthesis,0.18,0,,,,667801
layout_8,placement,-8.67,-13588.92,0.07,not reached (legalization failed after the tree),,1088157
layout_9,global route,0.00,0,0.05,"111 % of tracks, 57.1 % of the die over",,1053167
layout_10,global route,0.47,0,0.08,"98.4 % of tracks, 38.7 % of the die over",,900809
layout_10_maps_outside,global route,0.42,0,0.07,"100.05 % of tracks, 48.7 % of the die over",,900168
layout_11_util_40,global route,0.46,0,0.10,"5,964 gcell edges short",,890950
layout_11_util_39,global route,0.58,0,0.09,"936 gcell edges short",,895107
layout_11_util_38,global route,-2.16,-194.01,0.09,"1 gcell edge short",,891148
layout_11_util_37,global route,0.59,0,0.09,"653 gcell edges short",,893100
layout_11_util_36,global route,-3.16,-237.93,0.11,"6 gcell edges short",,884872
layout_12,detailed route,0.14,0,0.08,"26 gcell edges short at global route",0,
signoff_6,sign-off,0.049,0,0.076,,1,877171
signoff_7,sign-off,0.049,0,0.076,,0,877171
eco_revb_layout_12,ECO,-1.52,-27.54,,,0,
signoff_revb_1,sign-off,-1.518,-27.54,0.076,,0,878370
eco_revb_0b5123d,ECO,0.10,0,0.08,,0,
signoff_revb_partial_0b5123d,sign-off slack frozen routing,0.040,0,0.076,,0,
release_1_base,sign-off,0.049,0,0.076,,0,877171
release_1_revb,sign-off,0.040,0,0.076,,0,878274
eco_revb_ec8b903,ECO,0.101,0,,,0,
signoff_revb_partial_ec8b903,sign-off electrical slack frozen routing antenna placement,0.040,0,0.076,,0,878310
release_2_revb,sign-off,0.040,0,0.076,,0,878314
layout_13a,global route,,,,"global route failed: 1416 nets across column B's west edge against 955 tracks",,
layout_13b,detailed route,-0.58,-1.81,0.11,"0 gcell edges short at global route",0,
layout_13c,detailed route,-1.25,-21.23,0.08,,0,
layout_13d,detailed route,-0.33,-1.20,,,0,
layout_13e,detailed route,0.59,0,0.09,,0,
layout_13f,global route,,,,"global route failed: 654 gcell edges short",,
layout_13g,global route,,,,"global route failed; -8.31 ns at placement",,
layout_13h,global route,-0.44,-1.46,,"0 gcell edges short",,
layout_13i,detailed route,0.00,0,0.08,,0,
layout_13j,detailed route,0.29,0,0.11,"0 gcell edges short at global route",0,
eco_revb_d9e0372,ECO,-0.082,,,,0,
signoff_8,sign-off,0.378,0,0.114,,0,920360
layout_14_fix1,detailed route,0.03,0,0.07,"1 gcell edge short at global route",0,
layout_14,detailed route,0.15,0,0.07,"1 gcell edge short at global route",0,
eco_revb_12df917,ECO,0.104,,,,0,
layout_15_frozen,global route,-1.01,-183.00,0.12,"64902 gcell edges short",,914772
layout_15_frozen_repair,global route,-3.99,-70.47,0.10,"135325 gcell edges short",,950752
layout_15_frozen_clusters,global route,-1.86,-488.10,0.09,"64512 gcell edges short",,913945
layout_15_frozen_trunk,global route,-7.75,-12408.15,0.00,"215054 gcell edges short",,1043398
layout_15_frozen_halo,global route,-0.26,-2.71,0.09,"59249 gcell edges short",,928101
layout_15_frozen_ties,global route,-0.55,-22.12,0.02,"61341 gcell edges short",,939836
layout_15_frozen_combined,global route,-0.09,-0.10,0.10,"61129 gcell edges short",,944551
layout_15_outline_555,global route,-4.21,-5.31,0.13,"2 gcell edges short",,914043
layout_15_outline_550,global route,-1.58,-1.75,0.11,"1 gcell edge short",,922726
layout_15_outline_550,detailed route,0.31,0,0.07,"1 gcell edge short at global route",0,
layout_15_outline_548,global route,-1.46,-42.87,0.12,"46 gcell edges short",,916122
layout_15_outline_545,global route,-3.21,-36.93,0.13,"16 gcell edges short",,915313
layout_15_outline_544,global route,-1.50,-9.71,0.13,"574 gcell edges short",,913535
layout_15_outline_540,global route,-0.81,-6.00,0.13,"888 gcell edges short",,920369
layout_15,global route,-2.66,-42.61,0.13,"20 gcell edges short",,928305
layout_15,detailed route,0.16,0,0.08,"20 gcell edges short at global route",0,
eco_revb_c2f1265,ECO,0.163,,,,0,
layout_16_clock_builder,global route,-3.18,-15.72,0.12,"2279 gcell edges short",,928138
layout_16_clock_trunk,global route,-2.59,-197.44,0.13,"1599 gcell edges short",,938588
layout_16_clock_inverter,global route,-0.36,-1.91,0.11,"1330 gcell edges short",,945364
layout_16_fanout_reference,global route,-0.18,-0.21,0.11,"240 gcell edges short",,932363
layout_16_outline_539,global route,-0.42,-3.44,0.12,"2810 gcell edges short",,944605
layout_16_outline_539,detailed route,-0.22,,,"2860 gcell edges short at global route",1194,
layout_16_frozen,global route,-0.29,-19.53,0.05,"92939 gcell edges short",,955939
layout_16,global route,-2.87,-17.07,0.11,"1241 gcell edges short",,926813
layout_16,detailed route,0.21,0,0.09,"1097 gcell edges short at global route",0,
eco_revb_a89c6e9,ECO,0.139,,,,0,
layout_17_flow_1_3,timing ECO,-0.60,,0.07,"151 gcell edges short at global route",20,
layout_17_sram_pins_early,global route,-0.99,,,"2205 gcell edges short",,
layout_17_sram_pins_early,detailed route,-0.30,,0.07,"2205 gcell edges short at global route",724,
layout_17_sram_pins_early_keepout,global route,-2.09,,,"3245 gcell edges short",,
layout_17,global route,-0.12,-0.20,0.12,"411 gcell edges short",,951217
layout_17,detailed route,0.16,0,0.10,"411 gcell edges short at global route",0,
layout_18,global route,-1.23,-6.30,0.08,"118 gcell edges short",,958781
layout_18,detailed route,0.19,0,0.09,"118 gcell edges short at global route",0,
eco_revb_199c08d,ECO,0.163,,,,0,
