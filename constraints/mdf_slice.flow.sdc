# ==============================================================================
# mdf_slice.flow.sdc : egress slice, implementation flow
# ==============================================================================

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they are derated by 10%
# instead of 5% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

# Every data input arrives at most with the edge that the top holds at the
# partition's pins, so setup, and the views written from this set, are taken
# at it. Hold is taken at an ideal edge, since the top can drive a pin from a
# register beside it.
# Set ::timing_model_view to 1 before reading this file to write a timing
# view, because write_timing_model counts the clock's driving cell into every
# arc.
set partition_input_transition 80
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
set_input_transition -max $partition_input_transition [all_inputs -no_clocks]
set_input_transition -min 0                           [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Second budgets, from flat timing over both levels (flat-02): the worst top
# share of each group over the instances plus 30 ps, rounded up to 10 ps.

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Station inputs and strap
set station_inputs [get_ports {slot_valid slot_data* slice_id*}]
set_input_delay  {*}$outside -max 320 $station_inputs
set_input_delay  {*}$outside -min   0 $station_inputs

# Reset from the top
set_input_delay  {*}$outside -max 310 [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]

# Copy link
set_input_delay  {*}$outside -max 520 [get_ports copy_credit]
set_input_delay  {*}$outside -min   0 [get_ports copy_credit]
set link_outputs [get_ports {copy_valid copy_data* copy_link_up}]
set_output_delay {*}$outside -max 700 $link_outputs
set_output_delay {*}$outside -min   0 $link_outputs

# Read data, issue credits and status
set return_outputs [get_ports {rd_valid rd_data* queue_free* init_done}]
set_output_delay {*}$outside -max 200 $return_outputs
set_output_delay {*}$outside -min   0 $return_outputs

# Scan
# scan_en gets no case value in the flow, so its paths to the clock gates and
# the scan flops are timed and repaired with the rest. Its budget is 300 ps,
# since its buffer tree over every SE pin takes most of the cycle at SS.
set_input_delay  {*}$outside -max 300 [get_ports scan_en]
set_input_delay  {*}$outside -min   0 [get_ports scan_en]
set_input_delay  {*}$outside -max 500 [get_ports scan_in*]
set_input_delay  {*}$outside -min   0 [get_ports scan_in*]
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
