Report excerpts
===============

This file is written by ``runs/reports_excerpt.py`` from the reports that ``make reports`` puts in
``build/reports/``, so it is regenerated rather than edited. Run: second pass (layout of commit
4b5234c).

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
     - 7.650
     - 5.766
     - 4.819
     - 18.235
     - 0.101
     - 29.925
     - 48.160
   * - TT
     - idle
     - 0.112
     - 0.616
     - 1.259
     - 1.986
     - 0.134
     - 29.876
     - 31.862
   * - SS
     - full load
     - 6.501
     - 4.941
     - 3.948
     - 15.389
     - 0.797
     - -
     - -
   * - SS
     - idle
     - 0.665
     - 0.741
     - 1.119
     - 2.525
     - 1.028
     - -
     - -

Idle standard-cell power against full load: 10.89% at TT, 16.41% at SS (the specification's limit is
15% at TT).

Stage slack
-----------

Worst setup slack in ps of each selection-pipeline stage at SS in ``func``, with its endpoint.
Spread 264.3 ps against the specification's 120 ps. Verdict: fail: stage 3 has no endpoint, stage 10
has no endpoint, stage 18 has no endpoint, the stage slacks spread over 264.3 ps, more than 120 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - endpoints
     - slack
     - worst endpoint
   * - 1
     - 151
     - 11.1
     - ``u_sel.u_argmax.sel_s1_key[72]$_DFF_P_/D``
   * - 2
     - 41
     - 30.4
     - ``u_sel.u_argmax.sel_s2_index[0]$_DFF_P_/D``
   * - 3
     - 0
     - -
     - no register named ``sel_s3_``
   * - 4
     - 356
     - 33.5
     - ``u_sel.u_rsqrt.sel_s4_cross[19]$_DFFE_PP_/D``
   * - 5
     - 38
     - 258.1
     - ``u_sel.sel_s5_pivot_data$_SDFF_PP0_/D``
   * - 6
     - 1275
     - -6.2
     - ``u_sel.g_lane[0].u_lane.sel_s6_a_sum[15]$_SDFF_PN0__copy3/D``
   * - 7
     - 500
     - 28.5
     - ``u_sel.g_lane[1].u_lane.sel_s7_m3_carry[24]$_DFF_P_/D``
   * - 8
     - 304
     - 159.1
     - ``u_sel.g_lane[0].u_lane.sel_s8_acc_i_sum[32]$_DFFE_PP_/D``
   * - 9
     - 160
     - 85.1
     - ``u_sel.g_lane[1].u_lane.sel_s9_acc_i[36]$_DFFE_PP_/D``
   * - 10
     - 0
     - -
     - no register named ``sel_s10_``
   * - 11
     - 306
     - 44.7
     - ``u_sel.u_scale.g_queue[0].sel_s11_queue.entry_data[2][9]$_DFFE_PP_/D``
   * - 12
     - 47
     - 79.3
     - ``u_sel.u_scale.sel_s12_e[8]$_DFFE_PP__copy1/D``
   * - 13
     - 68
     - 24.7
     - ``u_sel.u_scale.sel_s13_scaled_sum[11]$_DFFE_PP_/D``
   * - 14
     - 69
     - 120.1
     - ``u_sel.u_scale.sel_s14_scaled[30]$_DFFE_PP_/D``
   * - 15
     - 80
     - 225.3
     - ``u_sel.u_scale.sel_s15_l[0]$_SDFFCE_PP1P__copy1/D``
   * - 16
     - 432
     - 12.7
     - ``u_sel.u_scale.sel_s16_limit_carry[24]$_DFFE_PP_/D``
   * - 17
     - 83
     - 75.2
     - ``u_sel.u_scale.sel_s17_magnitude[24]$_DFFE_PP_/D``
   * - 18
     - 0
     - -
     - no register named ``sel_s18_``
   * - 19
     - 576
     - 234.3
     - ``u_sel.sel_s19_norm[469]$_DFFE_PP_/D``

Fanout
------

Sinks of every register output, counted through buffers and inverters: 9,869 registers, at most 32
sinks, 0 over the limit of 32, 16 synchronizer and reset registers left out. Verdict: pass. The
largest 5:

.. list-table::
   :header-rows: 1

   * - sinks
     - cell
     - register
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[0].u_lane.g_two_halves.row_operand[14]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[1].u_lane.g_two_halves.row_operand[6]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[1].u_lane.stream_word[0]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[1].u_lane.stream_word[2]$_DFFE_PP_``
   * - 32
     - SDFHx1_ASAP7_75t_L
     - ``u_gram.g_lane[3].u_lane.g_two_halves.row_operand[9]$_DFFE_PP_``
