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
reason = "rst_n is asynchronous and enters the two-flop reset synchronizers u_reset.u_sync and u_reset.u_port_sync"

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
names  = ["desc_data[183]", "desc_data[184]", "desc_data[185]", "desc_data[186]", "desc_data[187]",
          "desc_data[188]", "desc_data[189]", "desc_data[190]", "desc_data[191]", "desc_data[192]",
          "desc_data[193]", "desc_data[194]", "desc_data[195]", "desc_data[196]", "desc_data[197]",
          "desc_data[198]", "desc_data[199]", "desc_data[200]", "desc_data[201]", "desc_data[202]",
          "desc_data[203]", "desc_data[204]", "desc_data[205]", "desc_data[206]", "desc_data[207]",
          "desc_data[208]", "desc_data[209]", "desc_data[210]", "desc_data[211]", "desc_data[212]",
          "desc_data[213]", "desc_data[214]", "desc_data[215]", "desc_data[216]", "desc_data[217]",
          "desc_data[218]", "desc_data[219]", "desc_data[220]", "desc_data[221]", "desc_data[222]",
          "desc_data[223]", "desc_data[224]", "desc_data[225]", "desc_data[226]", "desc_data[227]",
          "desc_data[228]", "desc_data[229]", "desc_data[230]", "desc_data[231]", "desc_data[232]",
          "desc_data[233]", "desc_data[234]", "desc_data[235]", "desc_data[236]", "desc_data[237]",
          "desc_data[238]", "desc_data[239]", "desc_data[240]", "desc_data[241]", "desc_data[242]",
          "desc_data[243]", "desc_data[244]", "desc_data[245]", "desc_data[246]", "desc_data[247]",
          "desc_data[248]", "desc_data[249]", "desc_data[250]", "desc_data[251]", "desc_data[252]",
          "desc_data[253]"]
reason = "desc_data[253:183] are reserved in a forwarding descriptor and carry nothing in a configuration packet (interface, sections 3.1 and 3.2)"
