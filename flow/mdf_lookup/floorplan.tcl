# ==============================================================================
# floorplan.tcl : mdf_lookup outline, macros, pins and taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Nickname ways stand in two columns near the west (input) edge, two on the
# north edge and two on the south edge, pins east. The adjacency macros stand
# on the north edge near the east (output) edge, pins west. Each column pair
# has a pin channel, and the logic lies between the pairs.
lassign [master_size fakeram7_256x34] way_width way_height
lassign [master_size fakeram_256x128] adjacency_width adjacency_height

set die_height [snap_up [expr {$adjacency_height + $fp_row_band}] $fp_macro_step]
set core_height [expr {$die_height - 2 * $fp_core_margin}]

set way_pair_width       [expr {2 * $way_width + $fp_pin_channel + $fp_halo}]
set adjacency_pair_width [expr {2 * $adjacency_width + $fp_pin_channel + $fp_halo}]
set way_keepout       [expr {4 * ($way_width + $fp_halo) * ($way_height + $fp_halo) \
                             + 2 * $fp_pin_channel * $way_height}]
set adjacency_keepout [expr {$adjacency_pair_width * ($adjacency_height + $fp_halo)}]
set keepout_area      [expr {$way_keepout + $adjacency_keepout}]

# The width meets the utilization target, but never closes the logic column
# between the pairs below fp_logic_column.
set area_width [expr {($cell_area / $fp_utilization + $keepout_area) / $core_height}]
set fit_width  [expr {$fp_west_strip + $way_pair_width + $fp_logic_column + $adjacency_pair_width + $fp_east_strip}]
set die_width  [snap_up [expr {max($area_width, $fit_width)}] $site_width]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 $fp_core_margin $die_width [expr {$die_height - $fp_core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# fakeram pins are all on the left edge, so MY turns them east.
lassign [macros_of fakeram7_256x34] way0 way1 way2 way3
lassign [macros_of fakeram_256x128] adjacency0 adjacency1

set way_west_x [expr {$fp_west_strip}]
set way_east_x [expr {$way_west_x + $way_width + $fp_pin_channel}]
set way_top_y  [expr {$die_height - $way_height}]
place_macro_at $way0 $way_west_x $way_top_y MY
place_macro_at $way1 $way_east_x $way_top_y MY
place_macro_at $way2 $way_west_x 0 MY
place_macro_at $way3 $way_east_x 0 MY

set adjacency_east_x [expr {$die_width - $fp_east_strip - $adjacency_width}]
set adjacency_west_x [expr {$adjacency_east_x - $fp_pin_channel - $adjacency_width}]
set adjacency_y      [expr {$die_height - $adjacency_height}]
place_macro_at $adjacency0 $adjacency_west_x $adjacency_y R0
place_macro_at $adjacency1 $adjacency_east_x $adjacency_y R0

# ------------------------------------------------------------------------------
# Channels and taps
# ------------------------------------------------------------------------------

set way_west_end [expr {$way_west_x + $way_width}]
cut_rows_in $way_west_end [expr {$way_top_y - $fp_halo}] $way_east_x $die_height
cut_rows_in $way_west_end 0 $way_east_x [expr {$way_height + $fp_halo}]
cut_rows_in [expr {$adjacency_west_x + $adjacency_width}] [expr {$adjacency_y - $fp_halo}] \
    $adjacency_east_x $die_height

tapcell -distance $fp_tap_pitch \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $fp_halo -halo_width_y $fp_halo

# Cells are thinned at the channel mouths so the wires to the inner pins can
# leave them.
set way_pair_east [expr {$way_east_x + $way_width + $fp_halo}]
create_blockage -soft -region [list $way_west_end [expr {$way_top_y - $fp_halo - 6.0}] $way_pair_east [expr {$way_top_y - $fp_halo}]]
create_blockage -soft -region [list $way_west_end [expr {$way_height + $fp_halo}] $way_pair_east [expr {$way_height + $fp_halo + 6.0}]]
create_blockage -soft -region [list [expr {$adjacency_west_x - $fp_halo}] [expr {$adjacency_y - $fp_halo - 6.0}] \
    [expr {$adjacency_east_x + $adjacency_width}] [expr {$adjacency_y - $fp_halo}]]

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

proc edge_region {edge from to} {
    set length [expr {$edge in {left right} ? $::die_height : $::die_width}]
    return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

# Requests from the west strip, results and read data to the spine
set_io_pin_constraint -region [edge_region left 0.05 0.95] -group -order \
    -pin_names [concat req_valid [bus req_data 185]]
set_io_pin_constraint -region [edge_region left 0.00 0.05] -pin_names {rst_n init_done}
set_io_pin_constraint -region [edge_region right 0.48 0.52] -pin_names clk
set_io_pin_constraint -region [edge_region right 0.53 0.98] -group -order \
    -pin_names [concat res_valid [bus res_data 92]]
set_io_pin_constraint -region [edge_region right 0.02 0.47] -group -order \
    -pin_names [concat rd_valid [bus rd_data 64]]

# Scan from the top region above the partition
set scan_pins {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region [edge_region top 0.30 0.70] -pin_names $scan_pins
