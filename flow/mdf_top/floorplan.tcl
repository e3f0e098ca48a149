# ==============================================================================
# floorplan.tcl : mdf_top outline, partitions, pins and taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Data flows west to east: the west strip, the lookup at half height, then
# the spine at half height with two slice columns on either side of it. North
# slices are R0 and south slices MX, so every slice faces the spine with its
# input, read and clock pins.
lassign [master_size mdf_slice]  slice_width slice_height
lassign [master_size mdf_lookup] lookup_width lookup_height

set core_height [expr {2 * $slice_height + $fp_spine_height}]
set die_height  [snap_up [expr {$core_height + 2 * $fp_core_margin}] $fp_macro_step]
set fit_width   [expr {$fp_west_strip + $lookup_width + 2 * $slice_width + 2 * $fp_slice_channel + $fp_east_margin}]
set die_width   [snap_up [expr {max($fp_aspect_ratio * $die_height, $fit_width)}] $site_width]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $fp_core_margin $die_width [expr {$die_height - $fp_core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

set core_bottom  $fp_core_margin
set core_top     [expr {$die_height - $fp_core_margin}]
set spine_bottom [expr {$core_bottom + $slice_height}]
set spine_top    [expr {$spine_bottom + $fp_spine_height}]
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]

# Slices by name: 0 and 1 north, 2 and 3 south, the even ones in the west column
set east_column_x [expr {$die_width - $fp_east_margin - $slice_width}]
set west_column_x [expr {$east_column_x - $fp_slice_channel - $slice_width}]

lassign [macros_of mdf_slice] slice0 slice1 slice2 slice3
place_macro -macro_name $slice0 -orientation R0 -location [list $west_column_x $spine_top]
place_macro -macro_name $slice1 -orientation R0 -location [list $east_column_x $spine_top]
place_macro -macro_name $slice2 -orientation MX -location [list $west_column_x $core_bottom]
place_macro -macro_name $slice3 -orientation MX -location [list $east_column_x $core_bottom]

# The lookup stands one plain channel west of the slice columns, and the west
# strip takes what the outline leaves. Its edge is rounded up to a site, from
# where the west column really landed, so the channel stays within 12 um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set placed_west_x [expr {double([[[[ord::get_db_block] findInst $slice0] getBBox] xMin]) / $dbu}]
set lookup [lindex [macros_of mdf_lookup] 0]
set lookup_x [snap_up [expr {$placed_west_x - $fp_slice_channel - $lookup_width}] $site_width]
place_macro -macro_name $lookup -orientation R0 \
    -location [list $lookup_x [expr {$spine_middle - $lookup_height / 2.0}]]

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $fp_tap_pitch \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $fp_halo -halo_width_y $fp_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc bus {name from to} {
    set bits {}
    for {set i $from} {$i <= $to} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

proc edge_span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# West edge: descriptors in, responses out
set_io_pin_constraint -region [edge_span left [expr {0.55 * $die_height}] [expr {0.97 * $die_height}]] \
    -group -order -pin_names [concat desc_valid desc_ready [bus desc_data 0 255]]
set_io_pin_constraint -region [edge_span left [expr {0.10 * $die_height}] [expr {0.45 * $die_height}]] \
    -group -order -pin_names [concat resp_valid resp_ready [bus resp_data 0 63]]

# East edge: each link beside its slice's link pins. The east column's links
# sit level with their slices' bands, the west column's within the spine, and
# the four share the 16 um bands and the spine equally.
proc link_pins {link} {
    set first [expr {128 * $link}]
    return [concat "copy_valid\[$link\]" [bus copy_data $first [expr {$first + 127}]] \
        "copy_credit\[$link\]" "copy_link_up\[$link\]"]
}
set link_span  [expr {($fp_spine_height + 32.0) / 4.0}]
set link_start [expr {$spine_bottom - 16.0}]
foreach link {3 2 0 1} {
    set link_end [expr {$link_start + $link_span}]
    set_io_pin_constraint -region [edge_span right $link_start $link_end] -group -order -pin_names [link_pins $link]
    set link_start $link_end
}

# South edge: the clock enters in the channel between the slice columns
set channel_middle [expr {$west_column_x + $slice_width + $fp_slice_channel / 2.0}]
set_io_pin_constraint -region [edge_span bottom [expr {$channel_middle - 1.0}] [expr {$channel_middle + 1.0}]] -pin_names clk

# North edge: reset and test over the west strip and the lookup
set_io_pin_constraint -region [edge_span top 2.0 [expr {$lookup_x + $lookup_width}]] \
    -pin_names [concat rst_n scan_en [bus scan_in 0 47] [bus scan_out 0 47]]
