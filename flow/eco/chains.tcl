read_db $::env(ECO_DB)
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the next element of a chain after a net, through hold and port buffers: {kind object}
proc scan_next {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          return [list flop $inst]
        }
        if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
          return [list block $inst $pin]
        }
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
    }
    set nets $next
  }
  return {}
}

set report [open $::env(ECO_CHAINS) w]
puts $report [format "%-11s %-12s %6s %8s  %-44s %s" chain out length wire_um first last]
set total 0
foreach k {16 17 18 19} {
  set net [[$block findBTerm scan_in\[$k\]] getNet]
  set chain {}
  while 1 {
    lassign [scan_next $net] kind object
    if {$kind eq "flop"} {
      lappend chain $object
      set net [[$object findITerm QN] getNet]
    } elseif {$kind eq "port"} {
      break
    } else {
      error "chain $k breaks after [llength $chain] flops ($kind)"
    }
  }
  if {$object ne "scan_out\[$k\]"} {
    error "scan_in\[$k\] ends at $object"
  }
  incr total [llength $chain]
  puts $report [format "%-11s %-12s %6d %8s  %-44s %s" scan_in\[$k\] scan_out\[$k\] [llength $chain] - \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flops
  }
}
if {$flops != $total} {
  error "$total of $flops scan flops lie in a chain"
}

# the slices' chains are joined as before the ECO
puts $report ""
set joined [read [open $::env(SLICE_CHAINS)]]
puts -nonewline $report [string range $joined [string first "slice chains" $joined] end]
close $report
puts "eco chains: $total scan flops in 4 chains"
