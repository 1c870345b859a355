# floorplan targets, shared by the stage scripts and scripts/check_floorplan.tcl

# starting utilization: std cells and macros over the core (the top: its own cells over the mid region)
set target_utilization 0.54
set utilization_tolerance 0.03

# The slice's outline was fixed at RTL freeze by the target above. The slice that tells stale map entries
# apart places 65.1% in that outline, where global placement fills 81.4% of the area that the memories and
# their halos leave (run stale_mend_02). It is held to the outline and to at most 70%, where that fill
# would reach about 90%.
set slice_utilization_limit 0.70
set slice_rows 356
set slice_pitches 185

set routing_layer(txc_slice) M6
set routing_layer(txc_top) M7
set min_routing_layer M2

# macro keep-out on every side, in um
set memory_master fakeregfile_128x64
set memory_halo 1.08

# a memory's M4 pins lie on the M4 tracks only when its lower edge is on a multiple of 2.16 um
# from the die's, which from the core's lower edge at 0.54 um is a row of the form 8 k + 6
set memory_row_step 8
set memory_row_offset 6
set slice_halo 0.54

# slice memories by role: instance pattern, count, and the core edge their pins face
set memory_roles {
  map    {*u_map*    2 center}
  bank   {*u_bank*   4 center}
  state  {*u_qstate* 1 east}
}

# slice pins as seen in R0; the east edge faces mid-strip in the west half. North and south pins
# are on M5, which leaves those edges: an M6 pin there would lie on the outermost track, where
# neighbouring pins block every wire along the edge.
set slice_pin_layer(south) M5
set slice_pin_layer(north) M5
set slice_pin_layer(east) M6
set slice_pin_layer(west) M6
set slice_pin_edges {
  south {in_credit* in0_* in1_*}
  north {rcl_* clk rst_n clk_en test_mode scan_en cfg_* bist_*}
  east  {scan_in*}
  west  {scan_out*}
}

# top pins
set top_pin_layer(south) M5
set top_pin_layer(north) M5
set top_pin_layer(east) M6
set top_pin_layer(west) M6
set top_pin_edges {
  south {cpl*}
  north {upd_* reg_* clk rst_n test_mode scan_en scan_in* mbist_*}
  west  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[16] scan_out[17]}
  east  {scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[18] scan_out[19]}
}

# top strip, in um
set south_corridor 12.0
set north_corridor 10.0
set slice_channel 4.0

# strip outline, width over height, held within 5%
set strip_ratio 6.0
set strip_ratio_tolerance 0.3

# power straps: width, spacing inside a pair, pitch and offset in um. The top's M8 pairs stood
# 24 um apart and carried the bumps' current sideways to the M7 straps: sign-off read 1.87% of
# static drop at the slices' supply pins, against 1.8% (run route_top_01, sources over the whole
# pad), so they stand 8 um apart.
set straps {
  M5 {0.12 0.072 5.4 2.7}
  M6 {0.288 0.096 5.4 2.7}
  M7 {0.544 0.544 10.8 2.7}
  M8 {1.6 1.6 8.0 2.0}
  M9 {1.6 1.6 12.0 2.0}
}

# supply bumps over the top, on a square grid, VDD and VSS alternating
set bump_pitch 48.0
set bump_rows 3
set bump_pad 16.0
