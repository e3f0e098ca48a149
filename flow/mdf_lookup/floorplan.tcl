# ==============================================================================
# floorplan.tcl : mdf_lookup outline, macros, pins and taps
# ==============================================================================

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Every macro spans the full height: the ways in two columns of two near the
# west (input) edge, pins east, and the adjacency macros in two columns near
# the east (output) edge, pins west. The logic column between them is the only
# block of rows, and both pin faces border it.
lassign [master_size fakeram7_256x34] way_width way_height
lassign [master_size fakeram_256x128] adjacency_width adjacency_height

# The adjacency macros meet the north edge. One core margin is added below
# them, because a macro edge that stops inside the margin lies outside the core.
set die_height  [snap_up [expr {$adjacency_height + $fp_core_margin}] $fp_macro_step]
set core_height [expr {$die_height - 2 * $fp_core_margin}]

# The ways stand flush with the north and south edges. Their halos must cover
# the gap between them, since any row left there would be far under 14 um.
set way_gap [expr {$die_height - 2 * $way_height}]
if {$way_gap > 2 * $fp_halo} {
    utl::error FLW 17 [format "Gap of %.2f um between the stacked ways is not covered by their halos." $way_gap]
}

# The logic column takes the whole free area, so its width meets the
# utilization target directly.
set logic_width [expr {max($cell_area / $fp_utilization / $core_height, $fp_logic_column)}]
set way_pair_width       [expr {2 * $way_width + $fp_pin_channel}]
set adjacency_pair_width [expr {2 * $adjacency_width + $fp_pin_channel}]
set die_width [snap_up [expr {$fp_west_strip + $way_pair_width + 2 * $fp_halo + $logic_width \
                              + $adjacency_pair_width + $fp_east_strip}] $site_width]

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
# Taps
# ------------------------------------------------------------------------------

# The halos remove the rows in the pin channels and edge strips, so taps and
# cells go only into the logic column.
tapcell -distance $fp_tap_pitch \
    -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $fp_halo -halo_width_y $fp_halo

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

proc edge_span {edge from to} {
    return [format "%s:%.3f-%.3f" $edge $from $to]
}

# Requests from the west strip, results and read data to the spine
set_io_pin_constraint -region [edge_span left [expr {0.05 * $die_height}] [expr {0.95 * $die_height}]] \
    -group -order -pin_names [concat req_valid [bus req_data 185]]
set_io_pin_constraint -region [edge_span left 0.0 [expr {0.05 * $die_height}]] -pin_names {rst_n init_done}
set_io_pin_constraint -region [edge_span right [expr {0.48 * $die_height}] [expr {0.52 * $die_height}]] \
    -pin_names clk
set_io_pin_constraint -region [edge_span right [expr {0.53 * $die_height}] [expr {0.98 * $die_height}]] \
    -group -order -pin_names [concat res_valid [bus res_data 92]]
set_io_pin_constraint -region [edge_span right [expr {0.02 * $die_height}] [expr {0.47 * $die_height}]] \
    -group -order -pin_names [concat rd_valid [bus rd_data 64]]

# Scan from the top region above the partition, over the logic column
set logic_west [expr {$way_east_x + $way_width + $fp_halo}]
set logic_east [expr {$adjacency_west_x - $fp_halo}]
set scan_pins {scan_en}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -region [edge_span top [expr {$logic_west + 2.0}] [expr {$logic_east - 2.0}]] \
    -pin_names $scan_pins
