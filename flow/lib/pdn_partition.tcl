# ==============================================================================
# pdn_partition.tcl : partition grid, M1/M2 rails and M5/M6 straps
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid, supply pins on M6
# ------------------------------------------------------------------------------

# The M5 straps are centred in the die with room at both ends, because a strap
# on an edge that carries pins puts its via pads beside them (38 shorts on the
# lookup's east and west edges).
set edge_clearance 1.5
set m5_pair_width  [expr {0.12 + 0.072 + 0.12}]
set die_width_um   [expr {double([[[ord::get_db_block] getDieArea] dx]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set m5_spans       [expr {int(($die_width_um - 2 * $edge_clearance - $m5_pair_width) / $pdn_m5_pitch)}]
set m5_offset      [expr {round(50.0 * ($die_width_um - $m5_spans * $pdn_m5_pitch - $m5_pair_width)) / 100.0}]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pdn_m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------------------------
# SRAMs, joined from the M5 straps to their M4 pins
# ------------------------------------------------------------------------------

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo [list $fp_halo $fp_halo $fp_halo $fp_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
