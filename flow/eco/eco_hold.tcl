source flow/pnr/settings.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl

set out $::env(OUT)
set block [ord::get_db_block]

# 1.0's cell ECO margins and buffer (top_eco_cells.tcl): 4 ps at FF, 8 ps at SS, counted 1 ps
# over, a BUFx2 adding at least 10 ps at FF and 16 ps at SS
set hold_cell BUFx2_ASAP7_75t_R
set hold_target(fast) 4.0
set hold_target(slow) 8.0
set hold_gain(fast) 10.0
set hold_gain(slow) 16.0
set slew_cell BUFx4f_ASAP7_75t_L

# the worst corner's buffer count for each endpoint short of the margin, over every mode
set need [dict create]
set slew {}
foreach log $::env(ECO_CHECKS) {
  set text [read [open $log]]
  if {![regexp -line {^top hold: .*$} $text] || ![regexp -line {^top slew: .*$} $text]} {
    error "the check in $log did not run"
  }
  set corner [expr {[string match *_fast.log $log] ? "fast" : "slow"}]
  foreach {line slack end} [regexp -all -inline -line {^TOPHOLD (\S+) (\S+)$} $text] {
    set count [expr {int(ceil(($hold_target($corner) + 1.0 - $slack) / $hold_gain($corner)))}]
    if {![dict exists $need $end] || $count > [dict get $need $end]} {
      dict set need $end $count
    }
  }
  foreach {line pin} [regexp -all -inline -line {^TOPSLEW (\S+)$} $text] {
    if {$pin ni $slew} {
      lappend slew $pin
    }
  }
}
puts "eco hold: [dict size $need] endpoints short of the hold margin, [llength $slew] pins over their slew limit"

if {![dict size $need] && ![llength $slew]} {
  write_db $out/5_5_eco_cells.odb
  puts "eco hold: nothing to mend"
  exit
}

set_routing_layers -signal $min_routing_layer-$routing_layer($design) -clock M3-$routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$routing_layer($design) 0.25
remove_fillers
global_route -start_incremental

set added {}
set touched {}
dict for {end count} $need {
  for {set i 0} {$i < $count} {incr i} {
    set pin [get_pins -quiet $end]
    if {[llength $pin]} {
      set net [get_nets -of_objects $pin]
    } else {
      set pin [get_ports $end]
      set net [get_nets [[[$block findBTerm $end] getNet] getName]]
    }
    lappend touched [sta::sta_to_db_net $net]
    set cell [insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin -buffer_name hold_eco_ \
      -net_name hold_eco_net_]
    lappend added [get_full_name $cell]
    lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
  }
  puts "eco hold: $end, $count hold buffers"
}
foreach name $slew {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lappend touched [sta::sta_to_db_net $net]
  set cell [insert_buffer -buffer_cell $slew_cell -net $net -load_pins $pin -buffer_name slew_eco_ \
    -net_name slew_eco_net_]
  lappend added [get_full_name $cell]
  lappend touched [sta::sta_to_db_net [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]]
  puts "eco hold: slew buffer for $name"
}

# new buffers legalized among locked cells, their nets routed again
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
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco hold: [llength $added] cells placed, $destroyed wires taken up"
set file [open $out/eco_hold_nets.txt w]
puts $file [join [lsort -unique [lmap net $touched {$net getName}]] \n]
close $file
global_route -end_incremental -congestion_report_file $out/eco_hold_congestion.rpt

# the whole top routed again from its guides, as in the edit
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    if {![llength [$net getGuides]]} {
      error "net [$net getName] has a wire and no route guide"
    }
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $out/eco_hold_drc.rpt -verbose 1
set violations [llength [regexp -all -inline -line {^violation type} [read [open $out/eco_hold_drc.rpt]]]]
puts "eco hold: detailed route, $violations violations"
if {$violations} {
  error "the hold route left $violations violations"
}

filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement -verbose
global_connect
check_supply_pins
write_db $out/5_5_eco_cells.odb
