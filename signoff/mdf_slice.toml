# ============================================================================
# mdf_slice.toml
# Sign-off configuration of the egress slice partition
# ============================================================================

include = "signoff/mdf_slice.limits.toml"
design  = "designs/mdf_slice.json"

[files]
synth = "build/mdf_slice/1_synth.v"
odb   = "build/mdf_slice/6_final.odb"
gds   = "build/mdf_slice/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Model only: the lookup's nickname ways, which the bench simulates around the slice
[[macro]]
name = "fakeram7_256x34"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mdf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are the time outside the slice port, from the mean clock arrival
# at the slice registers. One set serves all four instances. These are the
# second budgets, set from flat timing over both levels (flat-02).
[[timing.port]]
name      = ["clk"]
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["slot_*", "slice_id*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.320]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.310]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["copy_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.520]
output_ns = [0.0, 0.700]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rd_*", "queue_free*", "init_done"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.200]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis, and the RTL ties scan_out low"
