# ==============================================================================
# setup.tcl : mdf_top settings by stage
# ==============================================================================

set design_name   mdf_top
set level_kind    top
set macro_masters {}
set hard_blocks   {mdf_lookup mdf_slice}

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

set synth_vt_tags      {L R}
set synth_period_ps    941
set synth_black_boxes  {mdf_lookup mdf_slice}
set synth_keep_modules {mdf_clock_gate* mdf_reset_sync*}

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set fp_aspect_ratio  1.5
set fp_west_strip    24.0
set fp_spine_height  24.0
set fp_slice_channel 12.0
set fp_east_margin   8.0
set fp_halo          1.0
set fp_core_margin   0.54
set fp_macro_step    2.16
set fp_tap_pitch     25.0
set fp_pin_layers    {M4 M5}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set pdn_m5_pitch  5.4
set pdn_m5_offset 0.3
set pdn_m6_pitch  5.4
set pdn_m6_offset 0.513
set pdn_m7_pitch  10.8
set pdn_m7_offset 2.0
set pdn_m8_pitch  12.5
set pdn_m8_offset 5.0
set pdn_m9_pitch  8.0
set pdn_m9_offset 5.0
set pdn_v6_cut_pitch 0.078
set pdn_v8_cut_pitch 0.114

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------

set place_density          0.62
set scan_sync_first_stages {*u_sync/stage1_q*}

# Leaf and branch buffers of the scan_en tree, and their fanouts
set place_scan_enable_tree {BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L 32 6}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

set cts_wire_layer M7
