source flow/pnr/settings.tcl
read_db $::env(OUT)/5_3_fill.odb
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/timing.tcl
source flow/pnr/checks.tcl
source flow/back/top_report.tcl

# ECO on the routed and filled top: the last misses of the final stage mended by threshold
# swaps alone. A cell's three flavours (LVT, RVT, SLVT) share the footprint and pin shapes and
# differ only in the threshold layers, so no cell moves and no wire changes. Five steps:
#   1. core-clock skew: clock cells above registers clocked too early take a slower flavour
#   2. setup on the paths from input ports, short of the margin that flat timing needs
#   3. hold: cells on short paths take a slower flavour
#   4. slew: drivers over the limit take a faster flavour
#   5. flat hold with the routed slices: a slower cell on the path, or an earlier capture clock
# Each swap is timed at once and taken back when it breaks a limit elsewhere.

# The parasitics come from a session of their own: extraction drops the router's patches from the
# database in memory, and the first form of this stage, which extracted here and then wrote the
# database, gave a GDS that lacked three M2 shapes of the database (sign-off's lvs, gds/wires).
# The wires do not change below, so the extracted parasitics stand for the whole stage.
rename_nets_apart eco
set eco $::env(OUT)/5_4_eco
exec openroad -no_init -threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}] -exit flow/back/top_eco_extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $eco.spef
read_spef -corner fast $eco.spef
report_core_clock
report_stage "eco before"

# Constraints read again after a step. The port budgets count from the register nearest the mean
# clock arrival, chosen when the constraints are read, as sign-off reads them on the final
# netlist; and after threshold swaps in one session the timer read setup 4.6 ns short on paths
# that met in a fresh session (route_top_02).
proc reread_constraints {step} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(SDC)} message]
  set messages [sta::redirect_string_end]
  if {$failed || [regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $messages]} {
    puts -nonewline $messages
    error "constraints read again after $step: $message"
  }
  report_stage "eco $step"
}
set slower {SL L L R R R}
set faster {R L L SL SL SL}
set swaps {}

# One threshold step slower or faster for a cell (an OpenSTA instance); 0 where there is none.
proc swap_cell {cell direction reason} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $name -> base old]} {
    return 0
  }
  set new [dict get [expr {$direction eq "slower" ? $::slower : $::faster}] $old]
  if {$new eq $old} {
    return 0
  }
  set lib_cell [lindex [get_lib_cells -quiet */$base$new] 0]
  if {$lib_cell eq ""} {
    return 0
  }
  replace_cell $cell $lib_cell
  lappend ::swaps [list $cell [lindex [get_lib_cells */$name] 0] $name $base$new $reason]
  return 1
}

proc undo_swap {} {
  lassign [lindex $::swaps end] cell old_cell
  replace_cell $cell $old_cell
  set ::swaps [lrange $::swaps 0 end-1]
}

proc sequential {cell} {
  return [[[sta::sta_to_db_inst $cell] getMaster] isSequential]
}

# worst slack in ps over a list of pins, at one side
proc pins_slack {pins side} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_$side]
    if {$slack ne "" && $slack < 1e10} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

# --- 1. core-clock skew -------------------------------------------------------------------
# The span is the final stage's flat estimate: the top's registers and each slice's pin plus the
# slice view's clock path. It reads above flat timing (107.4 and 115.9 ps at SS and FF on
# route_top_02, against 102.9 and 106.8 there), so the limit is taken as it stands. Registers
# clocked before the window (the latest arrival less the limit) are raised: a clock buffer or
# gate whose registers all lie early enough takes a slower flavour, from the top of the tree down.
set skew_limit 100.0
set hold_floor 3.0
set setup_floor 10.0

# The top's clock tree below the clock port: each buffer, inverter or gate with its loads. A cell
# above a slice or above logic in the clock path is left out: route_top_02's first ECO slowed
# the chain above the middle gates, which in test mode also clocks the register domain through
# its test mux, and flat shift timing then missed hold by 21.5 ps at SS on the register port.
set register_clock_pins {}
foreach pin [sta::all_registers -clock_pins -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne "txc_slice"} {
    dict set register_clock_pins [get_full_name $pin] $pin
  }
}
set tree_children {}
set tree_registers {}
set tree_slices {}
proc walk_tree {cell} {
  set name [get_full_name $cell]
  set children {}
  set registers {}
  set slices 0
  set output [get_pins -of_objects $cell -filter "direction == output"]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    set ref [get_property $load_cell ref_name]
    if {$ref eq "txc_slice"} {
      set slices 1
    } elseif {[dict exists $::register_clock_pins [get_full_name $load]]} {
      lappend registers $load
    } elseif {[regexp {^(BUF|INV|ICG|HB)} $ref] && [get_property $load direction] eq "input"} {
      walk_tree $load_cell
      lappend children $load_cell
      lappend registers {*}[dict get $::tree_registers [get_full_name $load_cell]]
      set slices [expr {$slices || [dict get $::tree_slices [get_full_name $load_cell]]}]
    } else {
      # Any other cell is logic on the clock path, such as the register domain's test mux,
      # whose registers this mode does not time: the cells above it stay as they are.
      set slices 1
    }
  }
  dict set ::tree_children $name $children
  dict set ::tree_registers $name $registers
  dict set ::tree_slices $name $slices
}
set tree_roots {}
foreach load [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  set cell [get_cells -of_objects $load]
  if {[regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
    walk_tree $cell
    lappend tree_roots $cell
  }
}
puts "stage eco skew: [dict size $tree_children] clock cells above [dict size $register_clock_pins] register clock pins"

# inputs (gating checks included) and outputs of the registers and gates below a tree cell
proc subtree_pins {cell} {
  set data {}
  set outputs {}
  set cells [list $cell]
  foreach pin [dict get $::tree_registers [get_full_name $cell]] {
    lappend cells [get_cells -of_objects $pin]
  }
  foreach child [dict get $::tree_children [get_full_name $cell]] {
    if {[string match ICG* [get_property $child ref_name]]} {
      lappend data {*}[get_pins -quiet -of_objects $child -filter "direction == input && name != CLK"]
    }
  }
  foreach register [lrange $cells 1 end] {
    foreach pin [get_pins -of_objects $register] {
      set name [get_property $pin lib_pin_name]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs $pin
      } elseif {$name ne "CLK"} {
        lappend data $pin
      }
    }
  }
  return [list $data $outputs]
}

# latest rising arrival per corner at every register below a tree cell: {corner {low high}}
proc subtree_range {cell arrivals} {
  set range {}
  foreach pin [dict get $::tree_registers [get_full_name $cell]] {
    dict for {corner time} [dict get $arrivals [get_full_name $pin]] {
      if {![dict exists $range $corner]} {
        dict set range $corner [list $time $time]
      } else {
        lassign [dict get $range $corner] low high
        dict set range $corner [list [expr {min($low, $time)}] [expr {max($high, $time)}]]
      }
    }
  }
  return $range
}

# A cell whose registers all stay below the latest arrival less a step, and some lie before the
# window, is raised; where it cannot be, its children are tried.
set skew_step 8.0
proc raise_subtree {cell arrivals window span} {
  set name [get_full_name $cell]
  if {[dict get $::tree_slices $name] || ![llength [dict get $::tree_registers $name]]} {
    set raised 0
    foreach child [dict get $::tree_children $name] {
      incr raised [raise_subtree $child $arrivals $window $span]
    }
    return $raised
  }
  set range [subtree_range $cell $arrivals]
  set early 0
  set room 1
  dict for {corner bounds} $range {
    lassign $bounds low high
    if {$low < [dict get $window $corner]} {
      set early 1
    }
    if {$high + $::skew_step > [lindex [dict get $span $corner] 1]} {
      set room 0
    }
  }
  if {!$early} {
    return 0
  }
  if {$room} {
    lassign [subtree_pins $cell] data outputs
    set setup_before [pins_slack $outputs max]
    if {[swap_cell $cell slower "skew"]} {
      set hold_after [pins_slack $data min]
      set setup_after [pins_slack $outputs max]
      if {$hold_after >= $::hold_floor && ($setup_after >= $::setup_floor || $setup_after >= $setup_before)} {
        return 1
      }
      undo_swap
    }
  }
  set raised 0
  foreach child [dict get $::tree_children $name] {
    incr raised [raise_subtree $child $arrivals $window $span]
  }
  return $raised
}

for {set round 1} {$round <= 12} {incr round} {
  set span [core_clock_span]
  set window {}
  set over 0
  dict for {corner range} $span {
    lassign $range low high
    dict set window $corner [expr {$high - $skew_limit}]
    puts [format "stage eco skew: round %d, %s span %.1f to %.1f ps, %.1f ps" $round $corner $low $high [expr {$high - $low}]]
    if {$high - $low > $skew_limit} {
      set over 1
    }
  }
  if {!$over} {
    break
  }
  set arrivals {}
  dict for {name pin} $register_clock_pins {
    dict set arrivals $name [pin_rise_arrivals core_clk $pin]
  }
  set raised 0
  foreach root $tree_roots {
    incr raised [raise_subtree $root $arrivals $window $span]
  }
  puts "stage eco skew: round $round, $raised clock cells slower"
  if {!$raised} {
    break
  }
}

reread_constraints skew

# --- 2. setup on the paths from input ports ------------------------------------------------
# Port budgets count from the mean clock arrival at the registers. Flat, the slices' registers
# join that mean and move it later than the top's own: route_slice_08 with route_top_02 read an
# input path -3.7 ps short flat that had 16.3 ps here. The inputs' paths keep this margin.
set input_margin 25.0
for {set round 1} {$round <= 6} {incr round} {
  set swapped 0
  # the paths' pins are read before any swap, which frees the paths
  set paths [lmap path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -corner slow \
      -group_path_count 1000 -endpoint_path_count 1 -slack_max $input_margin] {
    lreverse [lmap point [get_property $path points] {get_property $point pin}]
  }]
  foreach path $paths {
    foreach pin $path {
      if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {[string match hold* [get_full_name $cell]] || [sequential $cell]} {
        continue
      }
      set hold_before [get_property $pin slack_min]
      if {![swap_cell $cell faster "input setup"]} {
        continue
      }
      if {[get_property $pin slack_min] < max($hold_floor, min($hold_before, 10.0))} {
        undo_swap
        continue
      }
      incr swapped
      break
    }
  }
  puts "stage eco input setup: round $round, $swapped cells faster"
  reread_constraints "input setup round $round"
  if {!$swapped} {
    break
  }
}

# --- 3. hold ---------------------------------------------------------------------------------
set hold_margin 2.0
for {set round 1} {$round <= 8} {incr round} {
  set swapped 0
  foreach corner {fast slow} {
    set paths [lmap path [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $hold_margin] {
      lreverse [lmap point [get_property $path points] {get_property $point pin}]
    }]
    foreach path $paths {
      foreach pin $path {
        if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} {
          continue
        }
        # the launching register too: a slower one has a later output on all its paths
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] eq "txc_slice"} {
          continue
        }
        if {[get_property $pin slack_max] < $setup_floor + 10.0} {
          continue
        }
        if {![swap_cell $cell slower "hold"]} {
          continue
        }
        if {[get_property $pin slack_max] < $setup_floor} {
          undo_swap
          continue
        }
        incr swapped
        break
      }
    }
  }
  puts "stage eco hold: round $round, $swapped cells slower"
  reread_constraints "hold round $round"
  if {!$swapped} {
    break
  }
}

# --- 4. slew -----------------------------------------------------------------------------------
for {set round 1} {$round <= 4} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set swapped 0
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $report] {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "stage eco slew: $name not found"
      continue
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    set cell [get_cells -of_objects $pin]
    set hold_before [get_property $pin slack_min]
    if {![swap_cell $cell faster "slew"]} {
      puts "stage eco slew: $name has no faster flavour"
      continue
    }
    if {[get_property $pin slack_min] < min($hold_before, $hold_floor)} {
      undo_swap
      puts "stage eco slew: $name kept for its hold slack"
      continue
    }
    incr swapped
  }
  puts "stage eco slew: round $round, $swapped drivers faster"
  if {!$swapped} {
    break
  }
}

# --- 5. flat hold ------------------------------------------------------------------------------
# The top alone cannot see hold on the slices' output paths (top_eco_flat.tcl). The database as it
# stands is written as a netlist and timed flat with the routed slices, in every mode at both
# corners; each path short of the margin gets a slower cell at the top, or,
# where the path has no top cell, an earlier clock at the capturing register's clock buffer.
set flat_margin 2.0
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
proc flat_hold_paths {round} {
  global eco physical flat_margin
  write_verilog -remove_cells $physical $eco.flat.v
  set jobs {}
  foreach mode {func shift capture bist} {
    foreach corner {slow fast} {
      set log $eco.flat_${mode}_$corner.log
      lappend jobs [list $mode $corner $log]
    }
  }
  set script {}
  foreach job $jobs {
    lassign $job mode corner log
    append script "FLAT_SDC=sdc/txc_top/$mode.sdc FLAT_CORNER=$corner sta -no_init -no_splash -threads 2 -exit      flow/back/top_eco_flat.tcl > $log 2>&1 & "
  }
  append script "wait"
  set ::env(FLAT_TOP_NETLIST) $eco.flat.v
  set ::env(FLAT_TOP_SPEF) $eco.spef
  set ::env(FLAT_SLICE_NETLIST) $::env(SLICE_FINAL).v
  set ::env(FLAT_SLICE_SPEF) $::env(SLICE_FINAL).spef
  set ::env(FLAT_HOLD_MARGIN) $flat_margin
  exec sh -c $script
  set paths {}
  foreach job $jobs {
    lassign $job mode corner log
    set text [read [open $log]]
    if {![regexp -line {^flat hold: (\d+) endpoints} $text -> count]} {
      error "flat hold in $mode at $corner did not run, see $log"
    }
    puts "stage eco flat hold: round $round, $mode at $corner, $count endpoints below $flat_margin ps"
    foreach {line slack pins} [regexp -all -inline -line {^FLATHOLD (\S+) (.*)$} $text] {
      puts "  $slack [lindex $pins 0]"
      lappend paths $pins
    }
  }
  return $paths
}
# a cell of the top on the path, from the endpoint back, or else a clock cell above the capturing
# register, as long as setup keeps its floor
proc mend_flat_hold {pins} {
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {![llength $cell] || [get_property $cell ref_name] eq "txc_slice"} {
      continue
    }
    if {[get_property $pin slack_max] < $::setup_floor + 10.0} {
      continue
    }
    if {![swap_cell $cell slower "flat hold"]} {
      continue
    }
    if {[get_property $pin slack_max] < $::setup_floor} {
      undo_swap
      continue
    }
    return 1
  }
  set end [get_pins -quiet [lindex $pins 0]]
  if {![llength $end]} {
    return 0
  }
  set clock [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "lib_pin_name == CLK"]
  if {![llength $clock]} {
    return 0
  }
  # up the capturing register's clock path, four cells at most, while the cell clocks no slice and
  # no logic; an earlier edge there must keep the floors and not widen the skew span
  set cell [clock_driver $clock]
  for {set level 0} {$level < 4 && $cell ne ""} {incr level} {
    set name [get_full_name $cell]
    if {![dict exists $::tree_slices $name] || [dict get $::tree_slices $name]} {
      return 0
    }
    if {[clock_earlier $cell]} {
      return 1
    }
    set input {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {A CLK}} {
        set input $pin
      }
    }
    set cell [expr {[llength $input] ? [clock_driver $input] : ""}]
  }
  return 0
}

# the cell that drives a pin's net, or {} where none does
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if {![llength $driver]} {
    return {}
  }
  return [get_cells -of_objects $driver]
}

# a clock cell one step faster; an earlier edge takes setup slack from its registers' inputs and
# hold slack from their outputs
proc clock_earlier {cell} {
  lassign [subtree_pins $cell] data outputs
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend data {*}[get_pins -quiet -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  }
  set span_before [core_clock_span]
  if {![swap_cell $cell faster "flat hold"]} {
    return 0
  }
  set wider 0
  dict for {corner range} [core_clock_span] {
    lassign $range low high
    lassign [dict get $span_before $corner] low_before high_before
    if {$high - $low > max($::skew_limit, $high_before - $low_before) + 0.05} {
      set wider 1
    }
  }
  if {$wider || [pins_slack $data max] < $::setup_floor || [pins_slack $outputs min] < $::hold_floor} {
    undo_swap
    return 0
  }
  return 1
}
for {set round 1} {$round <= 3} {incr round} {
  set paths [flat_hold_paths $round]
  if {![llength $paths]} {
    break
  }
  set mended 0
  foreach pins $paths {
    incr mended [mend_flat_hold $pins]
  }
  puts "stage eco flat hold: round $round, $mended of [llength $paths] paths given a swap"
  reread_constraints "flat hold round $round"
  if {!$mended} {
    break
  }
}

foreach swap $swaps {
  lassign $swap cell old_cell old new reason
  puts "stage eco swap: [get_full_name $cell] $old to $new for $reason"
}
puts "stage eco: [llength $swaps] cells swapped"
report_core_clock
reread_constraints after
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Nothing moved or changed shape: placement and supplies stand as the fill stage left them.
check_placement -verbose
check_supply_pins
write_db $eco.odb
