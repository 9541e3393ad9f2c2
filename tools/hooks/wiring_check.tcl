# Wiring check on the routed database, with laypnr's own command
check_wiring
