# ============================================================================
# mdf_top.toml
# Sign-off configuration of the top level
# ============================================================================

include  = ["signoff/mdf_top.limits.toml", "signoff/mdf_top.power.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/mdf_top/1_synth.v"
odb   = "build/mdf_top/6_final.odb"
gds   = "build/mdf_top/6_final.gds"

# ----------------------------------------------------------------------------
# Hardened partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "mdf_lookup"
lef  = "build/mdf_lookup/views/mdf_lookup.lef"
gds  = "build/mdf_lookup/6_final.gds"
lib  = { slow = "build/mdf_lookup/views/mdf_lookup_slow.lib", fast = "build/mdf_lookup/views/mdf_lookup_fast.lib", typical = "build/mdf_lookup/views/mdf_lookup_typical.lib" }

[[macro]]
name = "mdf_slice"
lef  = "build/mdf_slice/views/mdf_slice.lef"
gds  = "build/mdf_slice/6_final.gds"
lib  = { slow = "build/mdf_slice/views/mdf_slice_slow.lib", fast = "build/mdf_slice/views/mdf_slice_fast.lib", typical = "build/mdf_slice/views/mdf_slice_typical.lib" }

# ----------------------------------------------------------------------------
# Macros inside the partitions
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mdf_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdf_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The west and east edges in func are the specification's. Shift keeps
# those delays, and the scan ports are bounded in both modes.
[[timing.port]]
name      = ["clk", "rst_n"]
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["desc_*", "resp_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.380]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["copy_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.200]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Longest bound on the asynchronous reset
[timing]
max_delay_ns = 0.941

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is asynchronous and enters the two-flop reset synchronizer u_reset.u_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "every flop takes SI in shift, so rst_n reaches no register through D"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"
