First release run (commit 9181094)
==================================

This was the first release run, ``make signoff NUM_CORES=8`` in a clean checkout of commit 9181094,
started with an empty build folder at 02:22 UTC. It built the flow to the routed layout and the ECO
stage, and then ran the own checks, the views and the whole sign-off on the ECO stage's layout. That
layout failed DRC, LVS and the routing check (section "ECO layout at sign-off"), so the release
layout is the routed layout of the same run (flow variant ``base``), which was then signed off with
``-D variant=base`` and its views built from it. Against the third pass the run carries:

- the ECO stage after routing (7cd5d69), which repairs slew, setup and hold with the sign-off
  parasitics of the routed layout and writes the final layout as the flow variant ``eco``,
- slew repair aimed 10% under the 320 ps limit in every ``repair_design`` of the flow (7cd5d69),
- leaf buffers that reach more than 15 um moved to the middle of their sinks after the tree
  (7cd5d69),
- the level balance of the clk tree (``flow/cts_balance.tcl``, ``clock_skew_trial.rst``).

A first start of the same run on 7cd5d69 was stopped in detailed routing, because the level
balance of the tree was ready by then and changes the layout from the tree on.

Flow
----

::

  3_4_place_resized  repair_design -verbose -slew_margin 10   Inserted 2 buffers in 1 nets.
  4_1_cts            [INFO FLW-0923] 184 leaf buffers moved to the middle of their sinks
                     [INFO FLW-0940] 175 subtrees without a further gate, 9647 registers, target 455.9 ps
                     [INFO FLW-0941] Round 1: 7 delay buffers removed, 45 buffers inserted
                     [INFO FLW-0941] Round 2: 0 delay buffers removed, 10 buffers inserted
                     [WARNING FLW-0942] Subtree at _122379_/CLK stays +44.1 ps from the target  (10 such)
                     [INFO RSZ-0032] Inserted 5969 hold buffers.   worst slack max 0.26  min 13.29
                     [INFO FLW-0930] clk registers: 9647, mean 457.4 ps (427.3 to 500.5), sigma 9.8 ps
                     [INFO FLW-0931] behind 0 gates: 279 registers, mean 471.0 ps (457.0 to 479.4)
                     [INFO FLW-0931] behind 1 gates: 3456 registers, mean 455.0 ps (427.3 to 476.0)
                     [INFO FLW-0931] behind 2 gates: 5912 registers, mean 458.2 ps (443.0 to 500.5)
  5_1_grt            Total overflow 0 / 0 / 0      [INFO RSZ-0032] Inserted 350 hold buffers.
  5_2_route          [INFO DRT-0199]   Number of violations = 0.   (71 min 49 s, 27.3 GB)
  6_report           Design area 15730 um^2 58% utilization.

The tree figures are placement estimates at the end of the clock tree step. The third pass's tree
database holds 6,866 cells named ``hold*``, this one 5,969.

ECO stage
---------

The ECO stage read sign-off's SS and FF parasitics of the routed layout::

  before: slow setup worst slack -30.3 ps at u_sel.u_rsqrt.sel_s4_cross[33]$_DFFE_PP_/D
  before: slow hold worst slack 32.8 ps at u_chain.u_up_fifo.slots[5][42]$_DFFE_PP_/D
  before: fast setup worst slack 166.8 ps at _122437_/ENA
  before: fast hold worst slack 0.6 ps at u_cs2.u_ram/wd_in[0]
  before: 20 clock pins over 60 ps, worst 83.1 ps
  ECO cells: 8 new, 3 resized, 0 moved, 0 removed
  ECO nets rerouted: 204
  [ERROR DRT-1231] Pin u_sel.u_scale.sel_s16_square_sum\[4\]$_DFFE_PP_/SE does not have access point
  Detailed route attempt 1 stopped at 1 pins without access point, so 17 more nets are rerouted.

The ``ch_data`` setup miss of the third pass is gone before the ECO stage: with the levels
balanced, the ``u_chw`` data registers are no longer clocked last, and each ``ch_data`` input
got fewer hold buffers. The remaining setup miss is the round start of stage 4.

The clock pins over the limit sit on three leaves, the worst ``clknet_leaf_7_gram_clk_regs`` with
24 sinks over about 60 um and 141 um of routed wire, 121 um of it on M2 and M3. Moving its buffer
gained nothing, since the detailed placer found no room near the middle of the sinks and put the
buffers back. Splitting such a leaf onto a copy of its buffer was written and placed in a trial
(commit 3f170d1), but not routed: the ECO route itself took about an hour here, because its first
iteration found 14,338 violations, as many as the full route.

After the route the ECO stage's own extraction gave::

  after: slow setup worst slack -19.4 ps at u_sel.u_rsqrt.sel_s4_cross[33]$_DFFE_PP_/D
  after: slow hold worst slack 31.3 ps at u_chain.u_up_fifo.slots[5][25]$_DFFE_PP_/D
  after: fast hold worst slack 5.8 ps at u_cs3.u_ram/wd_in[31]
  after: 24 clock pins over 60 ps, worst 83.8 ps

The repair before routing had reached +6.4 ps on placement estimates of the new nets. The route
moved the whole layout (its first iteration found 14,338 violations), and the setup came back to
-19.4 ps. One round was not enough, and a second round costs another hour of routing.

ECO layout at sign-off
----------------------

Sign-off on the ECO stage's layout (the run's own ``make signoff``) ended with ``drc``, ``lvs`` and
``routing`` failing, besides the expected ``rebuilt`` (views of the third pass still committed)::

  fail gds/wires: 150 wires, vias or pins of the database are missing from the GDS: on M2 at
       152.754 19.017 um, on M2 at 152.754 26.577 um, ...
  fail rule/V1.M2.EN.2: 17979 of 'enclosure of V1 by M2 on one side : 5nm' ...
  fail rule/M3.S.6: 1471 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
  fail rules/Corner_Spacing/M3: 5489 in .../routing/violations.txt ...

The ECO stage extracted its parasitics before it wrote the layout, and the extraction rewrites the
wires of the database: the DEF then carries paths such as ``VIA23 ( 152760 * ) ( 152757 * 0 )``,
whose end caps are lost. A probe confirmed the cause without any routing: the third pass's layout,
taken through only the tail of the ECO stage (fillers off, extraction, fillers, write), failed the
same check with 134 shapes missing at the same kind of places, and the same tail with the layout
written before the extraction passed ``lvs`` and ``routing`` (``signoff run --only lvs,routing``
with its own output folder). ``flow/eco.tcl`` now writes the layout first. The ECO
stage was not run again with that order, because its route takes about 75 minutes.

The same sign-off run gave, for the ECO layout: setup at SS -19.4 ps on 10 endpoints (TNS
-82.8 ps), data slew within the limit everywhere, clocks open on the clock pin slew, and the other
groups passing as before.

Release layout at sign-off
--------------------------

The routed layout of the same run was then taken as the release layout. Its views were written by
the view scripts with ``FINAL`` set to the routed results (``make views`` with that ``FINAL`` would
have rebuilt the ECO stage's GDS through the ECO rule, so the recipes were run one by one), the
committed LEF and Liberty files were renewed from them, and the open items were renewed. Then
``signoff run signoff/sus_node.toml -D variant=base -j 10 --record`` ended::

  SIGNOFF FAIL sus_node (not signed off): 23 passed; failed: routing, faults;
  open: rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, levels, record

  fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: clknet_4_15__leaf__064225_ and
       net7070 at 171.063 87.147 um
  error own_liberty_harness: the command fails without the fault: CHECK FAIL liberty_harness:
       ch_ready setup differs from flat timing by 10.94 ps, ...
  fail setup/func/SS: -0.030331 ns, u_sel.sel_s19_active[5]$_SDFFE_PP0P_/QN to
       u_sel.u_rsqrt.sel_s4_cross[33]$_DFFE_PP_/D; 13 of 20581 endpoints miss, by 0.1567 ns in all
  fail slew/func/FF: 31 pins over; worst _081866_/B 0.3962 ns (at most 0.32)
  fail slew/func/TT: 78.485 ps (at most 60), u_gram.g_lane[2].u_lane.product_sum_q[16]$_DFF_P_/CLK;
       9 of 9933 pins over

The clone that ran it lies outside the shared folder, so ``lock`` had nothing to compare there.
The router reported no violation, but the sign-off holds the clock leaf, which has a non-default
rule, to the LEF's spacing. The Liberty harness at SS misses its own 10 ps tolerance by 0.95 ps on
three output setup slacks; the tolerance was already close in the third pass (9.85 ps).

.. list-table:: Third pass and release layout
   :header-rows: 1

   * - figure
     - third pass (f0bab81)
     - release layout (9181094)
   * - setup, func SS / TT / FF (ps)
     - -37.1 (11 endpoints) / +115.1 / +174.3
     - -30.3 (13 endpoints) / +110.5 / +165.5
   * - hold, SS / TT / FF (ps)
     - +22.1 / +14.9 / +4.5
     - +32.8 / +20.0 / +0.6
   * - data pin slew, worst (ps)
     - 328.3 at FF on 14 pins
     - 396.2 at FF on 31 pins
   * - clock pin slew at TT (ps)
     - 73.2 on 19 pins
     - 78.5 on 9 pins
   * - clk insertion at SS (ps)
     - 346.9 to 508.6
     - 327.9 to 474.2
   * - hold buffers after the tree and at global route
     - 6,866 and 480
     - 5,969 and 350
   * - placed cells, cell area (um2)
     - 76,031, 10,718
     - 75,062, 10,657
   * - final utilization
     - 57.71%
     - 57.48%
   * - port registers from the mean arrival (ps)
     - 40.0
     - 27.3
   * - stage slack spread (ps)
     - 165.7
     - 237.9
   * - standard-cell power at TT, full load and idle (mW)
     - 19.093 and 2.098
     - 19.301 and 2.051
   * - IR drop, VSS and VDD
     - 1.12% and 0.91%
     - 1.06% and 1.25%

Not done
--------

- The ECO stage with the layout written before its extraction was not run on this layout, and no
  second ECO round was tried.
- Splitting the clock leaves over the slew limit (commit 3f170d1) was placed in a trial only.
- The stage-slack spread grew in this run with the same RTL (165.7 to 237.9 ps), because stage 4
  now binds at -30.3 ps. Placement and tree changes move single stages by 40 to 140 ps.
- The register arrivals by gating level were measured after the tree, not on the routed layout.
