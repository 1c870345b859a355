# Flat hold of the top's ECO database with the routed slices: every path short of the margin, as
# its slack and its pins from endpoint to startpoint. top_eco.tcl runs it for each mode and
# corner. The slice's Liberty views give each output one clock-to-output arc, the late one, so
# the top alone reads a slice's outputs up to 64 ps late on hold paths (route_top_02: 68.8 ps of
# slack there, -0.5 ps flat).
source scripts/own/flat_design.tcl

set margin $::env(FLAT_HOLD_MARGIN)
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
  puts "FLATHOLD [get_property $path slack] [lreverse $pins]"
  incr count
}
puts "flat hold: $count endpoints below $margin ps"
