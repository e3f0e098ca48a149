# ==============================================================================
# mdf_lookup.flow.sdc : lookup partition, implementation flow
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

# Request slot from the issue gate
set_input_delay  {*}$outside -max 230 [get_ports req_*]
set_input_delay  {*}$outside -min   0 [get_ports req_*]

# Reset from the top
set_input_delay  {*}$outside -max 250 [get_ports rst_n]
set_input_delay  {*}$outside -min   0 [get_ports rst_n]

# Result slot to the stations
set_output_delay {*}$outside -max 410 [get_ports res_*]
set_output_delay {*}$outside -min   0 [get_ports res_*]

# Read data and status
set return_outputs [get_ports {rd_valid rd_data* init_done}]
set_output_delay {*}$outside -max 290 $return_outputs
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
