source flow/back/report.tcl
source flow/back/top_views.tcl

# late arrival in ps of the rising edge of one clock at each pin: {corner {times}}
proc clock_pin_arrivals {clock pins} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner name] && $name eq $clock} {
        dict lappend arrivals $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $arrivals
}

proc range_line {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [format "%d pins, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" [llength $times] $low $high \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
}

# late arrival in ps of the rising edge of one clock at one pin: {corner time}
proc pin_rise_arrivals {clock pin} {
  return [dict map {corner times} [clock_pin_arrivals $clock [list $pin]] {tcl::mathfunc::max {*}$times}]
}

# The core clock at the top's registers and at the slices' clock pins, and flat: each slice's
# registers lie behind its pin by the clock tree path of its Liberty view. By corner: the top's
# times, the slice pins' times, the view's tree path {low high}, and the span {low high}.
proc core_clock_figures {} {
  set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == txc_slice"] -filter "name == clk"]
  set registers {}
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "txc_slice"} {
      lappend registers $pin
    }
  }
  set top [clock_pin_arrivals core_clk $registers]
  set slices [clock_pin_arrivals core_clk $slice_pins]
  set figures {}
  dict for {corner times} $top {
    if {![dict exists $slices $corner]} {
      error "the core clock reaches no slice clock pin at $corner"
    }
    set pins [dict get $slices $corner]
    set tree [liberty_clock_tree [read_text $::slice_view_dir/txc_slice_$corner.lib] clk]
    if {![llength $tree]} {
      error "the $corner view of the slice has no clock tree path"
    }
    lassign $tree tree_low tree_high
    set low [expr {min([tcl::mathfunc::min {*}$times], [tcl::mathfunc::min {*}$pins] + $tree_low)}]
    set high [expr {max([tcl::mathfunc::max {*}$times], [tcl::mathfunc::max {*}$pins] + $tree_high)}]
    dict set figures $corner [list $times $pins $tree [list $low $high]]
  }
  return $figures
}

proc core_clock_span {} {
  return [dict map {corner figures} [core_clock_figures] {lindex $figures 3}]
}

proc report_core_clock {} {
  dict for {corner figures} [core_clock_figures] {
    lassign $figures times pins tree span
    lassign $tree tree_low tree_high
    lassign $span low high
    puts "clock top registers $corner: [range_line $times]"
    puts "clock slice pins $corner: [range_line $pins]"
    puts [format "clock flat %s: slice registers %.1f to %.1f ps, all registers %.1f to %.1f ps, skew %.1f ps" $corner \
      [expr {[tcl::mathfunc::min {*}$pins] + $tree_low}] [expr {[tcl::mathfunc::max {*}$pins] + $tree_high}] \
      $low $high [expr {$high - $low}]]
  }
}

# A net named like an instance makes the parasitics unreadable: SPEF's node "name:N" then reads
# as pin N of that instance, and the net loses its wire. Such nets take a suffix of their own.
proc rename_nets_apart {stage} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      set name [$net getName]_net
      while {[$block findNet $name] ne "NULL"} {
        append name _
      }
      $net rename $name
      incr renamed
    }
  }
  puts "stage $stage: $renamed nets renamed apart from instances"
}

# the register clock at its own registers
proc report_register_clock {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "txc_slice"} {
      lappend pins $pin
    }
  }
  dict for {corner times} [clock_pin_arrivals reg_clk $pins] {
    puts "clock register domain $corner: [range_line $times]"
  }
}
