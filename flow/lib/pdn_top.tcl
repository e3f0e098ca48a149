# ==============================================================================
# pdn_top.tcl : top grid to M9, partitions joined from M7
# ==============================================================================

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid, supply pins on M9
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $pdn_m5_pitch -offset $pdn_m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pdn_m6_pitch -offset $pdn_m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch $pdn_m8_pitch -offset $pdn_m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch $pdn_m9_pitch -offset $pdn_m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the deck's cut spacing above M6, so the
# cut pitch is set on those two connections.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $pdn_v8_cut_pitch

# ------------------------------------------------------------------------------
# Partitions, joined from M7 to their M6 supply pins
# ------------------------------------------------------------------------------

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $hard_blocks \
    -halo [list $fp_halo $fp_halo $fp_halo $fp_halo]
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch $pdn_m7_pitch -offset $pdn_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $pdn_v6_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen
