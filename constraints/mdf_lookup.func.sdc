# ==============================================================================
# mdf_lookup.func.sdc : lookup partition, functional mode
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
# Mode
# ------------------------------------------------------------------------------

# Functional operation requires scan_en low.
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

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
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 500 $scan_inputs
set_input_delay  {*}$outside -min   0 $scan_inputs
set_output_delay {*}$outside -max 500 [get_ports scan_out*]
set_output_delay {*}$outside -min   0 [get_ports scan_out*]
