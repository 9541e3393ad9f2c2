# Scan chain order, traced on the layout database from each scan_in port

read_db $::env(DB)
set block [ord::get_db_block]

# Next scan pins fed by a net: SCD pins of flops and scan_out ports, followed
# through buffers, delay cells and inverters. Inverters are followed because a
# functional branch of Q may pass one, but a scan pin behind an odd number of
# them is refused.
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "A" && [regexp {__(clk)?(buf|inv|bufinv|dlygate|dlymetal|clkdlybuf)} $master]} {
        set flip [regexp {inv} $master]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inverted ^ $flip}]]
          }
        }
      }
    }
  }
  return $found
}

set out [open $::env(OUT) w]
puts $out "chain\tposition\tinstance"
set lengths {}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  set net [$port getNet]
  set position 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "chain $chain breaks after position $position: [llength $loads] scan loads"
    }
    lassign [lindex $loads 0] kind target inverted
    if {$inverted} {
      error "chain $chain is inverted after position $position"
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $target"
      }
      break
    }
    puts $out "$chain\t$position\t[$target getName]"
    set net [[$target findITerm Q] getNet]
    incr position
  }
  lappend lengths $position
}
close $out
puts "scan chains: $chain, lengths $lengths"
