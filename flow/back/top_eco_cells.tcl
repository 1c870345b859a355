source flow/pnr/settings.tcl
read_db $::env(OUT)/5_4_eco.odb
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl

# ECO with new cells on the routed top, after the threshold-swap ECO (top_eco.tcl), which had no
# slower flavour left on the last hold paths and no faster driver for the last slew pin
# (route_top_04). The stage:
#   1. times the database as sign-off does, each mode at each corner in a session of its own
#      (top_eco_check.tcl), the top alone and flat with the routed slices (top_eco_flat.tcl)
#   2. puts hold buffers in front of each endpoint short of the hold margin, as many as its hold
#      needs and its setup slack allows, and a buffer halfway along each net whose load is over
#      its slew limit
#   3. places the new cells with every other cell locked, and routes the changed nets again,
#      incrementally, global route then detailed route
#   4. times the routed result again, as in 1, and reports what is left
# The parasitics after the route come from a session of its own, as extraction drops the router's
# patches from the database in memory.

set eco $::env(OUT)/5_5_eco_cells
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
# Hold buffer and its delay under the least load, conservative at both corners (route_top_04:
# 11.3 to 11.7 ps at FF between hold buffers); the setup side counts 25 ps a buffer at SS.
set hold_cell BUFx2_ASAP7_75t_R
set hold_delay(fast) 10.0
set hold_delay(slow) 25.0
set slew_cell BUFx4f_ASAP7_75t_L
# Margins: sign-off's hold slack must be positive at the top alone; the flat check counts from
# 0 as well. The route of the new cells moves their neighbours' wires by a few ps.
set hold_target 4.0
set setup_floor 10.0
set modes {func bist shift capture}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

proc run_jobs {commands} {
  exec sh -c "[join [lmap command $commands {string cat $command " & "}] ""]wait"
}

# timing of the database $db with parasitics $spef (top) and $flat_spef (stitched); returns
# {hold {endpoint slack} setup {endpoint slack} slew {pins}}, the worst over modes and corners
proc timing_round {label db spef flat_spef netlist} {
  global eco modes hold_target setup_floor
  set commands {}
  set logs {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set log $eco.${label}_top_${mode}_$corner.log
      lappend commands "FLOW_THREADS=1 ECO_DB=$db ECO_SPEF=$spef SDC=sdc/txc_top/$mode.sdc CORNER=$corner\
        ECO_HOLD_MARGIN=$hold_target ECO_SETUP_MARGIN=[expr {$setup_floor + 60.0}]\
        openroad -no_init -threads 1 -exit flow/back/top_eco_check.tcl > $log 2>&1"
      lappend logs [list top $mode $corner $log]
    }
  }
  run_jobs $commands
  set commands {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set log $eco.${label}_flat_${mode}_$corner.log
      lappend commands "FLAT_SDC=sdc/txc_top/$mode.sdc FLAT_CORNER=$corner FLAT_MARGIN=$hold_target\
        FLAT_TOP_NETLIST=$netlist FLAT_SLICE_NETLIST=$::env(SLICE_FINAL).v FLAT_SPEF=$flat_spef\
        sta -no_init -no_splash -threads 1 -exit flow/back/top_eco_flat.tcl > $log 2>&1"
      lappend logs [list flat $mode $corner $log]
    }
  }
  run_jobs $commands
  set result {hold {} setup {} slew {}}
  foreach entry $logs {
    lassign $entry level mode corner log
    set text [read [open $log]]
    set prefix [expr {$level eq "top" ? "TOP" : "FLAT"}]
    foreach side {hold setup} {
      set summary [expr {$level eq "top" ? "^top $side: (\\d+) endpoints.*\$" : "^flat $side: (\\d+) endpoints.*\$"}]
      if {![regexp -line $summary $text line]} {
        error "$level $side in $mode at $corner did not run, see $log"
      }
      puts "stage eco cells $label: $level $mode $corner: [string range $line [string length "$level "] end]"
      foreach {line slack pins} [regexp -all -inline -line "^$prefix[string toupper $side] (\\S+) (.*)\$" $text] {
        set end [lindex $pins 0]
        # the flat run names the slice's own pins; only the top's cells are edited here
        if {$level eq "flat" && [llength [split $end /]] > 2} {
          continue
        }
        if {$side eq "setup" && $slack >= $setup_floor + 60.0} {
          continue
        }
        if {![dict exists $result $side $end] || $slack < [dict get $result $side $end]} {
          dict set result $side $end $slack
        }
      }
    }
    if {$level eq "top"} {
      if {![regexp -line {^top slew: (\d+) pins} $text]} {
        error "top slew in $mode at $corner did not run, see $log"
      }
      foreach {line pin} [regexp -all -inline -line {^TOPSLEW (\S+)$} $text] {
        if {$pin ni [dict get $result slew]} {
          dict lappend result slew $pin
        }
      }
    }
  }
  return $result
}

proc extract {db spef} {
  global threads
  exec env ECO_DB=$db ECO_SPEF=$spef openroad -no_init -threads $threads -exit flow/back/top_eco_cells_extract.tcl \
    >@ stdout 2>@ stderr
}

proc stitch {spef flat_spef} {
  if {[catch {exec python3 scripts/own/stitch_spef.py --top $spef --block $::env(SLICE_FINAL).spef \
      --out $flat_spef} result]} {
    error "stitching the flat parasitics: $result"
  }
  puts "stage eco cells $result"
}

# the odb net and its sta name of an endpoint: a pin of a cell, or a port
proc endpoint_net {end} {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $end]
  if {[llength $pin]} {
    return [list $pin [get_nets -of_objects $pin]]
  }
  set port [get_ports -quiet $end]
  if {[llength $port]} {
    set bterm [$block findBTerm $end]
    return [list $port [get_nets [[$bterm getNet] getName]]]
  }
  error "endpoint $end not found"
}

set added {}
set touched {}
# a chain of count hold buffers driving the endpoint
proc add_hold_buffers {end count} {
  global hold_cell added touched
  for {set i 0} {$i < $count} {incr i} {
    lassign [endpoint_net $end] load net
    lappend touched [sta::sta_to_db_net $net]
    set cell [insert_buffer -buffer_cell $hold_cell -net $net -load_pins $load -buffer_name hold_eco_ \
      -net_name hold_eco_net_]
    lappend added [get_full_name $cell]
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
  }
}

# a buffer halfway between the driver and the load over its slew limit
proc add_slew_buffer {name} {
  global slew_cell added touched
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set block [ord::get_db_block]
  set points {}
  foreach end [list $driver $pin] {
    set iterm [$block findITerm [get_full_name $end]]
    lappend points [$iterm getAvgXY]
  }
  lassign [lindex $points 0] ok x0 y0
  lassign [lindex $points 1] ok x1 y1
  set dbu [$block getDbUnitsPerMicron]
  set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  lappend touched [sta::sta_to_db_net $net]
  set cell [insert_buffer -buffer_cell $slew_cell -net $net -load_pins $pin -location $location \
    -buffer_name slew_eco_ -net_name slew_eco_net_]
  lappend added [get_full_name $cell]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
  puts "stage eco cells: $slew_cell [get_full_name $cell] at $location for $name"
}

# The router stopped twice in its third pass with DRT-1231 (a pin without access point) on the
# scan-enable pins of two registers that the ECO had not touched, u_coalescer.entry_count[187]_reg
# and u_merge.g_queue[2].u_queue.g_entry[0].event_data[18]_reg, once with only the changed nets
# taken up and once with the nets of every cell within 0.5 um of a new cell as well (1,075
# wires). It computes pin access where it has to route, so a routed net that it rips up later can
# find its pin without one. The scan-enable nets are constant in every mode that sign-off times,
# so their wires are taken up and routed again from the start; should the router still stop on
# a pin, the nets of the pins it names are taken up and it runs once more.
proc scan_enable_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets $net 1
    }
  }
  puts "stage eco cells: [dict size $nets] scan-enable nets"
  return [dict keys $nets]
}

# the nets of the pins that the router named in this stage's log with DRT-1231
proc pins_without_access {} {
  set log $::env(OUT)/5_5_eco_cells.log
  if {![file exists $log]} {
    error "the router stopped and $log, which names its pins, does not exist"
  }
  set block [ord::get_db_block]
  set nets {}
  foreach {line inst pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+)/(\S+) does not have access point} \
      [read [open $log]]] {
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
      error "DRT-1231 names $inst/$pin, which is not in the database"
    }
    set net [[$found findITerm $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

proc take_up {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {$net eq "NULL"} {
      error "a net of the ECO has no database net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# the new cells placed among locked neighbours, and the changed nets routed again
proc place_and_route {round} {
  global added touched eco
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set destroyed [take_up [concat $touched [scan_enable_nets]]]
  puts "stage eco cells: round $round, [llength $added] cells placed, $destroyed wires taken up"
  global_route -end_incremental -congestion_report_file $eco.round${round}_congestion.rpt
  if {[catch {detailed_route -output_drc $eco.round${round}_drc.rpt -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} {
      error $message
    }
    set nets [pins_without_access]
    puts "stage eco cells: round $round, the router stopped on pins without access point;\
      [take_up $nets] of their [llength $nets] nets taken up, routing again"
    detailed_route -output_drc $eco.round${round}_drc.rpt -verbose 1
  }
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $eco.round${round}_drc.rpt]]]]
  puts "stage eco cells: round $round, detailed route: $violations violations"
  if {$violations} {
    error "the ECO route left $violations violations"
  }
}

# the global route's settings (top_global_route.tcl); detailed routing takes the same layers
set_routing_layers -signal $min_routing_layer-$routing_layer($design) -clock M3-$routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$routing_layer($design) 0.25
if {![grt::have_routes]} {
  error "5_4_eco.odb holds no global route"
}
set db $::env(OUT)/5_4_eco.odb
set spef $::env(OUT)/5_4_eco.spef
set all_added {}
# One round of edits, since each detailed route of the whole top takes about an hour whatever the
# size of the change, and a second timing that only reports.
for {set round 1} {$round <= 2} {incr round} {
  set netlist $eco.round$round.v
  write_verilog -remove_cells $physical $netlist
  set flat_spef $eco.round$round.flat.spef
  stitch $spef $flat_spef
  set timing [timing_round round$round $db $spef $flat_spef $netlist]
  set hold [dict get $timing hold]
  set setup [dict get $timing setup]
  set slew [dict get $timing slew]
  puts "stage eco cells: round $round, [dict size $hold] hold endpoints below $hold_target ps,\
    [llength $slew] slew pins"
  if {![dict size $hold] && ![llength $slew]} {
    break
  }
  if {$round == 2} {
    dict for {end slack} $hold {
      puts [format "stage eco cells: left short of hold: %s %.1f ps" $end $slack]
    }
    foreach pin $slew {
      puts "stage eco cells: left over its slew limit: $pin"
    }
    break
  }
  set added {}
  set touched {}
  remove_fillers
  global_route -start_incremental
  dict for {end slack} $hold {
    set count [expr {int(ceil(($hold_target - $slack) / $hold_delay(fast)))}]
    set room [expr {[dict exists $setup $end] ? [dict get $setup $end] - $setup_floor : 1e9}]
    set allowed [expr {max(0, int(floor($room / $hold_delay(slow))))}]
    if {$count > $allowed} {
      puts "stage eco cells: $end needs $count hold buffers, its setup slack $room ps over the floor allows $allowed"
      set count $allowed
    }
    if {$count} {
      add_hold_buffers $end $count
      puts [format "stage eco cells: %s, hold %.1f ps, %d hold buffers" $end $slack $count]
    }
  }
  foreach pin $slew {
    add_slew_buffer $pin
  }
  if {![llength $added]} {
    global_route -end_incremental
    filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
    puts "stage eco cells: round $round, no cell could be added"
    break
  }
  place_and_route $round
  lappend all_added {*}$added
  filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
  check_placement -verbose
  global_connect
  check_supply_pins
  set db $eco.round$round.odb
  write_db $db
  set spef $eco.round$round.spef
  extract $db $spef
}
puts "stage eco cells: [llength $all_added] cells added"
foreach name $all_added {
  set inst [[ord::get_db_block] findInst $name]
  puts "stage eco cells add: $name [[$inst getMaster] getName]"
}
check_placement -verbose
check_supply_pins
write_db $eco.odb
