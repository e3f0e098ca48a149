.. ==========================================================================
.. flat-03.rst
.. Flat timing reports of the clean run, worst endpoint by owner
.. ==========================================================================

=========================================================
Run flat-03: flat timing of signoff-01, report excerpts
=========================================================

1 Run
=====

``make check-flat-timing`` ran in the clean run signoff-01 on the final
netlists and SPEF of the three levels, with each slice instance read by its
own SPEF path. It wrote ``flat_func_ss.rpt``, ``flat_func_ff.rpt``,
``flat_shift_ss.rpt`` and ``flat_shift_ff.rpt`` to ``build/handoff/flat``,
with the five worst endpoints of each owner and their full clock paths.
Every mode and corner passed.

2 Excerpt
=========

The worst endpoint of each owner in each report is listed below, slack in
ps. In the top's shift setup the worst endpoint is the reset synchronizer's
first stage, which is bounded by its maximum delay.

.. code-block:: text

   flat_func_ss   hold top              40.2  g_station[2].u_station.slot_data[71]$_DFF_P_
   flat_func_ss   hold u_lookup         30.5  u_lookup/stage5_slot[64]$_DFF_P_
   flat_func_ss   hold u_slice0         23.5  u_slice0/head_data[46]$_DFF_P_
   flat_func_ss   hold u_slice1         23.5  u_slice1/head_data[46]$_DFF_P_
   flat_func_ss   hold u_slice2         23.5  u_slice2/head_data[46]$_DFF_P_
   flat_func_ss   hold u_slice3         23.5  u_slice3/head_data[46]$_DFF_P_
   flat_func_ss   setup top             22.5  u_intake.u_head_gate/u_icg
   flat_func_ss   setup u_lookup       153.9  u_lookup/stage4_slot[63]$_DFF_P_
   flat_func_ss   setup u_slice0        82.9  u_slice0/copy_data[75]$_DFF_P_
   flat_func_ss   setup u_slice1        82.9  u_slice1/copy_data[75]$_DFF_P_
   flat_func_ss   setup u_slice2        82.9  u_slice2/copy_data[75]$_DFF_P_
   flat_func_ss   setup u_slice3        82.9  u_slice3/copy_data[75]$_DFF_P_
   flat_func_ff   hold top              13.6  req_data[65]$_DFF_P_
   flat_func_ff   hold u_lookup          8.1  u_lookup/stage4_slot[43]$_DFF_P_
   flat_func_ff   hold u_slice0          6.8  u_slice0/copy_data[49]$_DFF_P_
   flat_func_ff   hold u_slice1          6.8  u_slice1/copy_data[49]$_DFF_P_
   flat_func_ff   hold u_slice2          6.8  u_slice2/copy_data[49]$_DFF_P_
   flat_func_ff   hold u_slice3          6.8  u_slice3/copy_data[49]$_DFF_P_
   flat_func_ff   setup top            215.2  copy_data[24]
   flat_func_ff   setup u_lookup       470.8  u_lookup/u_adjacency.g_macro[1].u_sram/u_macro
   flat_func_ff   setup u_slice0       319.8  u_slice0/u_link.credit_q$_SDFF_PP0_
   flat_func_ff   setup u_slice1       342.8  u_slice1/slot_data_q[54]$_DFF_P_
   flat_func_ff   setup u_slice2       351.9  u_slice2/u_link.credit_q$_SDFF_PP0_
   flat_func_ff   setup u_slice3       339.3  u_slice3/port_macs[19]$_DFF_P_
   flat_shift_ss  hold top              40.2  g_station[2].u_station.slot_data[71]$_DFF_P_
   flat_shift_ss  hold u_lookup         30.5  u_lookup/stage5_slot[64]$_DFF_P_
   flat_shift_ss  hold u_slice0         23.5  u_slice0/head_data[46]$_DFF_P_
   flat_shift_ss  hold u_slice1         23.5  u_slice1/head_data[46]$_DFF_P_
   flat_shift_ss  hold u_slice2         23.5  u_slice2/head_data[46]$_DFF_P_
   flat_shift_ss  hold u_slice3         23.5  u_slice3/head_data[46]$_DFF_P_
   flat_shift_ss  setup top            844.1  u_reset.u_sync/stage1_q$_DFF_P_
   flat_shift_ss  setup u_lookup      6367.3  u_lookup/u_adjacency.g_macro[0].u_word_gate/u_icg
   flat_shift_ss  setup u_slice0      6346.6  u_slice0/u_mask.u_stage11_gate/u_icg
   flat_shift_ss  setup u_slice1      6298.4  u_slice1/u_mask.u_stage11_gate/u_icg
   flat_shift_ss  setup u_slice2      6344.7  u_slice2/u_mask.u_stage11_gate/u_icg
   flat_shift_ss  setup u_slice3      6288.1  u_slice3/u_mask.u_stage11_gate/u_icg
   flat_shift_ff  hold top              13.6  req_data[65]$_DFF_P_
   flat_shift_ff  hold u_lookup          8.1  u_lookup/stage4_slot[43]$_DFF_P_
   flat_shift_ff  hold u_slice0          6.8  u_slice0/copy_data[49]$_DFF_P_
   flat_shift_ff  hold u_slice1          6.8  u_slice1/copy_data[49]$_DFF_P_
   flat_shift_ff  hold u_slice2          6.8  u_slice2/copy_data[49]$_DFF_P_
   flat_shift_ff  hold u_slice3          6.8  u_slice3/copy_data[49]$_DFF_P_
   flat_shift_ff  setup top            888.0  u_reset.u_sync/stage1_q$_DFF_P_
   flat_shift_ff  setup u_lookup      6599.8  u_lookup/u_stage4_gate/u_icg
   flat_shift_ff  setup u_slice0      6582.7  u_slice0/u_queue.store_entry[20].u_gate/u_icg
   flat_shift_ff  setup u_slice1      6542.3  u_slice1/u_queue.store_entry[20].u_gate/u_icg
   flat_shift_ff  setup u_slice2      6578.9  u_slice2/u_queue.store_entry[20].u_gate/u_icg
   flat_shift_ff  setup u_slice3      6531.9  u_slice3/u_queue.store_entry[20].u_gate/u_icg
