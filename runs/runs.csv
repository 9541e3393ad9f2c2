run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_lanes_2,synthesis,0.34,0,,,,626840
synth_lanes_4,synthesis,0.14,0,,,,661707
synth_lanes_8,synthesis,0.20,0,,,,736870
synth_lanes_16,synthesis,0.43,0,,,,821863
synth_rtl_timing,synthesis,0.18,0,,,,667801
