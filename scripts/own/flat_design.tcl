source flow/common/platform.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# messages of a loading step; a warning or error means the inputs do not fit together
proc quietly {step script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} error]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    fail "$step: $error"
  }
  if {[regexp {(?i)\m(warning|error)\M} $messages]} {
    fail "$step: the tool warned, see above"
  }
}

set corner [require FLAT_CORNER]
set suffix [dict get {slow SS fast FF} $corner]
set sdc [require FLAT_SDC]
set top_netlist [require FLAT_TOP_NETLIST]
set top_spef [require FLAT_TOP_SPEF]
set slice_netlist [require FLAT_SLICE_NETLIST]
set slice_spef [require FLAT_SLICE_SPEF]
foreach file [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# the RVT fast views carry XOR arcs that the slow views lack, and the memory view serves both corners
suppress_msg 1111
suppress_msg 1140
suppress_msg 1212
foreach lib $liberty($suffix) {
  read_liberty $lib
}
read_liberty $macro_liberty

# the top with each slice instance as the slice's own netlist
quietly "netlists" {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design txc_top
}
set slices [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == txc_slice" *] {get_full_name $cell}]]
if {![llength $slices]} {
  fail "$top_netlist has no txc_slice instance"
}

# parasitics of each slice instance, then of the top
quietly "parasitics" {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
  read_spef $top_spef
}

# A net that crosses into a slice keeps the top's parasitics up to the slice pin only, so its
# driver counts as partly annotated.
report_parasitic_annotation

# clocks propagated through the built trees of both levels; a placed database has none yet
# and is timed with ideal clocks
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set ::clock_tree_built $propagated
quietly "constraints" {
  read_sdc $sdc
}
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# OpenSTA passes no clock edge through an integrated clock gate whose enable is held at 1, as
# the slices' root gates are in the functional and BIST modes, and leaves the registers behind
# it untimed. Each such enable is taken off its constant net here: the gate then passes the
# edge with the delays of its clock arc. A constant enable has no gating check to lose. The
# search keeps the gate closed until the constraints are read again (seen on route_slice_08
# with route_top_02: no arrival at the gate's output before, the slice's tree after).
set opened_gates 0
foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ ICGx*"] {
  set enable [get_pins -quiet [get_full_name $cell]/ENA]
  if {[llength $enable] && [sta::pin_sim_logic_value $enable] eq "1"} {
    set net [get_nets -quiet -of_objects $enable]
    if {[llength $net]} {
      disconnect_pin $net $enable
      incr opened_gates
    }
  }
}
puts "clock gates with their enable held at 1, taken off it: $opened_gates"
if {$opened_gates} {
  quietly "constraints again" {
    read_sdc $sdc
  }
  if {$propagated} {
    set_propagated_clock [all_clocks]
  }
}

# The macros have a typical view only. The slice's own constraints give them twice the derate,
# which the top's constraints cannot name, so it is set here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

puts "flat design: txc_top with [llength $slices] slices, $corner corner, [file tail $sdc],\
  [expr {$propagated ? "propagated" : "ideal"}] clocks"

# rising clock arrivals at register clock pins: {pin {min early max late}} in seconds, for one clock
proc clock_arrivals {pins clock} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
          set time [$path arrival]
          if {[dict exists $times $side]} {
            set time [tcl::mathfunc::$side $time [dict get $times $side]]
          }
          dict set times $side $time
        }
      }
      $paths finish
    }
    if {[dict size $times] == 2} {
      dict set arrivals $pin $times
    }
  }
  return $arrivals
}

# edge-triggered registers, the memories left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [sta::all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "fakeregfile_128x64"} {
      lappend pins $pin
    }
  }
  return $pins
}
