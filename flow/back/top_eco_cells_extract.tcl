source flow/pnr/settings.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source flow/pnr/platform.tcl

# parasitics of a database written by the cell ECO (top_eco_cells.tcl), in a session of its own,
# since extraction drops the router's patches from the database in memory
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
