source [file join [file dirname [info script]] .. margins.sdc]

# the sram macros have a typical view only, so their delays take twice the derate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# A timing model counts a port's driving cell into its arcs: 25 ps on the clock port, and on the
# data inputs about 2.4 ps of each setup and hold value of the fast view (route_slice_08). A
# session that writes the slice's views sets ::slice_views to 1 and sets no driving cell.
if {![info exists ::slice_views] || !$::slice_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets: every port is registered inside, with 40% of the period outside
source /opt/signoff/sdc.tcl
set clock [get_name [lindex [all_clocks] 0]]
set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
set outside [at_mean_arrival $clock]
set_input_delay {*}$outside -max $budget [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
