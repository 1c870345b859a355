source flow/pnr/settings.tcl
source flow/common/platform.tcl

set design $::env(DESIGN)
set input $::env(CHECK_INPUT)
if {[file extension $input] eq ".def"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  if {$design eq "txc_top"} {
    read_lef $::env(SLICE_LEF)
  }
  read_def $input
} else {
  read_db $input
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [[ord::get_db] getDbuPerMicron]
set faults {}

proc fault {text} {
  lappend ::faults $text
  puts "FAULT $text"
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# edge of a box nearest to a point, or to the middle of a set of shapes
proc nearest_edge {box x y} {
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
  set best ""
  foreach {edge distance} $distances {
    if {$best eq "" || $distance < $least} {
      set best $edge
      set least $distance
    }
  }
  return $best
}

# the edge that carries an instance's signal pins
proc pin_edge {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
      incr count
    }
  }
  return [nearest_edge [$inst getBBox] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set core [$block getCoreArea]
set die [$block getDieArea]

# instances by kind
set macros {}
set cell_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  }
  if {[string match DFFHQN* [$master getName]] && ![string match *u_test_control.shift_phase* [$inst getName]]} {
    fault "scan: [$inst getName] is a [$master getName], not a scan flop"
  }
}
if {$scan_flops == 0} {
  fault "scan: no scan flops"
}

# the slice's outline as fixed at RTL freeze
if {$design eq "txc_slice"} {
  set core_width [um [expr {[$core xMax] - [$core xMin]}]]
  set core_height [um [expr {[$core yMax] - [$core yMin]}]]
  if {abs($core_width - $slice_pitches * 0.432) > 0.001 || abs($core_height - $slice_rows * 0.27) > 0.001} {
    fault [format "outline: core %.3f x %.3f um, not the %.3f x %.3f um fixed at RTL freeze" $core_width $core_height \
      [expr {$slice_pitches * 0.432}] [expr {$slice_rows * 0.27}]]
  }
}

# starting utilization
if {$design eq "txc_slice"} {
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  }
  set utilization [expr {($cell_area + $macro_area) / [box_area $core]}]
} else {
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
  if {[llength $slices] != 8} {
    fault "macros: [llength $slices] slices placed, 8 expected"
    set utilization 0
  } else {
    set west [[lindex $slices 3] getBBox]
    set east [[lindex $slices 4] getBBox]
    set mid_area [expr {[um [expr {[$east xMin] - [$west xMax]}]] * [um [expr {[$west yMax] - [$west yMin]}]]}]
    set utilization [expr {$cell_area / $mid_area}]
  }
}
if {$design eq "txc_slice"} {
  set lowest [expr {$target_utilization - $utilization_tolerance}]
  set highest $slice_utilization_limit
} else {
  set lowest [expr {$target_utilization - $utilization_tolerance}]
  set highest [expr {$target_utilization + $utilization_tolerance}]
}
puts [format "utilization %.1f%% (from %.0f%% to %.0f%%)" [expr {100 * $utilization}] [expr {100 * $lowest}] \
  [expr {100 * $highest}]]
if {$utilization < $lowest || $utilization > $highest} {
  fault [format "utilization: %.1f%%, not from %.0f%% to %.0f%%" [expr {100 * $utilization}] [expr {100 * $lowest}] \
    [expr {100 * $highest}]]
}

# strip outline
if {$design eq "txc_top"} {
  set ratio [expr {double([$die dx]) / [$die dy]}]
  puts [format "strip %.3f x %.3f um, %.2f:1 (target %.1f:1 within %.1f)" [um [$die dx]] [um [$die dy]] \
    $ratio $strip_ratio $strip_ratio_tolerance]
  if {abs($ratio - $strip_ratio) > $strip_ratio_tolerance} {
    fault [format "strip: %.3f x %.3f um is %.2f:1, not within %.1f of %.1f:1" [um [$die dx]] [um [$die dy]] \
      $ratio $strip_ratio_tolerance $strip_ratio]
  }
}

# keep-outs: a halo on every side, and no row under it
foreach inst $macros {
  set name [$inst getName]
  set wanted [expr {[[$inst getMaster] getName] eq $memory_master ? $memory_halo : $slice_halo}]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fault "keep-out: $name has no halo"
    continue
  }
  foreach side {xMin yMin xMax yMax} {
    if {[um [$halo $side]] < $wanted - 0.0005} {
      fault "keep-out: $name has a halo of [um [$halo $side]] um, under $wanted um"
      break
    }
  }
  set box [$inst getBBox]
  set keep_out [odb::Rect]
  $keep_out init [expr {[$box xMin] - [$halo xMin] + 1}] [expr {[$box yMin] - [$halo yMin] + 1}] \
    [expr {[$box xMax] + [$halo xMax] - 1}] [expr {[$box yMax] + [$halo yMax] - 1}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keep_out]} {
      fault "keep-out: row [$row getName] runs under $name or its halo"
      break
    }
  }
}

# macro orientation
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
if {$design eq "txc_slice"} {
  foreach {role rule} $memory_roles {
    lassign $rule pattern count facing
    set found 0
    foreach inst $macros {
      if {![string match $pattern [$inst getName]]} {
        continue
      }
      incr found
      set box [$inst getBBox]
      if {$facing eq "center"} {
        set wanted [expr {([$box xMin] + [$box xMax]) / 2.0 < $core_middle_x ? "east" : "west"}]
      } else {
        set wanted $facing
      }
      set edge [pin_edge $inst]
      if {$edge ne $wanted} {
        fault "orientation: [$inst getName] ($role) faces $edge, not $wanted"
      }
    }
    if {$found != $count} {
      fault "macros: $found $role memories found, $count expected"
    }
  }
} else {
  foreach inst $macros {
    set box [$inst getBBox]
    set wanted [expr {([$box xMin] + [$box xMax]) / 2.0 < $die_middle_x ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      fault "orientation: [$inst getName] is [$inst getOrient], not $wanted"
    }
  }
}

# memory pins on the M4 tracks: every memory's lower edge on a multiple of 2.16 um from the die's
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $memory_master} {
    continue
  }
  set offset [expr {[[$inst getBBox] yMin] - [$die yMin]}]
  set step [expr {round(2.16 * [[ord::get_db] getDbuPerMicron])}]
  if {$offset % $step != 0} {
    fault [format "tracks: %s stands %.3f um above the die edge, not on a multiple of 2.16 um" [$inst getName] [um $offset]]
  }
}

# pins: side and layer
if {$design eq "txc_slice"} {
  set edges $slice_pin_edges
} else {
  set edges $top_pin_edges
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set wanted ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {$wanted eq "" && ($pattern eq $name || [string match $pattern $name])} {
        set wanted $edge
      }
    }
  }
  if {$wanted eq ""} {
    fault "pins: $name has no side in the settings"
    continue
  }
  set layer [expr {$design eq "txc_slice" ? $slice_pin_layer($wanted) : $top_pin_layer($wanted)}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fault "pins: $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set edge [nearest_edge $die $x $y]
      if {$edge ne $wanted} {
        fault "pins: $name is on the $edge edge, not $wanted"
      }
      if {[[$box getTechLayer] getName] ne $layer} {
        fault "pins: $name is on [[$box getTechLayer] getName], not $layer"
      }
    }
  }
}

# routing layers: the flow's limit, the database's, and every signal pin and wire; supply pins
# may stand above it
set limit [[$tech findLayer $routing_layer($design)] getRoutingLevel]
set limit_name $routing_layer($design)
if {$design eq "txc_slice" && $limit_name ne "M6" || $design eq "txc_top" && $limit_name ne "M7"} {
  fault "routing: the flow routes $design up to $limit_name"
}
if {[$block getMaxRoutingLayer] > $limit} {
  fault "routing: the database allows routing up to level [$block getMaxRoutingLayer], above $limit_name"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        fault "routing: pin [$bterm getName] on [[$box getTechLayer] getName], above $limit_name"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $limit} {
      fault "routing: net [$net getName] has a wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

if {[llength $faults]} {
  puts "check_floorplan: $design has [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $design passes ([llength $macros] macros, $scan_flops scan flops)"
