# ==============================================================================
# mdf_top.shift.sdc : top level, scan shift mode
# ==============================================================================

# ------------------------------------------------------------------------------
# Shift clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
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
# Mode
# ------------------------------------------------------------------------------

# Scan flops after the scan swap
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops] == 0} {
    error "mdf_top shift mode: the netlist has no SDF* scan flop"
}

# Shift is set on the scan flops' SE pins and not on the scan_en port. A clock
# gate whose SE is held at 1 passes no clock edge in OpenSTA, so every flop
# behind it would lose its clock.
set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load         5                                  [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan, with the tester's share of the 10 ns cycle outside
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay  {*}$outside -max 3000 $scan_inputs
set_input_delay  {*}$outside -min    0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]

# Functional ports carry no traffic in shift and keep their func budgets.
set west_inputs  [get_ports {desc_valid desc_data* resp_ready}]
set west_outputs [get_ports {desc_ready resp_valid resp_data*}]
set_input_delay  {*}$outside -max  425 $west_inputs
set_input_delay  {*}$outside -min    0 $west_inputs
set_output_delay {*}$outside -max  380 $west_outputs
set_output_delay {*}$outside -min    0 $west_outputs

set east_outputs [get_ports {copy_valid* copy_data* copy_link_up*}]
set_input_delay  {*}$outside -max  380 [get_ports copy_credit*]
set_input_delay  {*}$outside -min    0 [get_ports copy_credit*]
set_output_delay {*}$outside -max  470 $east_outputs
set_output_delay {*}$outside -min    0 $east_outputs

# ------------------------------------------------------------------------------
# Asynchronous reset
# ------------------------------------------------------------------------------

# rst_n counts from the pin, without a reference register.
set_input_delay 0 -clock clk [get_ports rst_n]

# rst_n is asynchronous and goes straight to the first stage of the reset
# synchronizer. Its path there is bounded to one functional cycle instead of
# timed.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n]

# The synchronizer takes rst_n at any time, so that path has no hold check.
set_false_path -hold -from [get_ports rst_n]
