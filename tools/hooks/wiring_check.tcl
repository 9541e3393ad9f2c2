# Wiring check on the routed database, with laypnr's own command. The rings
# that it lists go to ::wiring_rings, each as {net layer x y} with x and y
# in um.
sta::with_output_to_variable wiring_report { set wiring_faults [check_wiring -verbose] }
puts -nonewline $wiring_report
set ::wiring_rings {}
foreach line [split $wiring_report "\n"] {
  if {[regexp {^Loop (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)} $line -> net layer x y]} {
    lappend ::wiring_rings [list $net $layer $x $y]
  }
}
puts "wiring check: $wiring_faults faults, [llength $::wiring_rings] rings"
