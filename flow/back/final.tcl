source flow/pnr/settings.tcl
read_db $::env(OUT)/5_3_fill.odb
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/timing.tcl
source flow/pnr/checks.tcl
source flow/back/report.tcl

check_placement -verbose
check_supply_pins
check_macros

# Database, DEF, netlist and constraints are written before extraction, which drops the
# router's patches.
set final $::env(OUT)/6_final
write_db $final.odb
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v
write_sdc -no_timestamp $final.sdc

# The stream takes the platform's layer map from its technology file, given here the LEFs by
# full path, since KLayout looks for them from the DEF's folder. The memory has no layout and
# stays an empty cell.
set technology [read [open $platform/KLayout/asap7.lyt]]
set lefs [concat [list $tech_lef] $cell_lefs [list $macro_lef]]
regsub {<lef-files>[^<]*</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> $lef </lef-files>}] ""] technology
# KLayout reads every LEF in the DEF's folder as well, unless told not to; with the slice's views
# already written there, a second run of this stage stopped on the slice's macro defined twice.
regsub {</lefdef>} $technology {<read-lef-with-def>false</read-lef-with-def></lefdef>} technology
set file [open $final.lyt w]
puts -nonewline $file $technology
close $file
set cell_gds [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds}]
set ::env(GDS_ALLOW_EMPTY) $macro_name
exec klayout -zz -rd design_name=$design -rd in_def=$final.def -rd in_files=[join $cell_gds] \
  -rd seal_file= -rd layer_map= -rd out_file=$final.gds -rd tech_file=$final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# timing on extracted wires, one annotation for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
report_clock_tree
report_stage final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $::env(OUT)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(OUT)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
