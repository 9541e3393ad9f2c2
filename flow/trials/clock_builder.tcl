# The tree builder's whole tree in place of the designed distribution
set cts_designed 0
