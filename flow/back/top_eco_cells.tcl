source flow/pnr/settings.tcl
# A round that was routed and extracted leaves a resume file beside its database, holding the
# stage's input hash (5_5_eco_cells.hash, written by mk/back_top.mk). A session that finds the
# last such round whose resume file matches the present hash goes on from that round's database
# instead of routing the earlier rounds again; each round reroutes for about 40 minutes.
set eco_key [read [open $::env(OUT)/5_5_eco_cells.hash]]
set resume_round 0
foreach round {3 2 1} {
  set base $::env(OUT)/5_5_eco_cells.round$round
  if {[file exists $base.resume] && [file exists $base.odb] && [file exists $base.spef]
      && [read [open $base.resume]] eq $eco_key} {
    set resume_round $round
    break
  }
}
if {$resume_round} {
  read_db $::env(OUT)/5_5_eco_cells.round$resume_round.odb
  puts "stage eco cells: resumed after round $resume_round from its routed database"
} else {
  read_db $::env(OUT)/5_4_eco.odb
}
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl

# ECO with new cells on the routed top, after the threshold-swap ECO (top_eco.tcl), which had no
# slower flavour left on the last hold paths and no faster driver for the last slew pin
# (route_top_04). The stage:
#   1. measures the core clock's arrivals flat at SS and at FF (top_eco_arrivals.tcl) and puts
#      delay buffers behind the roots of the top's register groups and in front of the slices'
#      clock pins, as many as bring the span of all registers of the top and the slices under
#      the skew target at both corners
#   2. times the database as sign-off does, each mode at each corner in a session of its own
#      (top_eco_check.tcl), the top alone and flat with the routed slices (top_eco_flat.tcl), and
#      gives each cell of a setup path short of the floor its fastest flavour, then times again
#   3. puts hold buffers in front of each endpoint short of the hold margin, as many as its hold
#      needs and its setup slack allows (for a flat path that ends inside a slice, in front of the
#      slice's input pin on the path), and a buffer halfway along each net whose load is over
#      its slew limit
#   4. places the new cells with every other cell locked, routes the changed nets again globally,
#      then takes up every wire and routes the whole top in detail from the guides
#   5. times the routed result again, as in 2, measures the arrivals as in 1, and reports what
#      is left
# The parasitics after the route come from a session of its own, as extraction drops the router's
# patches from the database in memory.

set eco $::env(OUT)/5_5_eco_cells
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
# Hold buffer and its delay under the least load, conservative at both corners (route_top_04:
# 11.3 to 11.7 ps at FF between hold buffers); the setup side counts 25 ps a buffer at SS.
set hold_cell BUFx2_ASAP7_75t_R
set hold_delay(fast) 10.0
set hold_delay(slow) 25.0
# what a hold buffer is counted to add to hold, by corner: the least at FF, and at SS that
# times the ratio of 1.6 between the corners' cell delays
set hold_gain(fast) 10.0
set hold_gain(slow) 16.0
set slew_cell BUFx4f_ASAP7_75t_L
# Margins: sign-off's hold slack must be positive at the top alone; the flat check counts from
# 0 as well. The route of the new cells moves their neighbours' wires by a few ps, and by more at
# SS, where every delay is 1.7 times longer: route_top_06's route took 7.6 ps at SS from an input
# of the mid region, 3.5 of them from its launching branch, and left it at -3.6 ps.
set hold_target(fast) 4.0
set hold_target(slow) 8.0
# Buffers are counted for 1 ps over the margin: route_top_10's second round routed one hold
# buffer and 255 scan-enable nets again, and a neighbour of that buffer, which had met the margin,
# came out at 3.997 ps.
set hold_route_allowance 1.0
set setup_floor 10.0
set modes {func bist shift capture}
# Core-clock skew over all registers of the top and the slices is limited to 100 ps (Alpamayo-TXC
# specification, Budgets). The tree balances the top's branches by whole delay buffers at SS
# (top_cts.tcl); delay buffers are 1.7 times slower at SS than at FF, the slices' wire-heavy
# paths 1.4 times, so that route_top_05 read 84.5 ps flat at SS and 118.5 at FF, its earliest
# registers those of the mid region, behind ten delay buffers; and the routed trunk spreads the
# slices' clock pins by about 35 ps (route_top_04: 362.0 to 397.1 ps at SS before its ECO, 154.3 ps
# of span at SS and 148.7 at FF). Each register group of the top (the group roots of the tree,
# root_flops_* and root_gates_*) and each slice can take delay buffers of the delay chains' cell,
# at most six: behind the group's root, or between the trunk's last buffer and the slice's pin.
# The span is brought under a target that leaves room for the route. route_top_08 chose for 95 ps
# (43 buffers, predicted 94.9 ps at SS and 92.7 at FF) and read 95.4 and 92.3 after its route; on
# the same arrivals the choice below reaches 81.9 and 83.4 ps predicted for 85 ps, with 61 buffers.
set skew_target 85.0
set skew_cell BUFx12_ASAP7_75t_L
set skew_max_buffers 6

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

# The slice's input pin on a flat path that ends inside a slice (pins from the endpoint back):
# the slice's one pin on the net that the path's last pin at the top drives; {} where there is
# none, as on a path that starts inside the slice.
proc slice_input_pin {pins} {
  set block [ord::get_db_block]
  set slice [lindex [split [lindex $pins 0] /] 0]
  set slice_inst [$block findInst $slice]
  if {$slice_inst eq "NULL" || [[$slice_inst getMaster] getName] ne "txc_slice"} {
    return {}
  }
  foreach name $pins {
    set parts [split [string map {\\ ""} $name] /]
    if {[llength $parts] != 2 || [lindex $parts 0] eq $slice} {
      continue
    }
    set inst [$block findInst [lindex $parts 0]]
    if {$inst eq "NULL"} {
      return {}
    }
    set iterm [$inst findITerm [lindex $parts 1]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      return {}
    }
    set found {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] eq $slice_inst && [$load isInputSignal]} {
        lappend found $slice/[[$load getMTerm] getName]
      }
    }
    return [expr {[llength $found] == 1 ? [lindex $found 0] : ""}]
  }
  return {}
}

# timing of the database $db with parasitics $spef (top) and $flat_spef (stitched); returns
# {hold {endpoint slack} need {endpoint buffers} setup {endpoint slack} slew {pins} setup_paths
# {pins ...}}: the worst slack over modes and corners, and the hold buffers that the worst corner
# needs for its margin
proc timing_round {label db spef flat_spef netlist} {
  global eco modes hold_target hold_gain hold_route_allowance setup_floor
  set commands {}
  set logs {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set log $eco.${label}_top_${mode}_$corner.log
      lappend commands "FLOW_THREADS=1 ECO_DB=$db ECO_SPEF=$spef SDC=sdc/txc_top/$mode.sdc CORNER=$corner\
        ECO_HOLD_MARGIN=$hold_target($corner) ECO_SETUP_MARGIN=[expr {$setup_floor + 60.0}] ECO_SETUP_PATH_MARGIN=$setup_floor\
        openroad -no_init -threads 1 -exit flow/back/top_eco_check.tcl > $log 2>&1"
      lappend logs [list top $mode $corner $log]
    }
  }
  run_jobs $commands
  set commands {}
  foreach mode $modes {
    foreach corner {slow fast} {
      set log $eco.${label}_flat_${mode}_$corner.log
      lappend commands "FLAT_SDC=sdc/txc_top/$mode.sdc FLAT_CORNER=$corner FLAT_MARGIN=$hold_target($corner)\
        FLAT_TOP_NETLIST=$netlist FLAT_SLICE_NETLIST=$::env(SLICE_FINAL).v FLAT_SPEF=$flat_spef\
        sta -no_init -no_splash -threads 1 -exit flow/back/top_eco_flat.tcl > $log 2>&1"
      lappend logs [list flat $mode $corner $log]
    }
  }
  run_jobs $commands
  set result {hold {} need {} setup {} slew {} setup_paths {}}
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
        # The flat run names the slice's own pins; only the top's cells are edited here. A hold
        # path that ends inside a slice is mended at the slice's input pin on the path, on the
        # top's side of the slice's edge; a setup path there is left to the slice.
        if {$level eq "flat" && [llength [split $end /]] > 2} {
          if {$side ne "hold"} {
            continue
          }
          set end [slice_input_pin $pins]
          if {$end eq ""} {
            puts "stage eco cells $label: flat hold $slack at [lindex $pins 0] in $mode at $corner has no slice input\
              pin on its path"
            continue
          }
        }
        if {$side eq "setup" && $slack >= $setup_floor + 60.0} {
          continue
        }
        if {![dict exists $result $side $end] || $slack < [dict get $result $side $end]} {
          dict set result $side $end $slack
        }
        if {$side eq "hold"} {
          set count [expr {int(ceil(($hold_target($corner) + $hold_route_allowance - $slack) / $hold_gain($corner)))}]
          if {![dict exists $result need $end] || $count > [dict get $result need $end]} {
            dict set result need $end $count
          }
        }
      }
    }
    # setup paths short of the floor, as their pins from the endpoint back
    set pattern [expr {$level eq "top" ? {^TOPSETUPPATH (\S+) (.*)$} : {^FLATSETUP (\S+) (.*)$}}]
    foreach {line slack pins} [regexp -all -inline -line $pattern $text] {
      if {$slack < $setup_floor} {
        dict lappend result setup_paths $pins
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

# The router computes pin access only where it has to route, so an incremental route can stop with
# DRT-1231 (a pin without access point) on a pin whose net it did not touch: route_top_10's first
# round stopped so twice, on scan-enable pins of registers beside new cells, and route_top_11's on
# u_update_stream.g_entry[4].update[1]_reg/D; routing on from the wires left behind then ended
# with 818 violations that 64 passes did not reduce. Once the changed nets have their new guides,
# every wire is taken up and the router routes the whole top from the guides, as the route stage
# does, with pin access computed for every pin.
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

# the new cells placed among locked neighbours, and the top routed again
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
  set destroyed [take_up $touched]
  puts "stage eco cells: round $round, [llength $added] cells placed, $destroyed changed wires taken up"
  global_route -end_incremental -congestion_report_file $eco.round${round}_congestion.rpt
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      if {![llength [$net getGuides]]} {
        error "net [$net getName] has a wire and no route guide"
      }
      lappend nets $net
    }
  }
  puts "stage eco cells: round $round, [take_up $nets] further wires taken up, the top routed again from its guides"
  detailed_route -output_drc $eco.round${round}_drc.rpt -verbose 1
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $eco.round${round}_drc.rpt]]]]
  puts "stage eco cells: round $round, detailed route: $violations violations"
  if {$violations} {
    error "the ECO route left $violations violations"
  }
}

# --- core-clock skew --------------------------------------------------------------------------

# flat late arrivals of the core clock at SS and FF, in the functional mode: {corner {pin ps}},
# the registers' clock pins and the delay buffers' inputs
proc flat_arrivals {label netlist flat_spef} {
  global eco
  set commands {}
  foreach corner {slow fast} {
    lappend commands "FLAT_SDC=sdc/txc_top/func.sdc FLAT_CORNER=$corner\
      FLAT_TOP_NETLIST=$netlist FLAT_SLICE_NETLIST=$::env(SLICE_FINAL).v FLAT_SPEF=$flat_spef\
      sta -no_init -no_splash -threads 1 -exit flow/back/top_eco_arrivals.tcl > $eco.${label}_arrivals_$corner.log 2>&1"
  }
  run_jobs $commands
  set result {}
  foreach corner {slow fast} {
    set text [read [open $eco.${label}_arrivals_$corner.log]]
    if {![regexp -line {^arrivals: (\d+) registers} $text line]} {
      error "the arrivals at $corner did not run, see $eco.${label}_arrivals_$corner.log"
    }
    set times {}
    foreach {line ps pin} [regexp -all -inline -line {^ARRIVAL (\S+) (\S+)$} $text] {
      dict set times $pin $ps
    }
    dict set result $corner $times
  }
  return $result
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Register clock pins below a clock cell, as sta names them: {ok pins}. A branch that reaches a
# slice is not ok. The walk passes buffers, inverters and clock gates and stops at other logic:
# the register clock's test mux takes the core clock from the mid branch's flop chain, so the
# register domain's registers move with that branch in shift and capture mode. A slower edge
# there cost hold in shift mode once (route_top_02); the hold step below times every mode after
# the skew buffers are in.
proc branch_registers {inst} {
  set pins {}
  set todo [list $inst]
  while {[llength $todo]} {
    set todo [lassign $todo cell]
    set out [output_iterm $cell]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      set name [$master getName]
      if {$name eq "txc_slice"} {
        return [list 0 {}]
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend todo $load
      } elseif {[regexp {^(BUF|INV)} $name]} {
        lappend todo $load
      } elseif {[$master isSequential] || [$master isBlock]} {
        if {![$master isBlock]} {
          lappend pins [plain "[$load getName]/[[$iterm getMTerm] getName]"]
        }
      } else {
        puts "stage eco cells: the branch of [$inst getName] clocks [$load getName] ($name)"
      }
    }
  }
  return [list 1 $pins]
}

# The items whose clock the skew step can delay: {head pins}, the head being the cell behind which
# the delay buffers go. Each group root of the top's tree heads its registers; each slice is
# headed by the trunk buffer that drives its clock pin alone, and its registers, named in the
# flat netlist under the slice's instance, are found by that name (::slice_heads).
proc skew_items {} {
  set block [ord::get_db_block]
  set items {}
  foreach inst [$block getInsts] {
    if {![regexp {^root_(flops|gates)_} [$inst getName]]} {
      continue
    }
    lassign [branch_registers $inst] ok pins
    if {!$ok} {
      error "the group root [$inst getName] clocks a slice"
    }
    if {[llength $pins]} {
      dict set items [$inst getName] $pins
    }
  }
  if {![dict size $items]} {
    error "no group root (root_flops_*, root_gates_*) in the clock tree"
  }
  set ::slice_heads {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "txc_slice"} {
      continue
    }
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
      error "the clock pin of slice [$inst getName] is not connected"
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {[llength $drivers] != 1 || $loads != 1} {
      error "the clock pin of slice [$inst getName] is on a net with [llength $drivers] drivers and $loads loads"
    }
    set head [[lindex $drivers 0] getName]
    dict set ::slice_heads [$inst getName] $head
    dict set items $head {}
  }
  return $items
}

# median delay in ps of one delay buffer, by corner, from consecutive buffers of the delay chains
proc chain_step {arrivals} {
  global skew_cell
  set steps {slow {} fast {}}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_* [$inst getName]] || [[$inst getMaster] getName] ne $skew_cell} {
      continue
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} {
      continue
    }
    set next [[lindex $loads 0] getInst]
    if {![string match clock_delay_* [$next getName]] || [[$next getMaster] getName] ne $skew_cell} {
      continue
    }
    foreach corner {slow fast} {
      set times [dict get $arrivals $corner]
      set from [plain [$inst getName]/A]
      set to [plain [$next getName]/A]
      if {[dict exists $times $from] && [dict exists $times $to]} {
        dict lappend steps $corner [expr {[dict get $times $to] - [dict get $times $from]}]
      }
    }
  }
  set result {}
  foreach corner {slow fast} {
    set list [lsort -real [dict get $steps $corner]]
    if {[llength $list] < 3} {
      error "only [llength $list] pairs of delay buffers timed at $corner"
    }
    dict set result $corner [lindex $list [expr {[llength $list] / 2}]]
  }
  return $result
}

# {group {corner {low high}}} of the branches and of every other register ("rest")
proc group_ranges {arrivals branches} {
  set member {}
  dict for {branch pins} $branches {
    foreach pin $pins {
      dict set member $pin $branch
    }
  }
  set ranges {}
  foreach corner {slow fast} {
    dict for {pin ps} [dict get $arrivals $corner] {
      if {[string match clock_delay_* $pin]} {
        continue
      }
      if {[dict exists $member $pin]} {
        set group [dict get $member $pin]
      } elseif {[regexp {^([^/]+)/} $pin -> slice] && [dict exists $::slice_heads $slice]} {
        set group [dict get $::slice_heads $slice]
      } else {
        set group rest
      }
      if {[dict exists $ranges $group $corner]} {
        lassign [dict get $ranges $group $corner] low high
        dict set ranges $group $corner [list [expr {min($low, $ps)}] [expr {max($high, $ps)}]]
      } else {
        dict set ranges $group $corner [list $ps $ps]
      }
    }
  }
  return $ranges
}

# span by corner with k buffers in front of each branch: {corner span}
proc spans {ranges step counts} {
  set result {}
  foreach corner {slow fast} {
    set low 1e9
    set high -1e9
    dict for {group range} $ranges {
      set shift [expr {[dict exists $counts $group] ? [dict get $counts $group] * [dict get $step $corner] : 0.0}]
      lassign [dict get $range $corner] a b
      set low [expr {min($low, $a + $shift)}]
      set high [expr {max($high, $b + $shift)}]
    }
    dict set result $corner [expr {$high - $low}]
  }
  return $result
}

proc worst_span {ranges step counts} {
  set spans [spans $ranges $step $counts]
  return [expr {max([dict get $spans slow], [dict get $spans fast])}]
}

# With 34 items, counts are chosen one buffer at a time: each step gives one buffer to the item
# that most improves the key {worse corner's span, but no less than the target; the items'
# shortfall}. The shortfall sums, over both corners and all items, how far each item's earliest
# register lies before the window that ends at that corner's latest arrival and spans the target;
# it is zero exactly when both spans meet the target, and it falls with every buffer that moves
# an early item towards the window without moving the window's end, so the steps do not stall
# where two items share the earliest arrival. The steps end when no buffer improves the key.
proc skew_key {ranges step counts} {
  global skew_target
  set spans {}
  set shortfall 0.0
  foreach corner {slow fast} {
    set low 1e9
    set high -1e9
    set lows {}
    dict for {group range} $ranges {
      set shift [expr {[dict exists $counts $group] ? [dict get $counts $group] * [dict get $step $corner] : 0.0}]
      lassign [dict get $range $corner] a b
      set low [expr {min($low, $a + $shift)}]
      set high [expr {max($high, $b + $shift)}]
      lappend lows [expr {$a + $shift}]
    }
    lappend spans [expr {$high - $low}]
    foreach a $lows {
      set shortfall [expr {$shortfall + max(0.0, $high - $skew_target - $a)}]
    }
  }
  return [list [expr {max([tcl::mathfunc::max {*}$spans], $skew_target)}] $shortfall]
}

proc choose_skew_buffers {ranges step} {
  global skew_max_buffers
  set counts {}
  foreach group [dict keys $ranges] {
    if {$group ne "rest"} {
      dict set counts $group 0
    }
  }
  set key [skew_key $ranges $step $counts]
  while 1 {
    set best {}
    set best_key {}
    foreach group [dict keys $counts] {
      if {[dict get $counts $group] >= $skew_max_buffers} {
        continue
      }
      set trial $counts
      dict incr trial $group
      set trial_key [skew_key $ranges $step $trial]
      if {![llength $best_key] || [compare_keys $trial_key $best_key] < 0} {
        set best $group
        set best_key $trial_key
      }
    }
    if {![llength $best] || [compare_keys $best_key $key] >= 0} {
      break
    }
    dict incr counts $best
    set key $best_key
  }
  return $counts
}

# -1, 0 or 1 as key a comes before, with or after key b, element by element
proc compare_keys {a b} {
  foreach x $a y $b {
    if {$x < $y - 1e-9} {
      return -1
    }
    if {$x > $y + 1e-9} {
      return 1
    }
  }
  return 0
}

proc report_skew {label arrivals branches} {
  set ranges [group_ranges $arrivals $branches]
  dict for {group range} $ranges {
    puts [format "stage eco cells %s: %-20s SS %.1f to %.1f ps, FF %.1f to %.1f ps" $label $group \
      {*}[dict get $range slow] {*}[dict get $range fast]]
  }
  set spans [spans $ranges {slow 0 fast 0} {}]
  puts [format "stage eco cells %s: core-clock span %.1f ps at SS, %.1f ps at FF, flat" $label \
    [dict get $spans slow] [dict get $spans fast]]
  return $ranges
}

# k buffers on the output net of a branch's head cell, next to it, the last driving the net's loads
proc add_skew_buffers {head count} {
  global skew_cell added touched
  set block [ord::get_db_block]
  set inst [$block findInst $head]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set old_net [[output_iterm $inst] getNet]
  for {set i 0} {$i < $count} {incr i} {
    set net [[output_iterm $inst] getNet]
    lappend touched $net
    set loads [get_pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? \
      [plain "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] : [continue]}}]]
    set cell [insert_buffer -buffer_cell $skew_cell -net [get_nets [plain [$net getName]]] -load_pins $loads \
      -location $location -buffer_name skew_eco_ -net_name skew_eco_net_]
    lappend added [get_full_name $cell]
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
    puts "stage eco cells: $skew_cell [get_full_name $cell] after $head"
    if {$i == 0} {
      # the first buffer drives the old loads over the old wire, next to the head cell
      set first [get_full_name $cell]
      set first_net [get_full_name [get_nets -of_objects [get_pins $first/Y]]]
    }
  }
  if {$count} {
    lappend ::moved [list [$old_net getName] $first_net [plain $head]:[[[output_iterm $inst] getMTerm] getName] $first:Y]
  }
}

# --- setup --------------------------------------------------------------------------------------
# Each cell of the top on a setup path short of the floor takes its fastest flavour (SLVT), which
# shares the footprint and the pins: no cell moves and no wire changes. Clock cells, registers
# and the slices are left alone.
proc mend_setup {paths} {
  set block [ord::get_db_block]
  set swapped {}
  foreach pins $paths {
    foreach name [lrange $pins 1 end-1] {
      if {[llength [split $name /]] != 2} {
        continue
      }
      set cell [lindex [split $name /] 0]
      if {[dict exists $swapped $cell]} {
        continue
      }
      set inst [$block findInst $cell]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $cell]]
      }
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isSequential] || [regexp {^(clkbuf|clock_|root_|trunk_|skew_eco)} $cell]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}SL]
      if {$faster eq "NULL"} {
        continue
      }
      $inst swapMaster $faster
      dict set swapped $cell [$master getName]
      puts "stage eco cells: $cell [$master getName] to ${base}SL for setup"
    }
  }
  return [dict size $swapped]
}

# the database and its parasitics for timing between the edits and the route: the changed nets
# without wire, but for the nets that the skew buffers took over, which keep the old net's wire
# (route_top_06 timed them without it and read hold at SS 7.6 ps better than after its route)
proc edited_views {label} {
  global eco physical touched spef moved
  set db $eco.$label.odb
  write_db $db
  set netlist $eco.$label.v
  write_verilog -remove_cells $physical $netlist
  set names [open $eco.$label.nets w]
  foreach net [lsort -unique $touched] {
    if {![string match skew_eco_net_* [$net getName]]} {
      puts $names [$net getName]
    }
  }
  close $names
  set moves {}
  foreach move $moved {
    lappend moves --move {*}$move
  }
  set edited_spef $eco.$label.spef
  if {[catch {exec python3 flow/back/spef_drop_nets.py --spef $spef --nets $eco.$label.nets --out $edited_spef \
      {*}$moves} result]} {
    error "dropping the changed nets' parasitics: $result"
  }
  puts "stage eco cells $label: $result"
  set flat_spef $eco.$label.flat.spef
  stitch $edited_spef $flat_spef
  return [list $db $edited_spef $flat_spef $netlist]
}

# the global route's settings (top_global_route.tcl); detailed routing takes the same layers
set_routing_layers -signal $min_routing_layer-$routing_layer($design) -clock M3-$routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$routing_layer($design) 0.25
if {![grt::have_routes]} {
  error "the starting database holds no global route"
}
set db $::env(OUT)/5_4_eco.odb
set spef $::env(OUT)/5_4_eco.spef
set all_added {}
set first_round 1
if {$resume_round} {
  set db $eco.round$resume_round.odb
  set spef $eco.round$resume_round.spef
  set first_round [expr {$resume_round + 1}]
  # the cells that the rounds before added, by the names that the three kinds of buffer take
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(skew|hold|slew)_eco_} [$inst getName]]} {
      lappend all_added [$inst getName]
    }
  }
}
set moved {}
set branches [skew_items]
puts "stage eco cells: skew items: [join [lmap {head pins} $branches {string cat $head " " [llength $pins]}] {, }]"
puts "stage eco cells: slices headed by [join [lmap {slice head} $::slice_heads {string cat $slice " " $head}] {, }]"
# The first round makes every edit and the next only reports, unless its route left an endpoint
# short of the hold margin or a pin over its slew limit: then up to two more rounds mend those and
# route again. route_top_08 stopped after one round with two endpoints at FF short of the margin
# (1.1 and 3.7 ps), since a second round then followed only hold below zero; its route of 472
# cells took 24 minutes. route_top_10's second round left one endpoint 0.003 ps short.
set edit_rounds 3
for {set round $first_round} {1} {incr round} {
  set netlist $eco.round$round.v
  write_verilog -remove_cells $physical $netlist
  set flat_spef $eco.round$round.flat.spef
  stitch $spef $flat_spef
  set arrivals [flat_arrivals round$round $netlist $flat_spef]
  set ranges [report_skew "round $round" $arrivals $branches]
  set views [list $db $spef $flat_spef $netlist]
  if {$round > 1} {
    set timing [timing_round round$round {*}$views]
    set short [dict get $timing hold]
    set below 0
    dict for {end slack} $short {
      if {$slack < 0.0} {
        incr below
      }
    }
    puts "stage eco cells: round $round, [dict size $short] hold endpoints under the margin,\
      $below below 0 ps, [llength [dict get $timing slew]] slew pins,\
      [llength [dict get $timing setup_paths]] setup paths short of $setup_floor ps"
    if {$round > $edit_rounds || (![dict size $short] && ![llength [dict get $timing slew]])} {
      dict for {end slack} [dict get $timing hold] {
        puts [format "stage eco cells: left short of the hold margin: %s %.1f ps" $end $slack]
      }
      foreach pin [dict get $timing slew] {
        puts "stage eco cells: left over its slew limit: $pin"
      }
      foreach pins [dict get $timing setup_paths] {
        puts "stage eco cells: left short of setup: [lindex $pins 0]"
      }
      break
    }
  }
  # The round's parasitics come from its own routed database, where the skew buffers' nets
  # already carry their wire: the moves of an earlier round would corrupt them.
  set added {}
  set touched {}
  set moved {}
  remove_fillers
  global_route -start_incremental

  # 1. skew, in the first round
  if {$round == 1} {
    set step [chain_step $arrivals]
    set counts [choose_skew_buffers $ranges $step]
    set predicted [spans $ranges $step $counts]
    puts [format "stage eco cells: delay buffer %.1f ps at SS, %.1f ps at FF; predicted span %.1f ps at SS, %.1f ps at FF" \
      [dict get $step slow] [dict get $step fast] [dict get $predicted slow] [dict get $predicted fast]]
    dict for {head count} $counts {
      if {$count} {
        puts "stage eco cells: $count delay buffers after $head"
        add_skew_buffers $head $count
      }
    }
    if {[llength $added]} {
      set views [edited_views round${round}_skew]
    }
    set timing [timing_round round$round {*}$views]
  }

  # 2. setup, then the timing that the hold buffers count on
  set swapped 0
  set paths [dict get $timing setup_paths]
  if {[llength $paths]} {
    set swapped [mend_setup $paths]
    puts "stage eco cells: round $round, [llength $paths] setup paths short of $setup_floor ps, $swapped cells faster"
    if {$swapped} {
      set views [edited_views round${round}_setup]
      set timing [timing_round round${round}_setup {*}$views]
    }
  }
  set hold [dict get $timing hold]
  set need [dict get $timing need]
  set setup [dict get $timing setup]
  set slew [dict get $timing slew]
  puts "stage eco cells: round $round, [dict size $hold] hold endpoints under the margin,\
    [llength $slew] slew pins, [llength [dict get $timing setup_paths]] setup paths short of $setup_floor ps"

  # 3. hold and slew
  dict for {end slack} $hold {
    set count [dict get $need $end]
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
    puts "stage eco cells: round $round, no cell added"
    if {!$swapped} {
      break
    }
    # threshold swaps alone change no wire and need no route
    set db $eco.round$round.odb
    write_db $db
    continue
  }

  # 4. place and route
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
  set out [open $eco.round$round.resume w]
  puts -nonewline $out $eco_key
  close $out
}
puts "stage eco cells: [llength $all_added] cells added"
foreach name $all_added {
  set inst [[ord::get_db_block] findInst $name]
  puts "stage eco cells add: $name [[$inst getMaster] getName]"
}
check_placement -verbose
check_supply_pins
write_db $eco.odb
