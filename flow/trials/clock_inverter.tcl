# Designed distribution with clkinv_16 pairs on lines over 1 mm, and leaf
# clusters of 24 sinks within 100 um
set clock_leaf_cluster_size 24
set clock_leaf_cluster_diameter 100
