# Outline search of release 1.3, die 5.336 mm2
set core_size {2609.58 2007.36}
