# The outline frozen with the RTL, with every cut of release 1.3, with the
# plane zones at their full share as at release 1.1
set core_size {2475.26 1904.04}
set zone_share 1.0
