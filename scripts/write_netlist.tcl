# Verilog netlist of one layout database, for the equivalence and scan checks

read_db $::env(DB)
write_verilog $::env(OUT)
