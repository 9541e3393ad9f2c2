# Outline search of release 1.3, die 5.394 mm2
set core_size {2623.84 2018.24}
