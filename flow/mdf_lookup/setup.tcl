# ==============================================================================
# setup.tcl : mdf_lookup settings by stage
# ==============================================================================

set design_name   mdf_lookup
set level_kind    partition
set hard_blocks   {}
set macro_masters {fakeram7_256x34 fakeram_256x128}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_vt_tags      {L R}
set synth_period_ps    941
set synth_black_boxes  {}
set synth_keep_modules {mdf_sram_* mdf_clock_gate*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set fp_utilization  0.53
set fp_halo         2.0
set fp_core_margin  0.54
set fp_macro_step   2.16
set fp_tap_pitch    25.0
set fp_logic_column 12.0
set fp_pin_layers   {M4 M5}

# Pin channels and edge strips are only as wide as the halos and hold no rows.
# The fakeram models block M1 to M4 only, so the wires from pins that face a
# macro's back climb to M5 and M6 and cross over it.
set fp_pin_channel  4.0
set fp_west_strip   2.0
set fp_east_strip   2.0

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_m5_pitch  5.4
set pdn_m6_pitch  5.4
set pdn_m6_offset 0.513

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

set place_density          0.62
set scan_sync_first_stages {}

# Leaf and branch buffers of the scan_en tree, and their fanouts
set place_scan_enable_tree {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 32 6}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_wire_layer M5
