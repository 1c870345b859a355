source flow/pnr/settings.tcl
# the stitched slice, whose scan outputs come from its chains' last flops
read_db $::env(VIEWS_INPUT)

# one corner a session; the constraints leave the clock port without a driving cell for views
set ::slice_views 1
source flow/pnr/platform.tcl
source flow/pnr/timing.tcl

# The tree is not built yet, so the model gives the clock no latency, as the top's ideal clock
# assumes: the clock wires carry no load, the gates pass the edge at once with a built tree's slew.
# Left bare, the root gate driving every register gave the model 2.5 ns of latency.
set_routing_layers -signal $min_routing_layer-$routing_layer($design) -clock M4-$routing_layer($design)
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  set_assigned_delay -cell -from [get_pins $name/CLK] -to [get_pins $name/GCLK] 0
  set_assigned_transition 20 [get_pins $name/GCLK]
}
write_timing_model -library_name txc_slice_$::env(CORNER) -cell_name txc_slice $::env(OUT)/txc_slice_$::env(CORNER).lib
