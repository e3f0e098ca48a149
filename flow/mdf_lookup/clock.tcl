# ==============================================================================
# clock.tcl : mdf_lookup clock tree from the east clock pin
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set cts_root_buffer      BUFx12f_ASAP7_75t_SL
set cts_buffers          {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set cts_cluster_size     12
set cts_cluster_diameter 25
set cts_delay_buffer     BUFx4_ASAP7_75t_L

# Hold is repaired 10 ps past zero. Flat timing read the lookup's hold at FF
# 1.7 ps worse than the lookup alone (-0.9 against +0.84 ps, flat-02), and
# sign-off's extraction read it 4 ps under the flow's 5 ps margin.
set cts_setup_margin     0
set cts_hold_margin      10

# ------------------------------------------------------------------------------
# SRAM clock pins off the net
# ------------------------------------------------------------------------------

set detached_srams [detach_sram_clocks]

# ------------------------------------------------------------------------------
# Register tree
# ------------------------------------------------------------------------------

# The tree builder's dummy loads stop it with CTS-0118 once two corners are
# loaded, so it balances without them.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -repair_clock_nets -dont_use_dummy_load

# ------------------------------------------------------------------------------
# Entry buffer and branch balancing
# ------------------------------------------------------------------------------

remove_tree_delay_buffers

# The entry buffer goes in after the tree, because the tree builder skips a
# clock net that already has a buffer (CTS-0105).
clock_entry_buffer clk $cts_root_buffer

# Branches are raised to the arrival of the latest tenth of the flops, which
# leaves the late tail as the only skew.
estimate_parasitics -placement
balance_clock_branches [flop_arrival_quantile 0.9] $cts_delay_buffer

# ------------------------------------------------------------------------------
# SRAM clock pins on the register tree
# ------------------------------------------------------------------------------

attach_sram_clocks $detached_srams $cts_delay_buffer $cts_root_buffer
repair_clock_nets
detailed_placement
