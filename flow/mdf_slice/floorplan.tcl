# ==============================================================================
# floorplan.tcl : mdf_slice outline, macros, pins and taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The pruning macros stand at the west and east edges, the group macro beside
# the west one with a pin channel between them, all flush with the north edge.
# The band under them faces the spine.
lassign [master_size fakeram_256x128] prune_width prune_height
lassign [master_size fakeram_256x64]  group_width group_height

# The height is a whole number of macro steps, so the macros sit on the M4
# tracks and still meet the north edge.
set die_height [snap_up [expr {$prune_height + $fp_row_band}] $fp_macro_step]
set prune_base [expr {$die_height - $prune_height}]
set group_base [expr {$die_height - $group_height}]
set group_x    [expr {$prune_width + $fp_pin_channel}]

set west_keepout  [expr {($prune_width + $fp_halo) * ($prune_height + $fp_halo)}]
set group_keepout [expr {($group_x + $group_width + $fp_halo - $prune_width) * ($group_height + $fp_halo)}]
set east_keepout  $west_keepout
set shared_halo   [expr {$fp_halo * ($group_height + $fp_halo)}]
set keepout_area  [expr {$west_keepout + $group_keepout + $east_keepout - $shared_halo}]
set core_height   [expr {$die_height - 2 * $fp_core_margin}]

set die_width [snap_up [expr {($cell_area / $fp_utilization + $keepout_area) / $core_height}] $site_width]

# Rows stop one margin short of the north and south edges, where the rail vias
# would stand outside the die.
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $fp_core_margin $die_width [expr {$die_height - $fp_core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# fakeram pins are all on the left edge, so MY turns them east.
lassign [macros_of fakeram_256x128] prune_west prune_east
set group [lindex [macros_of fakeram_256x64] 0]

place_macro_at $prune_west 0 $prune_base MY
place_macro_at $group $group_x $group_base MY
place_macro_at $prune_east [expr {$die_width - $prune_width}] $prune_base R0

# ------------------------------------------------------------------------------
# Channels and taps
# ------------------------------------------------------------------------------

cut_rows_in $prune_width [expr {$group_base - $fp_halo}] $group_x $die_height

tapcell -distance $fp_tap_pitch \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $fp_halo -halo_width_y $fp_halo

# Cells are thinned at the channel mouth so the wires to the upper pins of the
# west macro can leave the channel.
set mouth_top [expr {$group_base - $fp_halo}]
create_blockage -region [list $prune_width [expr {$mouth_top - 6.0}] [expr {$group_x + $group_width + $fp_halo}] $mouth_top] \
    -soft

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc south {from to} {
    return [format "bottom:%.3f-%.3f" [expr {$from * $::die_width}] [expr {$to * $::die_width}]]
}

# Spine side: read returns westward, the station inputs eastward
set_io_pin_constraint -region [south 0.02 0.30] -group -order \
    -pin_names [concat rd_valid [bus rd_data 64] init_done [bus queue_free 2]]
set_io_pin_constraint -region [south 0.31 0.36] -pin_names [concat rst_n scan_en [bus slice_id 2]]
set_io_pin_constraint -region [south 0.49 0.51] -pin_names clk
set_io_pin_constraint -region [south 0.52 0.98] -group -order \
    -pin_names [concat slot_valid [bus slot_data 92]]

# One scan pair at the middle of each chain's strip
for {set chain 0} {$chain < 8} {incr chain} {
    set middle [expr {($chain + 0.5) / 8.0}]
    set_io_pin_constraint -region [south [expr {$middle - 0.02}] [expr {$middle + 0.02}]] \
        -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Copy link on the east edge under the east macro
set band_top [expr {$prune_base - $fp_halo}]
set_io_pin_constraint -region [format "right:0.5-%.3f" [expr {$band_top - 0.5}]] -group -order \
    -pin_names [concat copy_valid [bus copy_data 128] copy_credit copy_link_up]
