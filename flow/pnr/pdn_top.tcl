source flow/pnr/settings.tcl
read_db $::env(OUT)/2_3_macro_pin.odb
source flow/pnr/platform.tcl
source flow/pnr/checks.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# bump columns as many as fit, centred on the strip
set block [ord::get_db_block]
set dbu [[ord::get_db] getDbuPerMicron]
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor(($width - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {$width / 2 - ($columns - 1) / 2.0 * $bump_pitch}]

# rails on M1 and M2 and straps on M5 and M6 where the top has cells; M7 straps over everything,
# shared with signals; M8 and M9 for power alone, the M9 straps being the supply pins under the
# bumps, with a VDD and VSS pair centred under every bump column
lassign [dict get $straps M9] m9_width m9_spacing m9_pitch
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m9_offset [expr {fmod($first_column - $core_x - $m9_width - $m9_spacing / 2, $m9_pitch)}]
dict set straps M9 [list $m9_width $m9_spacing $m9_pitch $m9_offset]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign [dict get $straps $layer] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's rules want wider via spacing than pdngen's arrays give between M6 and M7 and between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# each slice is fed from the M7 straps onto its M6 supply pins
define_pdn_grid -name slices -macro -cells txc_slice -halo [lrepeat 4 $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT)/2_4_pdn.odb
