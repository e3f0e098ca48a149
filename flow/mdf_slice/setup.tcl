# ==============================================================================
# setup.tcl : mdf_slice settings by stage
# ==============================================================================

set design_name   mdf_slice
set level_kind    partition
set hard_blocks   {}
set macro_masters {fakeram_256x128 fakeram_256x64}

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

set fp_utilization 0.53
set fp_row_band    16.0
set fp_halo        2.0
set fp_core_margin 0.54
set fp_macro_step  2.16
set fp_pin_channel 8.0
set fp_tap_pitch   25.0
set fp_pin_layers  {M4 M5}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_m5_pitch  5.4
set pdn_m6_pitch  5.4
set pdn_m6_offset 0.513

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

# The queue's storage and read muxes packed to 90% in 4 um bins at 0.62 once
# the tree and hold buffers were in, and detailed routing took 28 minutes a
# pass there, so the slice spreads close to its own utilization.
set place_density          0.55
set scan_sync_first_stages {}

# Leaf and branch buffers of the scan_en tree, and their fanouts
set place_scan_enable_tree {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 32 6}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_wire_layer M5
