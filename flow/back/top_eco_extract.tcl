source flow/pnr/settings.tcl
read_db $::env(OUT)/5_3_fill.odb
set ::clock_tree_built 1
source flow/pnr/platform.tcl
source flow/back/top_report.tcl

# parasitics of the filled top for the threshold-swap ECO (top_eco.tcl), which runs this in a
# session of its own and never writes this database
rename_nets_apart "eco extraction"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT)/5_4_eco.spef
