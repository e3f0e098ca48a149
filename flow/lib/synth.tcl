# ==============================================================================
# synth.tcl : Yosys synthesis of one level
# ==============================================================================

yosys -import

set flow_dir $::env(FLOW_DIR)
set build    $::env(FLOW_BUILD)
source $flow_dir/lib/kit.tcl
source $flow_dir/$::env(FLOW_LEVEL)/setup.tcl

file mkdir $build/reports

# ------------------------------------------------------------------------------
# Libraries as black boxes
# ------------------------------------------------------------------------------

set map_libs {}
foreach tag $synth_vt_tags {
    lappend map_libs {*}[vt_liberty $tag SS]
}
# Every SRAM of the project is read, since slang elaborates each wrapper in the
# file list, also at a level that has none.
set macro_libs {}
foreach master $sram_masters {
    lappend macro_libs [sram_liberty $master]
}
foreach lib [concat $map_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

set rtl_root $::env(FLOW_RTL_ROOT)
set rtl_files {}
set list_file [open $::env(FLOW_RTL_LIST)]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend rtl_files $rtl_root/$line
}
close $list_file

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design_name]
foreach module $synth_black_boxes {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init

hierarchy -check -top $design_name

# Wrappers stay as instances, so SRAMs and clock gates keep queryable paths.
# Slang names each instance's module after its path (mdf_sram_256x64$mdf_slice.u_group).
setattr -mod -set keep_hierarchy 1 {*}$synth_keep_modules

# ------------------------------------------------------------------------------
# Generic synthesis
# ------------------------------------------------------------------------------

synth -top $design_name -flatten -noabc -extra-map +/choices/kogge-stone.v
opt -purge
renames -wire

# ------------------------------------------------------------------------------
# Flops
# ------------------------------------------------------------------------------

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}
set flop_tag [lindex $synth_vt_tags 0]
dfflibmap -liberty [lindex [vt_liberty $flop_tag SS] end] {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------------------
# Logic mapping
# ------------------------------------------------------------------------------

set constraint_file $build/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell [lindex $min_buffer 0]"
puts $constraint "set_load 3.9"
close $constraint

set liberty_args {}
foreach lib $map_libs {
    lappend liberty_args -liberty $lib
}

# Delay-driven mapping at the clock period, then ABC's own buffering and sizing
abc -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    {*}$liberty_args {*}$dont_use_args -constr $constraint_file -D $synth_period_ps

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell
insbuf -buf {*}$min_buffer

# ------------------------------------------------------------------------------
# Checks and netlist
# ------------------------------------------------------------------------------

tee -o $build/reports/synth_check.txt check
set stat_args {}
foreach lib [concat $map_libs $macro_libs] {
    lappend stat_args -liberty $lib
}
tee -o $build/reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# OpenSTA reads no parameters. The black boxes carry only their defaults, so
# their parameter lists are dropped from the netlist.
if {[llength $synth_black_boxes] > 0} {
    set netlist_file [open $build/1_synth.v]
    set netlist [read $netlist_file]
    close $netlist_file
    foreach module $synth_black_boxes {
        regsub -all "(\n\\s*$module) #\\((?:\\s*\\.\\w+\\(\[^()\]*\\),?)*\\s*\\)" $netlist {\1} netlist
    }
    set netlist_file [open $build/1_synth.v w]
    puts -nonewline $netlist_file $netlist
    close $netlist_file
}
