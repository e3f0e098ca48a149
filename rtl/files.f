rtl/mdf_pkg.sv
rtl/mdf_sram_256x128.sv
rtl/mdf_sram_256x64.sv
rtl/mdf_sram_256x34.sv
rtl/mdf_clock_gate.sv
rtl/mdf_reset_sync.sv
rtl/mdf_lookup_adjacency.sv
rtl/mdf_lookup_drops.sv
rtl/mdf_lookup_nickname.sv
rtl/mdf_lookup_tree.sv
rtl/mdf_lookup.sv
rtl/mdf_slice_config.sv
rtl/mdf_slice_link.sv
rtl/mdf_slice_mask.sv
rtl/mdf_slice_queue.sv
rtl/mdf_slice_select.sv
rtl/mdf_slice.sv
rtl/mdf_top_collect.sv
rtl/mdf_top_intake.sv
rtl/mdf_top_issue.sv
rtl/mdf_top_reset.sv
rtl/mdf_top_response.sv
rtl/mdf_top_return.sv
rtl/mdf_top_station.sv
rtl/mdf_top.sv
