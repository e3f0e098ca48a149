# ==============================================================================
# run.tcl : one flow script with its Tcl stack on error
# ==============================================================================

# openroad -exit prints only the message of an error, so the stack goes to the
# log as well, and the exit status is that of a failed stage.
if {[catch {source $::env(FLOW_SCRIPT)} message]} {
    puts "Error: $message"
    puts $::errorInfo
    exit 1
}
