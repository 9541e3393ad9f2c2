# Designed distribution with a trunk of clkbuf_16 only, one a millimetre,
# and leaf clusters of 24 sinks within 100 um
set clock_trunk_inverter ""
set clock_leaf_cluster_size 24
set clock_leaf_cluster_diameter 100
