source flow/pnr/settings.tcl
# the stitched slice, whose scan outputs come from its chains' last flops
read_db $::env(VIEWS_INPUT)
source flow/pnr/platform.tcl

# the slice owns M1 to M6 over its whole area, wired or not yet, so the top routes only above it
set block [ord::get_db_block]
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
write_abstract_lef -bloat_occupied_layers $::env(OUT)/txc_slice.lef
