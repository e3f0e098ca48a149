# ============================================================================
# mdf_lookup.toml
# Sign-off configuration of the lookup partition
# ============================================================================

include = "signoff/mdf_lookup.limits.toml"
design  = "designs/mdf_lookup.json"

[files]
synth = "build/mdf_lookup/1_synth.v"
odb   = "build/mdf_lookup/6_final.odb"
gds   = "build/mdf_lookup/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x128"

# Model only: the slices' group table, which the bench simulates around the lookup
[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/mdf_lookup.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdf_lookup.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are the time outside the lookup port, from the mean clock arrival
# at the lookup registers. These are the second budgets, set from flat
# timing over both levels (flat-02).
[[timing.port]]
name      = ["clk"]
modes     = ["func", "shift"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["req_*"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.230]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rst_n"]
modes     = ["func", "shift"]
input_ns  = [0.0, 0.250]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["res_*"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.410]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["rd_*", "init_done"]
modes     = ["func", "shift"]
output_ns = [0.0, 0.290]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.410]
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

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["req_data[103]", "req_data[104]", "req_data[105]", "req_data[126]", "req_data[127]", "req_data[128]",
          "req_data[133]", "req_data[134]", "req_data[149]", "req_data[179]", "req_data[180]", "req_data[181]"]
reason = "flow_key bits 16-18, 39-41, 46, 47, 62 and 92-94 reach only bits 15:4 of the CRC-16, and the hash-to-tree table is indexed by crc[3:0] (interface, section 5.1)"
