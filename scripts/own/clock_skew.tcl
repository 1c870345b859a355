source scripts/own/flat_design.tcl

# core clock within 100 ps over all registers of the top and the slices, measured flat
# (Alpamayo-TXC specification, Budgets)
set limit_ps 100.0

# spread of the late arrivals of the rising edge at every register clock pin
set pins [register_clock_pins]
set arrivals [clock_arrivals $pins core_clk]
if {![dict size $arrivals]} {
  fail "core_clk reaches no register"
}
set late {}
dict for {pin times} $arrivals {
  lappend late [list [dict get $times max] [get_full_name $pin]]
}
set late [lsort -real -index 0 $late]
lassign [lindex $late 0] low low_pin
lassign [lindex $late end] high high_pin
set skew [expr {($high - $low) * 1e12}]

# registers per level
set counts {}
dict for {pin times} $arrivals {
  set name [get_full_name $pin]
  set level [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}]
  dict incr counts $level
}
puts "core_clk registers: [dict size $arrivals] of [llength $pins] clock pins, by level: $counts"

# A register without an arrival leaves the skew unmeasured, not met. flat_design.tcl opens the
# clock gates whose enable is held at 1; a register still without an edge fails here.
set register_domain [clock_arrivals $pins reg_clk]
set missing 0
set levels {}
foreach pin $pins {
  if {![dict exists $arrivals $pin] && ![dict exists $register_domain $pin]} {
    incr missing
    set name [get_full_name $pin]
    dict set levels [expr {[regexp {^(u_slice_\d+)/} $name -> slice] ? $slice : "top"}] 1
  }
}
if {$missing} {
  fail "$missing register clock pins have no core_clk arrival at $corner, in [join [dict keys $levels] {, }]"
}
puts [format "earliest %.1f ps at %s" [expr {$low * 1e12}] $low_pin]
puts [format "latest %.1f ps at %s" [expr {$high * 1e12}] $high_pin]
puts [format "FIGURE core_clock_skew_ps_%s %.1f" $corner $skew]
if {$skew > $limit_ps} {
  fail [format "core clock skew %.1f ps at %s, above %.0f ps" $skew $corner $limit_ps]
}
puts [format "PASS core clock skew %.1f ps at %s, within %.0f ps" $skew $corner $limit_ps]
