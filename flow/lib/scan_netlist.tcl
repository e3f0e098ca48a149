# ==============================================================================
# scan_netlist.tcl : scan twins in a synthesized netlist, unstitched
# ==============================================================================

# The sign-off shift constraints name the scan flops' SE pins, so a level
# that CI judges from its netlist gets its flops swapped here, with SE on
# scan_en and SI tied low. Chains are stitched later, in placement.
yosys -import

set flow_dir $::env(FLOW_DIR)
set build    $::env(FLOW_BUILD)
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

foreach tag $synth_vt_tags {
    foreach lib [vt_liberty $tag SS] {
        read_liberty -overwrite -setattr liberty_cell -lib $lib
    }
}
foreach master $sram_masters {
    read_liberty -overwrite -setattr liberty_cell -lib [sram_liberty $master]
}
read_verilog $build/1_synth.v

# ------------------------------------------------------------------------------
# Swap by cell type
# ------------------------------------------------------------------------------

dict for {plain twin} $scan_twin {
    foreach tag $synth_vt_tags {
        chtype -map ${plain}_ASAP7_75t_$tag ${twin}_ASAP7_75t_$tag
    }
}
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth_scan.v

# Yosys leaves the new pins open, so they are joined in the text.
set netlist_file [open $build/1_synth_scan.v]
set netlist [read $netlist_file]
close $netlist_file
set swapped [regsub -all {(\n\s*SDF[HL]x[0-9]_ASAP7_75t_[LRS]+ \S+\s+\()} $netlist "\\1\n    .SE(scan_en),\n    .SI(1'b0)," netlist]
set netlist_file [open $build/1_synth_scan.v w]
puts -nonewline $netlist_file $netlist
close $netlist_file
puts "Swapped $swapped flops for their scan twins."
