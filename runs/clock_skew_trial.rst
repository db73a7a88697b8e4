Clock skew between gating levels
================================

Run: the flow's clock-tree step (``do-4_1_cts`` of ORFS, with the make variables of the
repository's Makefile) on the placed database of the third pass, once with the flow of commit
7cd5d69 and once with the level balance of ``flow/cts_balance.tcl`` (commit ea85d8f). The figures are the flow's
placement estimate at the slow corner (clock wires on M5), read by ``flow/cts_levels.tcl`` at the
end of the step, after timing repair. The tree builder's own view was read in a separate session
with its debug output for insertion delay.

What was seen
-------------

In the third pass the registers behind a coarse and a fine gate arrived earliest and the ungated
ones latest. The same placement gives the same picture with the placement estimate::

    [INFO FLW-0931] behind 0 gates: 279 registers, mean 508.1 ps (493.6 to 518.9)
    [INFO FLW-0931] behind 1 gates: 3456 registers, mean 488.0 ps (462.1 to 526.2)
    [INFO FLW-0931] behind 2 gates: 5912 registers, mean 472.6 ps (433.4 to 510.6)

The tree builder first builds a tree for each clock gate and for the registers of each net, and
then balances their latencies. It estimates each of the 176 subtrees before balancing at 215 to
510 ps (mean 427 ps), and raises the others towards the latest one::

    [DEBUG CTS-insertion delay] register tree clk_regs: average sink arrival is 2.162e-10
    [DEBUG CTS-insertion delay] register tree _064185_: average sink arrival is 5.099e-10
    [INFO CTS-0036]  inserted 96 delay buffers

The ungated register tree (``clk_regs``) got a chain of 15 delay buffers of about 21 ps each, and
the three fine gates on the ungated clock one of 12, so both reach the 510 ps of the latest subtree.
The gates under the coarse gates share their coarse gate's tree, where the builder inserts only a
few delay buffers, so their registers stay near their own 470 ps. The spread between the levels is
therefore set by the balancing target, the latest subtree, and not by the estimate of any one
subtree. ``-balance_levels`` had changed nothing in the slew trials, and the builder has no option
for its target.

Fix
---

After the build and the leaf moves, and before the SRAM feed, ``flow/cts_balance.tcl`` finds every
subtree that holds registers and no further gate (175 of them: the leaf-level gates, the register
trees of the coarse gates and the ungated register tree) and moves its mean register arrival onto
the mean of all clk registers:

- a late subtree loses delay buffers of the tree builder on its own trunk, or above its input pin
  where the buffer is alone on its input net and every path below it ends in a late subtree,
- an early subtree gets BUFx12f buffers at its input pin, about 20 ps each.

The step measures again after each round, because a removed buffer puts its loads on the net above
and moves the neighbours. A first version also removed delay buffers that shared their input net.
It pulled the levels to 488.4, 483.0 and 478.8 ps, but it put those loads on two nets of the
``sel_clk`` tree and took 15 of its buffer inputs to 62 to 93 ps. With the rule above, two rounds
settle and four subtrees stay 20 to 24 ps late, where only shared buffers lie above them::

    [INFO FLW-0940] 175 subtrees without a further gate, 9647 registers, target 478.6 ps
    [INFO FLW-0941] Round 1: 7 delay buffers removed, 78 buffers inserted
    [INFO FLW-0941] Round 2: 0 delay buffers removed, 3 buffers inserted
    [INFO FLW-0941] Round 3: 0 delay buffers removed, 0 buffers inserted
    [WARNING FLW-0942] Subtree at _122326_/CLK stays +24.0 ps from the target

Results
-------

Read with ``flow/cts_levels.tcl`` on the third pass's own ``4_1_cts.odb``, the unchanged flow gives
the same levels within 1 ps (508.0, 487.5 and 472.0 ps). Hold buffers are counted by name in the
database. The unchanged flow's log reported 5,426 of them, and its database holds 6,834.

.. list-table:: Clock-tree step at SS, placement estimate, after timing repair
   :header-rows: 1

   * - figure
     - flow of 7cd5d69
     - with the level balance
   * - ungated registers (279), mean (range)
     - 508.1 (493.6 to 518.9) ps
     - 488.6 (474.0 to 499.4) ps
   * - registers behind one gate (3,456)
     - 488.0 (462.1 to 526.2) ps
     - 483.1 (462.1 to 509.9) ps
   * - registers behind a coarse and a fine gate (5,912)
     - 472.6 (433.4 to 510.6) ps
     - 480.2 (465.7 to 504.4) ps
   * - all clk registers, mean and sigma
     - 479.2 ps, 17.6 ps
     - 481.5 ps, 8.2 ps
   * - SRAM clock pins ahead of the mean
     - 37.3 (14.3 to 57.6) ps
     - 39.5 (27.0 to 55.9) ps
   * - port register farthest from the mean (412 registers)
     - +39.1 ps
     - -18.8 ps
   * - register clock pin slew
     - 52.7 ps max, 13 over 50 ps, 0 over 60 ps
     - the same
   * - inputs of tree buffers and gates over 60 ps
     - 76 (141.1 ps max)
     - the same 76 pins
   * - tree buffers, of which delay buffers
     - 1,186, 96
     - 1,267, 89
   * - hold buffers
     - 6,834
     - 6,277
   * - hold buffers on each ch_data input before it splits
     - 4
     - 3
   * - setup WNS and TNS
     - -22.7 ps (``ch_data[115]`` to ``u_chw.head_data[115]``), -0.049 ns
     - +2.2 ps (``u_sel.sel_s6_pivot_row[353]``), 0
   * - hold WNS
     - +13.3 ps
     - +14.2 ps
   * - cells, standard-cell area without taps
     - 75,510, 10,680 um2
     - 75,028, 10,659 um2

The ``u_chw`` data registers now take their clock at 486.3 ps on average, against 509.2 ps before,
so the ``ch_data`` inputs need less hold padding at FF and their setup at SS is met at this stage.

What was not checked
--------------------

- Global and detailed routing and the sign-off parasitics were not run, so the routed level means,
  the sign-off hold buffers of global route and the setup of ``ch_data`` after routing are open.
- The levels were measured at SS only. The fast corner, where hold is repaired, and the clock pin
  slew at TT were not read.
- The 76 tree buffer inputs over 60 ps at SS, placement estimate, were there before the change and
  are not addressed here.
- The idle power was not measured. Of the 81 inserted buffers, 79 lie behind a coarse gate and 2
  on the ungated clock, and 7 delay buffers were removed.
- The unchanged flow ran on two threads and the balanced one on three.
