source flow/pnr/settings.tcl
read_db $::env(ECO_START)
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl
package require json

set out $::env(OUT)
set block [ord::get_db_block]
set db [ord::get_db]
set plan [json::json2dict [read [open $::env(ECO_PLAN)]]]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set physical {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

# the global route's settings, as the route stage set them
set_routing_layers -signal $min_routing_layer-$routing_layer($design) -clock M3-$routing_layer($design)
set_global_routing_layer_adjustment $min_routing_layer-$routing_layer($design) 0.25
remove_fillers

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# cells whose outputs drive nothing
proc dead_cells {} {
  set dead {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match SDF* [$master getName]]} {
      continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      lappend dead $inst
    }
  }
  return $dead
}

set dead_before [llength [dead_cells]]
if {$dead_before} {
  error "the start database holds $dead_before cells that drive nothing"
}

# instance names keep the netlist's escaped brackets
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# the database net of a net of the plan
set touched {}
proc plan_net {item} {
  global block touched
  lassign $item kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
    pin {
      set inst [$block findInst [db_name $name]]
      if {$inst eq "NULL"} {
        error "register $name of the plan is not in the database"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      # behind the port's own input buffer where it has one
      set net [[$block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [[output_iterm [[lindex $loads 0] getInst]] getNet]
      }
    }
    default {
      error "no database net for $item"
    }
  }
  lappend touched $net
  return $net
}

proc connect {inst pin item} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [plan_net $item]
}

# new registers as scan flops, on the clock leaf and scan enable of a register of the same clock
set added {}
set new_flops {}
foreach register [dict get $plan new_registers] {
  set reference [$block findInst [db_name [dict get $register clock_like]]]
  set inst [odb::dbInst_create $block $scan_master [db_name [dict get $register name]]]
  foreach pin {CLK SE} {
    set net [[$reference findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  dict for {pin item} [dict get $register pins] {
    connect $inst $pin $item
  }
  lappend added $inst
  lappend new_flops $inst
}

# the cones of the changed registers
foreach cell [dict get $plan cells] {
  set master [$db findMaster [dict get $cell master]]
  set inst [odb::dbInst_create $block $master [db_name [dict get $cell name]]]
  dict for {pin item} [dict get $cell pins] {
    connect $inst $pin $item
  }
  lappend added $inst
}
foreach endpoint [dict get $plan endpoints] {
  connect [$block findInst [db_name [dict get $endpoint cell]]] [dict get $endpoint pin] [dict get $endpoint net]
}
puts "eco edit: [llength $new_flops] registers and [expr {[llength $added] - [llength $new_flops]}] gates added,\
  [llength [dict get $plan endpoints]] endpoints connected to them"

# the next flop in the chain after a net, through hold buffers: its SI pin
proc scan_load {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[$inst getMaster] getName]]} {
          return $iterm
        }
        if {[$iterm isInputSignal] && [is_buffer $inst]} {
          lappend next [[output_iterm $inst] getNet]
        }
      }
    }
    set nets $next
  }
  return NULL
}

# removed registers leave their chains, the next flop taking their scan input
set removed {}
foreach name [dict get $plan removed_registers] {
  set inst [$block findInst [db_name $name]]
  set next [scan_load [[$inst findITerm QN] getNet]]
  if {$next eq "NULL"} {
    error "$name is followed by no scan flop"
  }
  set scan_in [[$inst findITerm SI] getNet]
  lappend touched [$next getNet] $scan_in
  $next disconnect
  $next connect $scan_in
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [$iterm getNet]
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}

# New registers go into the nearest top chain as one run, in the plan's order, in front of the
# chain flop nearest to the run's first register, so that each synchronizer's first stage is
# followed by its second.
set anchor [lindex $new_flops 0]
set reference [$block findInst [db_name [dict get [lindex [dict get $plan new_registers] 0] clock_like]]]
lassign [$reference getLocation] x0 y0
set best ""
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_flops} {
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set follower $inst
    }
  }
}
set scan_in [[$follower findITerm SI] getNet]
lappend touched $scan_in
[$follower findITerm SI] disconnect
foreach inst $new_flops {
  [$inst findITerm SI] connect $scan_in
  set scan_in [[$inst findITerm QN] getNet]
}
[$follower findITerm SI] connect $scan_in
puts "eco edit: [llength $new_flops] registers put into the chain in front of [$follower getName],\
  [llength $removed] taken out ([join $removed {, }])"

# the old cones, now driving nothing
set swept {}
while {[llength [set dead [dead_cells]]]} {
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
      }
    }
    lappend swept "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}
# Nets left empty go only after the route: the global router's incremental update crashes on a
# net destroyed while it is open.
set touched [lsort -unique $touched]
set empty {}
foreach net $touched {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    lappend empty $net
  }
}
puts "eco edit: [llength $swept] cells swept, [llength $empty] nets left empty"
set file [open $out/eco_swept.txt w]
puts $file [join [concat [lmap name $removed {string cat "$name register"}] $swept] \n]
close $file

# New cells start at the centre of their pins, once more for those that meet only new cells, and
# are legalized with every other cell locked.
set dbu [$block getDbUnitsPerMicron]
foreach pass {1 2 3} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ($neighbour ni $added || $pass > 1)} {
          lassign [$other getAvgXY] ok x y
          if {$ok} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the changed nets, for the record
set destroyed 0
set touched_names {}
foreach net $touched {
  if {$net ni $empty} {
    lappend touched_names [$net getName]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco edit: [llength $added] cells placed, [llength $touched] changed nets, $destroyed wires taken up"
set file [open $out/eco_nets.txt w]
puts $file [join [lsort $touched_names] \n]
close $file
# The top is routed again as the route stage routes it, globally and then in detail. Two ECO
# routes of the changed nets did not converge (runs/eco_top_01.rst): an incremental detailed route
# kept over 4,000 violations and stopped on a pin without access point (DRT-1231), and a detailed
# route of the whole top from the incremental global route's guides, which had grown by 69,000 um,
# still had 2,969 violations after seven passes.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $out/eco_congestion.rpt -verbose
detailed_route -output_drc $out/eco_drc.rpt -verbose 1
write_db $out/eco_routed.odb

# The route left one M4 spacing marker against a slice's edge (runs/eco_top_01.rst): the nets
# that the markers name are taken up and routed again, up to twice.
for {set pass 0} {1} {incr pass} {
  set report [read [open $out/eco_drc.rpt]]
  set violations [llength [regexp -all -inline -line {^violation type} $report]]
  puts "eco edit: detailed route, $violations violations"
  if {!$violations || $pass == 2} {
    break
  }
  set nets [lsort -unique [regexp -all -inline {net:\S+} $report]]
  foreach item $nets {
    set net [$block findNet [string range $item 4 end]]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco edit: [llength $nets] nets of the markers routed again"
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
}
if {$violations} {
  error "the ECO route left $violations violations"
}

foreach net $empty {
  odb::dbNet_destroy $net
}

filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement -verbose
global_connect
check_supply_pins
write_db $out/eco_edit.odb
