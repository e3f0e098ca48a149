# ==============================================================================
# kit.tcl : ASAP7 library and technology file lists
# ==============================================================================

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set lef_dir $kit_dir/lef

# ------------------------------------------------------------------------------
# Technology and cells
# ------------------------------------------------------------------------------

set tech_lef  $lef_dir/asap7_tech_1x_201209.lef
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Vt flavours by tag. LVT comes first, so flops, ties and clock buffers are LVT.
set vt_tags   {L R SL}
set vt_names  {L LVT R RVT SL SLVT}

proc vt_cell_lef {tag} {
    return $::lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Liberty by flavour and corner (SS or FF)
proc vt_liberty {tag corner} {
    set vt [dict get $::vt_names $tag]
    return [list \
        $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
}

# ------------------------------------------------------------------------------
# SRAM macros (typical view only)
# ------------------------------------------------------------------------------

set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x34}

proc sram_lef {master} { return $::lef_dir/$master.lef }
proc sram_liberty {master} { return $::lib_dir/$master.lib }

# ------------------------------------------------------------------------------
# Cells kept out of mapping and repair
# ------------------------------------------------------------------------------

# DFFHQx4 and DFFLQx4 have no scan twin, and no scan flop has an asynchronous
# set or reset, so none of these may appear in a netlist that is swapped for scan.
set no_scan_twin {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*}
set dont_use_cells [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*} $no_scan_twin]

# Delay cells, freed for hold repair only
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}

set tie_hi_cell {TIEHIx1_ASAP7_75t_L H}
set tie_lo_cell {TIELOx1_ASAP7_75t_L L}
set min_buffer  {BUFx2_ASAP7_75t_L A Y}
set tap_cell    TAPCELL_ASAP7_75t_L

# Scan twins of the plain flops
set scan_twin {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
    DFFLQNx1 SDFLx1
    DFFLQNx2 SDFLx2
    DFFLQNx3 SDFLx3
}
