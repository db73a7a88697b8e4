Report excerpts
===============

This file is written by ``runs/reports_excerpt.py`` from the reports that ``make reports`` puts in
``build/reports/``, so it is regenerated rather than edited. Run: release run 1.0, clean checkout of
commit c0ea7d7.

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
     - 7.669
     - 5.807
     - 5.825
     - 19.302
     - 0.100
     - 29.925
     - 49.227
   * - TT
     - idle
     - 0.107
     - 0.615
     - 1.330
     - 2.053
     - 0.133
     - 29.876
     - 31.928
   * - SS
     - full load
     - 6.489
     - 4.969
     - 4.824
     - 16.283
     - 0.799
     - -
     - -
   * - SS
     - idle
     - 0.631
     - 0.739
     - 1.227
     - 2.597
     - 1.035
     - -
     - -

Idle standard-cell power against full load: 10.64% at TT, 15.95% at SS (the specification's limit is
15% at TT).

Stage slack
-----------

Worst setup slack in ps of each selection-pipeline stage at SS in ``func``, with its endpoint.
Spread 199.9 ps against the specification's 120 ps. Verdict: fail: the stage slacks spread over
199.9 ps, more than 120 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - slack
     - worst endpoint
   * - 1
     - 151
     - 46.4
     - ``u_sel.u_argmax.sel_s1_key[124]$_DFF_P_/D``
   * - 2
     - 41
     - 86.0
     - ``u_sel.u_argmax.sel_s2_key[12]$_DFF_P_/D``
   * - 3
     - 53
     - 94.3
     - ``u_sel.u_argmax.sel_s3_max_onehot[29]$_SDFF_PN0_/D``
   * - 4
     - 347
     - 39.3
     - ``u_sel.u_rsqrt.sel_s4_cross[33]$_DFFE_PP_/D``
   * - 5
     - 131
     - 25.9
     - ``u_sel.g_lane[1].u_lane.sel_s5_pivot_difference[15]$_DFF_P_/D``
   * - 6
     - 1209
     - 9.6
     - ``u_sel.g_lane[0].u_lane.sel_s6_a_sum_low[11]$_SDFF_PN0_/D``
   * - 7
     - 558
     - 37.7
     - ``u_sel.g_lane[1].u_lane.sel_s7_m3[49]$_DFF_P_/D``
   * - 8
     - 300
     - 209.5
     - ``u_sel.g_lane[1].u_lane.sel_s8_acc_q_sum[7]$_DFFE_PP_/D``
   * - 9
     - 160
     - 75.0
     - ``u_sel.g_lane[1].u_lane.sel_s9_acc_i[36]$_DFFE_PP_/D``
   * - 10
     - 76
     - 84.4
     - ``u_sel.g_lane[1].u_lane.sel_s10_e_q[1]$_SDFFCE_PP1P_/D``
   * - 11
     - 306
     - 41.2
     - ``u_sel.u_scale.g_queue[1].sel_s11_queue.entry_data[0][102]$_DFFE_PP_/D``
   * - 12
     - 46
     - 106.0
     - ``u_sel.u_scale.sel_s12_e[4]$_DFFE_PP__copy1/D``
   * - 13
     - 68
     - 22.2
     - ``u_sel.u_scale.sel_s13_scaled_sum[18]$_DFFE_PP_/D``
   * - 14
     - 69
     - 148.7
     - ``u_sel.u_scale.sel_s14_scaled[30]$_DFFE_PP_/D``
   * - 15
     - 142
     - 116.0
     - ``u_sel.u_scale.sel_s15_limit_sum[21]$_DFFE_PP_/D``
   * - 16
     - 405
     - 73.1
     - ``u_sel.g_lane[0].u_lane.sel_s16_write_queue.entry_data[0][40]$_DFFE_PP_/D``
   * - 17
     - 83
     - 107.6
     - ``u_sel.u_scale.sel_s17_magnitude[30]$_DFFE_PP_/D``
   * - 18
     - 21
     - 57.2
     - ``u_sel.u_scale.sel_s18_update_norm[9]$_SDFFCE_PP0P_/D``
   * - 19
     - 512
     - 97.2
     - ``u_sel.sel_s19_active[16]$_SDFFE_PP0P_/D``

Fanout
------

Sinks of every register output, counted through buffers and inverters: 9,917 registers, at most 32
sinks, 0 over the limit of 32, 16 synchronizer and reset registers left out. Verdict: pass. The
largest 5:

.. list-table::
   :header-rows: 1

   * - sinks
     - cell
     - register
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[0].u_lane.stream_word[14]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[1].u_lane.stream_word[2]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[2].u_lane.g_two_halves.row_operand[1]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[4].u_lane.stream_word[14]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[6].u_lane.g_two_halves.row_operand[6]$_DFFE_PP_``
