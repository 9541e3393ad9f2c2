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
