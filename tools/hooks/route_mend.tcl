# Mends the markers that the last detailed routing left, with laypnr's own
# command. Sourced by flow/fix.tcl before its last extraction.
set markers [finish_route]
puts "router markers left after mending: $markers"
