Clock tree trials for the clock pin slew
========================================

The second pass missed the clock pin slew at TT (73.8 ps against the kit's 60 ps on 42 of 9,885
pins, leaves of the ``sel_s6_pivot_row`` registers). We built the tree again on the second pass's
placed database (``3_place.odb`` of commit 4b5234c) with several settings, each with the SRAM feed
and the flow SDC applied as in the flow, and read the register clock arrivals and the clock pin
slews at SS with placement parasitics, before any timing repair.

The high slews sat on a few nets, not on the leaves in general::

  clknet_leaf_7__067660_      BUFx12f  24 sinks  bbox 77.1 x 18.4 um
  clknet_leaf_1__067660_      BUFx12f  24 sinks  bbox 65.6 x  7.3 um
  clknet_4_1_0__067658_       BUFx8     8 sinks  bbox 59.6 x 10.3 um
  clknet_leaf_10_ring_clk_regs BUFx12f 20 sinks  bbox 71.5 x 19.2 um
  delaynet_48_clk             BUFx12f   3 sinks  bbox 186.9 x 8.1 um

The registers behind one fine gate spread along rows (a Gram lane's row and stream words, the
tail's shift copies), so a leaf cluster spans 50 to 77 um whatever the cluster diameter, and the
H-tree branches on BUFx8 drive 60 um stubs. Smaller clusters, ``-balance_levels`` and a slew target
for the characterization (``configure_cts_characterization -max_slew``) changed nothing or little.
A buffer every 25 um on the tree wires and only the two strongest buffers fixed it.

.. list-table:: Trials at SS after placement (clk and ring_clk registers and SRAMs)
   :header-rows: 1

   * - clusters (size, um)
     - buffers
     - buffer distance
     - slew max (ps)
     - pins over 60 ps
     - mean arrival (ps)
     - sigma (ps)
   * - 24, 40
     - BUFx12f, x8, x4f
     - default
     - 70.2
     - 31
     - 474.2
     - 16.2
   * - 24, 40 and -balance_levels
     - BUFx12f, x8, x4f
     - default
     - 70.2
     - 31
     - 474.2
     - 16.2
   * - 16, 30
     - BUFx12f, x8, x4f
     - default
     - 69.8
     - 23
     - 471.7
     - 15.7
   * - 12, 25
     - BUFx12f, x8, x4f
     - default
     - 69.8
     - 23
     - 473.3
     - 16.3
   * - 24, 40, max_slew 50
     - BUFx12f, x8, x4f
     - default
     - 70.2
     - 31
     - 474.2
     - 16.2
   * - 24, 40
     - BUFx12f, x8, x4f
     - 25 um
     - 61.8
     - 11
     - 483.8
     - 15.1
   * - 24, 40
     - BUFx12f, x8, x4f
     - 18 um
     - 64.2
     - 17
     - 540.8
     - 16.4
   * - 20, 30
     - BUFx12f, x8, x4f
     - 25 um
     - 96.6
     - 6
     - 481.7
     - 16.1
   * - 24, 40
     - **BUFx16f, x12f**
     - **25 um**
     - **57.1**
     - **0**
     - **456.9**
     - **12.8**
   * - 24, 40
     - BUFx24, x16f, x12f
     - 25 um
     - 54.5
     - 0
     - 493.8
     - 12.5
   * - 20, 30
     - BUFx16f, x12f
     - 25 um
     - 63.4
     - 1
     - 455.1
     - 13.2

We keep the bold row (``flow/cts.mk``). BUFx24 lowers the slew a little more but adds 37 ps of
insertion. ``flow/cts_trial.tcl`` reproduces the first and the kept rows on the clk registers
alone::

  make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=TRIAL NUM_CORES=2 \
    CTS_BUF_LIST="BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L" CTS_TRIAL_ARGS="-sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 -distance_between_buffers 25" run RUN_SCRIPT=flow/cts_trial.tcl

  before: 9609 clk registers, arrival min 402.8, 1% 432.6, mean 474.7, 99% 506.1, max 511.4,
          sigma 16.3 ps; slew max 70.2 ps, 31 over 60, 76 over 50
  after:  9609 clk registers, arrival min 392.6, 1% 431.0, mean 457.3, 99% 484.6, max 488.0,
          sigma 12.7 ps; slew max 57.1 ps, 0 over 60, 17 over 50

The spread of the clk register arrivals falls from 108.6 to 95.4 ps and the mean insertion by
17 ps. Hold before repair improves from -85.6 to -77.2 ps. These are placement estimates. The
routed figures come from the next full run. Not tried: splitting the spread gated groups by
placement before the tree is built.
