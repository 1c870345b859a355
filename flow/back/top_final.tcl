source flow/pnr/settings.tcl
read_db $::env(OUT)/5_5_eco_cells.odb
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/pnr/timing.tcl
source flow/pnr/checks.tcl
source flow/back/top_report.tcl

# nets named like instances take a suffix of their own (top_report.tcl); after the ECO stage
# there are none left
rename_nets_apart final

check_placement -verbose
check_supply_pins
check_macros

# database, DEF, netlist and constraints before extraction, which drops the router's patches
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

# The stream takes the slice from its routed GDS. Without one the slice stays an empty cell, as
# the memory inside it always does.
set technology [read [open $platform/KLayout/asap7.lyt]]
set lefs [concat [list $tech_lef] $cell_lefs [list $macro_lef $slice_view_dir/txc_slice.lef]]
regsub {<lef-files>[^<]*</lef-files>} $technology [join [lmap lef $lefs {string cat <lef-files> [file normalize $lef] </lef-files>}] ""] technology
set file [open $final.lyt w]
puts -nonewline $file $technology
close $file
set stream_files [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ ${flavour} _220121a.gds}]
if {$::env(SLICE_GDS) ne ""} {
  lappend stream_files [file normalize $::env(SLICE_GDS)]
  set ::env(GDS_ALLOW_EMPTY) "$macro_name\$"
} else {
  puts "stage final: no slice GDS, txc_slice stays an empty cell"
  set ::env(GDS_ALLOW_EMPTY) "($macro_name|txc_slice)\$"
}
exec klayout -zz -rd design_name=$design -rd in_def=$final.def -rd in_files=[join $stream_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$final.gds -rd tech_file=$final.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ASAP7 has one set of extraction rules, so both corners read the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
report_core_clock
report_register_clock
report_stage final
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap} -digits 1 \
  > $::env(OUT)/6_final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(OUT)/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The figures above come from one session with both corners, whose constraints were read before
# the parasitics, so its port budgets count from another register than sign-off's
# (top_eco_check.tcl). Each mode at each corner is timed again as sign-off times it.
set commands {}
set checks {}
foreach mode {func bist shift capture} {
  foreach corner {slow fast} {
    set log $final.check_${mode}_$corner.log
    append commands "FLOW_THREADS=1 ECO_DB=$final.odb ECO_SPEF=$final.spef SDC=sdc/txc_top/$mode.sdc CORNER=$corner\
      ECO_HOLD_MARGIN=0 ECO_SETUP_MARGIN=0 openroad -no_init -threads 1 -exit flow/back/top_eco_check.tcl > $log 2>&1 & "
    lappend checks [list $mode $corner $log]
  }
}
exec sh -c "${commands}wait"
foreach check $checks {
  lassign $check mode corner log
  set text [read [open $log]]
  foreach pattern {{^top hold: .*$} {^top setup: .*$} {^top slew: .*$}} {
    if {![regexp -line $pattern $text line]} {
      error "the check of $mode at $corner did not run, see $log"
    }
    puts "stage final check: $mode $corner: [string range $line 4 end]"
  }
}
