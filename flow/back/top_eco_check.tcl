# One mode of the top alone at one corner, timed as sign-off times it: one corner loaded, and the
# parasitics read before the constraints. The port budgets count from the register nearest the
# mean clock arrival (at_mean_arrival), which is chosen when the constraints are read, so a
# session that reads them before its parasitics, or with both corners loaded, picks another
# register. On route_top_04 the final stage's session (both corners, constraints first) chose
# u_merge.g_queue[5].u_queue.g_entry[2].event_data[0]_reg and read hold +9.9 ps at FF, where
# sign-off chose g_picker[1].u_picker.lane0_data[26]_reg and read -4.7 ps on the same parasitics.
# top_eco_cells.tcl runs this for each mode and corner. Prints every endpoint short of the
# margins, and every pin over its slew limit; with ECO_SETUP_PATH_MARGIN set, the pins of each setup
# path short of it as well.
source flow/pnr/settings.tcl
foreach name {ECO_DB ECO_SPEF SDC CORNER ECO_HOLD_MARGIN ECO_SETUP_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source flow/pnr/platform.tcl
if {[dict size $corners] != 1} {
  error "the check loads one corner, not [dict keys $corners]"
}
read_spef $::env(ECO_SPEF)
source flow/pnr/timing.tcl

foreach {side delay margin} [list hold min $::env(ECO_HOLD_MARGIN) setup max $::env(ECO_SETUP_MARGIN)] {
  set count 0
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set slack [get_property $path slack]
    puts "TOP[string toupper $side] $slack [get_full_name [get_property $path endpoint]]"
    # a setup path short of the path margin with its pins, endpoint first, for faster cells on it
    if {$side eq "setup" && [info exists ::env(ECO_SETUP_PATH_MARGIN)] && $slack < $::env(ECO_SETUP_PATH_MARGIN)} {
      set pins [lmap point [get_property $path points] {get_full_name [get_property $point pin]}]
      puts "TOPSETUPPATH $slack [lreverse $pins]"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    incr count
  }
  puts "top $side: $count endpoints below $margin ps, worst [expr {$worst eq "" ? "none" : $worst}]"
}
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
set count 0
foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
  puts "TOPSLEW $name"
  incr count
}
puts "top slew: $count pins over their limit"
