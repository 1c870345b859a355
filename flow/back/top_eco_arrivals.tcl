# Late arrivals of the rising core clock, flat with the routed slices, at one corner: at every
# register clock pin of the top and the slices (the memories left out) and at the input of each
# delay buffer of the top's clock tree. top_eco_cells.tcl runs it at SS and at FF to choose the
# delay that the top's early branches take, and again after its route to report the span.
# Prints "ARRIVAL ps pin" lines and a count; a register without an arrival fails.
source scripts/own/flat_design.tcl

set pins [register_clock_pins]
set arrivals [clock_arrivals $pins core_clk]
set register_domain [clock_arrivals $pins reg_clk]
set missing 0
foreach pin $pins {
  if {![dict exists $arrivals $pin] && ![dict exists $register_domain $pin]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing register clock pins have no core_clk arrival at $corner"
}
dict for {pin times} $arrivals {
  puts [format "ARRIVAL %.2f %s" [expr {[dict get $times max] * 1e12}] [get_full_name $pin]]
}
set delay_pins [get_pins -quiet clock_delay_*/A]
set delays [clock_arrivals $delay_pins core_clk]
dict for {pin times} $delays {
  puts [format "ARRIVAL %.2f %s" [expr {[dict get $times max] * 1e12}] [get_full_name $pin]]
}
puts "arrivals: [dict size $arrivals] registers, [dict size $delays] delay buffers, at $corner"
