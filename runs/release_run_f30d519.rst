Release run of f30d519
======================

This run was the first release run 1.0. Its final layout kept only 3.6 ps of hold at FF, and the
ECO stage was changed to keep 10 ps (``eco_hold_margin.rst``); release run 1.0
(``release_1_0.rst``) was then made again from a clean checkout of the changed commit. The run
below is ``make signoff NUM_CORES=8`` and then ``make views NUM_CORES=8`` in a clean
checkout of commit f30d519, with an empty build folder and an empty HOME, started at 11:10 UTC on
2026-12-26. It built synthesis, floorplan, placement, the clock tree, routing, the ECO stage, the
power trace, the own checks, the views and the whole sign-off. ``signoff run --release`` and
``signoff run --record`` were then run on its layout in the same checkout, each with its own
output folder, and ``make reports`` wrote the report excerpt. The figures of the repository came
from this run until release run 1.0 was made again.

Flow
----

Stage times at 8 threads (ORFS's elapsed table)::

  1_2_yosys            142 s        3_3_place_gp         256 s        5_1_grt            546 s
  2_1_floorplan         38 s        3_4_place_resized     98 s        5_2_route        5,000 s (27.1 GB)
  3_1_place_gp_skip_io  54 s        3_5_place_dp         120 s        6_report           256 s
  3_2_place_iop         14 s        4_1_cts              359 s
  ECO stage: route session 72 min of detailed routing (28.7 GB peak), Vt-swap session 4 min 16 s

Every database of the flow has the SHA-1 of the first release run (commit 9181094) and of the ECO
stage of 05de6e9 on that run's routed database, from which the figures of the last records come::

  1_synth.odb 23383c4b5cdc   3_place.odb fb1e06a4e6a9   5_route.odb 17eef7664958
  2_floorplan.odb 7ca4340f3f08   4_cts.odb c5f3c3a2d960   6_final.odb (base) bb013f4ab9cb
  eco/6_1_route.odb 9577192f72b1   eco/6_final.odb acdd0863fcde

No input of a flow stage changed between 9181094 and f30d519 up to the routed layout, and the
ECO scripts did not change between 05de6e9 and f30d519; at a fixed thread count the flow repeats
exactly. Only the streamed GDS differs, in its time stamps.

ECO stage
---------

The same lines as in ``eco_stage.rst``::

  ECO cells: 4 new, 0 resized, 3 moved, 0 removed
  ECO nets rerouted: 390
  Detailed route attempt 1 stopped at 1 pins without access point, so 48 more nets are rerouted.
  [INFO DRT-0199]   Number of violations = 22340.      (iteration 0 of the second attempt)
  routed: slow setup worst slack -15.2 ps at _122440_/ENA
  routed: fast hold worst slack 0.5 ps at u_cs2.u_ram/wd_in[0]
  ECO Vt swaps: 54 cells, 0 refused
  after: slow setup worst slack 5.6 ps at _122437_/ENA
  after: fast hold worst slack 3.6 ps at u_cs2.u_ram/wd_in[29]

Sign-off
--------

The sign-off command inside ``make signoff`` (``-j 8``)::

  OPEN  rtl          4 of 6 items passed, 928 s
        fail registers: 6089 of 9667 registers' next states differ from the RTL: ...
        fail macros: 212 of 558 macro inputs differ from the RTL: ...
        note: 765 registers of the RTL have no partner: u_sel.g_lane[0].u_lane.sel_s6_a_sum_high_1[4], ...
        note: 933 registers of the final netlist have no partner: u_chain.credits[0], ...
  SIGNOFF OPEN sus_node (not signed off): 29 passed; open: rtl; not applicable: lock, frozen,
  antenna, levels

The own checks in the same ``make signoff``::

  CHECK PASS power_trace, power_idle, utilization, slvt_share, clock_tree, reset_x, fanout,
             scan_shift, port_slacks
  FIGURE stage_slack_spread_ps 199.9
  CHECK FAIL stage_slack: the stage slacks spread over 199.9 ps, more than 120 ps

so ``make signoff`` exited with status 2 after the sign-off command had finished; ``make views``
then found nothing to do, since the sign-off had built the views. ``signoff run --release``
(``-j 6``, its own output folder)::

  FAIL  rtl          4 of 6 items passed, 1156 s
  SIGNOFF FAIL sus_node (not signed off): 29 passed; failed: rtl; not applicable: lock, frozen,
  antenna, levels

``signoff run --record`` (``-j 6``) ended ``SIGNOFF OPEN`` with 28 passed and ``record`` not
applicable, and left ``runs/signoff.csv`` unchanged. ``lock`` has nothing to compare in a clone
outside the folder of the locked limits; ``signoff lock`` in the repository gives ``LOCK PASS``.
The rebuilt LEF and Liberty files equal the committed ones byte for byte (``rebuilt`` passed), as
do the floorplan and routed pictures that ``make floorplan-picture`` and
``flow/layout_picture.tcl`` drew again from the run's final layout. ``make reports`` wrote the
same excerpt as before but for the run's name.

Figures of the final layout (from the sign-off report and the own checks of this run): setup in
``func`` +1.9 ps at SS, +109.7 ps at TT, +166.2 ps at FF; in ``shift`` +5,136, +5,375 and
+5,500 ps; hold +32.0 ps at SS, +18.9 ps at TT, +3.6 ps at FF; clock pin slew at TT 57.1 ps; data
pin slew 297.4 ps at SS; port registers within 26.7 ps of the mean clock arrival; ``clk``
insertion 327.9 to 473.7 ps at SS; 75,076 cells, cell area 10,658 um2, utilization 57.49%, SLVT
share 6.07%; power 62.6 mW at TT over the workload; IR drop 1.06% on VSS and 1.25% on VDD;
stage-slack spread 199.9 ps.

Not done
--------

- The ECO route still stops once at DRT-1231 and then routes the whole block again (72 minutes).
  A probe with the pin's nets named before the first route in a fresh session is described in
  ``eco_stage.rst``; it was not carried into the ECO stage.
- No second clean-checkout run was made to show that the flow repeats on another machine; the
  figures rest on this machine's tools at 8 threads.
