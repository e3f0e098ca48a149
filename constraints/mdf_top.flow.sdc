# ==============================================================================
# mdf_top.flow.sdc : top level, implementation flow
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

# The partitions' fakeram macros have a typical view only. Where a flat netlist
# of both levels brings them in, they are derated by 10% instead of 5%.
set partition_srams [get_lib_cells -quiet */fakeram*]
if {[llength $partition_srams] > 0} {
    set_timing_derate -early -cell_delay 0.90 $partition_srams
    set_timing_derate -late  -cell_delay 1.10 $partition_srams
}

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

# Set ::timing_model_view to 1 before reading this file to write a timing
# view, because write_timing_model counts the driving cell into every arc.
if {![info exists ::timing_model_view] || !$::timing_model_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# West edge, descriptor and response
set west_inputs  [get_ports {desc_valid desc_data* resp_ready}]
set west_outputs [get_ports {desc_ready resp_valid resp_data*}]
set_input_delay  {*}$outside -max 425 $west_inputs
set_input_delay  {*}$outside -min   0 $west_inputs
set_output_delay {*}$outside -max 380 $west_outputs
set_output_delay {*}$outside -min   0 $west_outputs

# East edge, copy links and credits
set east_outputs [get_ports {copy_valid* copy_data* copy_link_up*}]
set_input_delay  {*}$outside -max 380 [get_ports copy_credit*]
set_input_delay  {*}$outside -min   0 [get_ports copy_credit*]
set_output_delay {*}$outside -max 470 $east_outputs
set_output_delay {*}$outside -min   0 $east_outputs

# Scan ports are idle in functional operation and get a short outside delay,
# which leaves the top 300 ps of wire to each partition's chain ports. scan_en
# gets no case value in the flow, so its paths to the clock gates and the scan
# flops are timed and repaired with the rest.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 200 $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max 200 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# rst_n counts from the pin, without a reference register.
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and goes straight to the first stage of the reset
# synchronizer. Its path there is bounded to one cycle instead of timed.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer takes rst_n at any time, so that path has no hold check.
set_false_path -hold -from [get_ports rst_n]
