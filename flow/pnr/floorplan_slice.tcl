source flow/pnr/settings.tcl
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl

read_verilog $::env(NETLIST)
link_design txc_slice
source flow/pnr/timing.tcl
check_endpoints

# cell area as it will be placed: every DFFHQN becomes an SDFHx1 at the scan swap
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight]}]
set cell_area 0.0
set memory_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set dbu2 [expr {double([$db getDbuPerMicron]) ** 2}]
set cell_area [expr {$cell_area / $dbu2}]
set memory_area [expr {$memory_area / $dbu2}]

# outline: 356 rows, the height at which eight slices, the channels and the mid region make a
# 6:1 strip with the corridors, and 185 placement pitches, the width that the starting utilization
# gave at RTL freeze
set height [expr {$slice_rows * 0.27}]
set pitch 0.432
set width [expr {$slice_pitches * $pitch}]
puts [format "slice cells %.1f um2 with scan, memories %.1f um2, outline %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $memory_area $width $height [expr {100 * ($cell_area + $memory_area) / ($width * $height)}]]

# a thin margin keeps the outer rails and their vias inside the die
set margin_x 0.432
set margin_y 0.54
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$width + $margin_x}] [expr {$height + $margin_y}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$routing_layer($design) -clock M4-$routing_layer($design)

write_db $::env(OUT)/2_1_floorplan.odb
