Report excerpts
===============

This file is written by ``runs/reports_excerpt.py`` from the reports that ``make reports`` puts in
``build/reports/``, so it is regenerated rather than edited. Run: release run 1.1.

Power
-----

Power in mW on the workload run of the testbench: full load over two group periods in steady state,
idle from 200 cycles after the last result to the end of the run. The SRAM models are typical only,
so the SRAM figures are estimates and are given at TT alone. The SRAM model charges its clock pin on
every cycle, with or without an access, so its idle figure is close to its full-load one.

.. list-table::
   :header-rows: 1

   * - corner
     - window
     - logic
     - registers
     - clock tree
     - standard cells
     - of it leakage
     - SRAMs (estimate)
     - total
   * - TT
     - full load
     - 7.413
     - 5.741
     - 6.024
     - 19.178
     - 0.035
     - 29.925
     - 49.103
   * - TT
     - idle
     - 0.053
     - 0.703
     - 1.409
     - 2.165
     - 0.047
     - 29.876
     - 32.041
   * - SS
     - full load
     - 5.994
     - 4.589
     - 4.957
     - 15.541
     - 0.345
     - -
     - -
   * - SS
     - idle
     - 0.278
     - 0.604
     - 1.272
     - 2.155
     - 0.458
     - -
     - -

Idle standard-cell power against full load: 11.29% at TT, 13.87% at SS (the specification's limit is
15% at SS and at TT).

Stage slack
-----------

Worst setup slack in ps of each selection-pipeline stage at SS in ``func``, with its endpoint.
Spread 97.9 ps against the specification's 120 ps. Verdict: pass.

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - slack
     - worst endpoint
   * - 1
     - 151
     - 31.1
     - ``u_sel.u_argmax.sel_s1_key[123]$_DFF_P_/D``
   * - 2
     - 41
     - 56.7
     - ``u_sel.u_argmax.sel_s2_index[9]$_DFF_P_/D``
   * - 3
     - 53
     - 51.5
     - ``u_sel.u_argmax.sel_s3_max_onehot[17]$_SDFF_PN0_/D``
   * - 4
     - 347
     - 41.8
     - ``u_sel.g_lane[1].u_lane.sel_s4_mask[13]$_SDFFE_PP0P_/D``
   * - 5
     - 131
     - 23.7
     - ``u_sel.g_lane[0].u_lane.sel_s5_pivot_sum[16]$_DFF_P_/D``
   * - 6
     - 1207
     - 15.9
     - ``u_sel.g_lane[0].u_lane.sel_s6_a_sum_low[10]$_SDFF_PN0__copy3/D``
   * - 7
     - 558
     - 50.5
     - ``u_sel.g_lane[0].u_lane.sel_s7_m2[13]$_DFF_P_/D``
   * - 8
     - 300
     - 113.8
     - ``u_sel.g_lane[1].u_lane.sel_s8_acc_q_sum[33]$_DFFE_PP_/D``
   * - 9
     - 160
     - 50.7
     - ``u_sel.g_lane[0].u_lane.sel_s9_acc_i[36]$_DFFE_PP_/D``
   * - 10
     - 76
     - 54.7
     - ``u_sel.g_lane[0].u_lane.sel_s10_e_i[0]$_SDFFCE_PP1P_/D``
   * - 11
     - 306
     - 53.3
     - ``u_sel.u_scale.g_queue[0].sel_s11_queue.entry_data[0][18]$_DFFE_PP_/D``
   * - 12
     - 46
     - 68.9
     - ``u_sel.u_scale.sel_s12_e[6]$_DFFE_PP__copy1/D``
   * - 13
     - 68
     - 51.1
     - ``u_sel.u_scale.sel_s13_scaled_carry[20]$_DFFE_PP_/D``
   * - 14
     - 69
     - 77.0
     - ``u_sel.u_scale.sel_s14_scaled[27]$_DFFE_PP_/D``
   * - 15
     - 142
     - 51.0
     - ``u_sel.u_scale.sel_s15_limit_sum[17]$_DFFE_PP_/D``
   * - 16
     - 405
     - 50.3
     - ``u_sel.g_lane[1].u_lane.sel_s16_write_queue.entry_data[0][106]$_DFFE_PP_/D``
   * - 17
     - 83
     - 51.8
     - ``u_sel.u_scale.sel_s17_magnitude[28]$_DFFE_PP_/D``
   * - 18
     - 21
     - 49.7
     - ``u_sel.u_scale.sel_s18_update_norm[9]$_SDFFCE_PP0P_/D``
   * - 19
     - 512
     - 52.7
     - ``u_sel.sel_s19_active[2]$_SDFFE_PP0P_/D``

Fanout
------

Sinks of every register output, counted through buffers and inverters: 9,931 registers, at most 32
sinks, 0 over the limit of 32, 16 synchronizer and reset registers left out. Verdict: pass. The
largest 5:

.. list-table::
   :header-rows: 1

   * - sinks
     - cell
     - register
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[1].u_lane.stream_word[0]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[5].u_lane.g_two_halves.row_operand[14]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[5].u_lane.stream_word[6]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[6].u_lane.g_two_halves.row_operand[14]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_R
     - ``u_gram.g_lane[7].u_lane.stream_word[14]$_DFFE_PP_``
