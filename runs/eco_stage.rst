ECO stage on the release layout
===============================

This run is the ECO stage of commit 05de6e9 on the routed layout of the first release run (flow
variant ``base`` of commit 9181094, ``release_run_9181094.rst``). Between the two commits no input
of a flow stage up to the routed layout changed (``git diff 9181094 05de6e9`` touches only the ECO
and view scripts, the own checks and the documents), so the routed database of the release run was
copied into a clone of 05de6e9 and only the ECO stage, the views and the sign-off ran there, at 8
threads (``make build/flow/results/asap7/sus_node/eco/6_final.gds``, then ``make views`` and ``make
signoff``). The release run of f30d519 (``release_run_f30d519.rst``), a clean checkout, rebuilt
this layout with the same SHA-1. The hold target of the swaps was later raised from 2 to 10 ps
(``eco_hold_margin.rst``).

Cause
-----

The release run's ECO stage repaired with the resizer. With parasitics read from SPEF, this
OpenROAD gives the resizer no parasitics source (``EST-0027``), so ``repair_timing`` started from
-2.9 ps where the sign-off parasitics gave -30.3 ps, and gained 11 ps. A probe on the release
layout then swapped the cells of the failing paths to their SLVT flavour in OpenSTA with the
sign-off parasitics: 24 swaps took setup at SS from -30.3 to +6.4 ps, with hold unchanged. The
kit's RVT, LVT and SLVT cells have the same outline and pins (their LEF views differ only in the
implant layers), so a swap needs no routing.

The slew misses of the release layout are the far loads of one net: ``net4335``, a ``BUFx10``
placed at x = 94 um that drives 60 loads from x = 101 to 160 um, which is also on the worst setup
path. The clock pin slew misses are on three leaves, the worst ``clknet_leaf_7_gram_clk_regs`` with
24 sinks over 63 um.

Change
------

``flow/eco.tcl`` splits each clock leaf with a sink over 60 ps at SS and each net with a load over
the Liberty slew limit in two: a copy of the driver on the same inputs takes the half of the loads
along the net's longer axis, and each driver goes to the middle of its own loads. It routes the
changed nets and their neighbours' nets again and extracts the result. ``flow/eco_swap.tcl`` then
swaps path cells to SLVT for setup (up to 10 ps of slack) and to RVT for hold (up to 2 ps), each swap
kept only if the other check's slack through the cell holds.

ECO stage
---------

::

  before: slow setup worst slack -30.3 ps at u_sel.u_rsqrt.sel_s4_cross[33]$_DFFE_PP_/D
  before: fast hold worst slack 0.6 ps at u_cs2.u_ram/wd_in[0]
  before: 20 clock pins over 60 ps, worst 83.1 ps
  Net clknet_leaf_7_gram_clk_regs (24 loads, BUFx16f_ASAP7_75t_L): 12 loads move to eco_split_0
  Net clknet_2_1__leaf__064136_ (11 loads, BUFx16f_ASAP7_75t_L): 6 loads move to eco_split_1
  Net clknet_2_3__leaf__064140_ (14 loads, BUFx16f_ASAP7_75t_L): 7 loads move to eco_split_2
  Net net4335 (60 loads, BUFx10_ASAP7_75t_L): 30 loads move to eco_split_3
  ECO cells: 4 new, 0 resized, 3 moved, 0 removed
  ECO nets rerouted: 390
  [ERROR DRT-1231] Pin u_sel.u_scale.sel_s16_square_sum\[4\]$_DFFE_PP_/SE does not have access point
  Detailed route attempt 1 stopped at 1 pins without access point, so 48 more nets are rerouted.
  [INFO DRT-0199]   Number of violations = 22340.      (iteration 0 of the second attempt)
  [INFO DRT-0199]   Number of violations = 0.          (70 min 21 s, 28.2 GB)
  routed: slow setup worst slack -15.2 ps at _122440_/ENA
  routed: fast hold worst slack 0.5 ps at u_cs2.u_ram/wd_in[0]
  routed: 9 clock pins over 60 ps, worst 60.8 ps
  Setup round 1: 21 endpoints under 10.0 ps, 46 cells to swap.
  Setup round 2: 11 endpoints under 10.0 ps, 4 cells to swap.
  Setup round 3: 7 endpoints under 10.0 ps, 2 cells to swap.
  Setup round 4: 3 endpoints under 10.0 ps, 0 cells to swap.
  Hold round 1: 1 endpoints under 2.0 ps, 2 cells to swap.
  ECO Vt swaps: 54 cells, 0 refused
  after: slow setup worst slack 5.6 ps at _122437_/ENA
  after: fast hold worst slack 3.6 ps at u_cs2.u_ram/wd_in[29]

Of the 54 swaps, 39 went from RVT to SLVT and 13 from LVT to SLVT for setup, and 2 (a ``BUFx3`` and
the ``u_chw.head_data[0]`` flop) from LVT to RVT for hold. The DRT-1231 pin is on a flop at
(14.7, 88.0) um, far from every change; it stopped the release run's ECO route on the same pin.
The router's retry then routed the whole block again from the guides, as in the release run's ECO
stage, so the ECO route took 70 minutes instead of the few minutes of an incremental one. A probe
afterwards read the release layout, ran ``global_route -start_incremental`` and
``-end_incremental`` with no change, and ``detailed_route``: it stopped at the same pin within the
first iteration, with the fillers removed and with them kept. A second probe (copy of
``flow/eco.tcl`` with the extra nets named up front, stopped at 60% of the first iteration to
free memory for the clean-checkout run's route) read the release layout in a fresh session and
destroyed the wires of the pin's cell and its row neighbours together with the ECO's 390 nets
(438 in all) before the first route: the router passed the pin without DRT-1231 and had 1,693
violations at 60% of the first iteration (13 min 27 s, 25.9 GB), where the retry of the same
session ended that iteration with 22,340. That points at the retry inside the session of the
failed route, not at the pin itself, as the cause of the full reroute; naming the pin's nets in a
fresh session was not carried into the ECO stage, whose committed run gives the final layout. The three
endpoints left under 10 ps (``_122437_/ENA`` and two other clock-gate enables, from ``res_ready``)
have no cell left to swap.

Sign-off
--------

``make signoff`` in the clone, then ``signoff run signoff/sus_node.toml --record -j 10`` on the same
layout from the repository (with the locked limits compared), both with the rebuilt views committed
and the pending rows of setup, data slew and clock slew removed:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  faults       9 of 9 items passed
  OPEN  rtl          4 of 6 items passed      (tool: row, 6,089 of 9,667 registers)

.. list-table::
   :header-rows: 1

   * - figure
     - release layout (9181094)
     - ECO layout (05de6e9)
   * - setup, func, SS / TT / FF
     - -30.3 / +110.5 / +165.5 ps
     - +1.9 / +109.7 / +166.2 ps
   * - hold, both modes, SS / TT / FF
     - +32.8 / +20.0 / +0.6 ps
     - +32.0 / +18.9 / +3.6 ps
   * - clock pin slew at TT
     - 78.5 ps on 9 pins
     - 57.1 ps at most
   * - data pin slew, worst
     - 396.2 ps (FF), 30 pins over 320 ps
     - 297.4 ps (SS), none over
   * - port registers from the mean clock arrival
     - 27.3 ps
     - 26.7 ps
   * - clk insertion at SS (``clock_tree.tcl``)
     - 327.9 to 474.2 ps
     - 327.9 to 473.7 ps
   * - placed cells, SLVT share
     - 75,062, 6.00%
     - 75,076, 6.07%
   * - final utilization
     - 57.48%
     - 57.49%
   * - stage slack spread (own check)
     - 237.9 ps
     - 199.9 ps (stage 6 at +9.6, stage 8 at +209.5 ps)
   * - Liberty harness, worst judged difference
     - 10.95 ps (SS), 5.89 ps (FF)
     - 0.01 ps (SS and FF), with the models of 207664c
   * - routing check
     - 1 M3 corner spacing
     - pass
   * - power at TT, standard cells full load / idle
     - 19.301 / 2.051 mW
     - 19.303 / 2.054 mW

``signoff run signoff/sus_node.toml --release -j 12`` on the same layout from 233d29a ends
``SIGNOFF FAIL sus_node (not signed off): 30 passed; failed: rtl``: the release bars fail the open
``rtl`` row, and the recorded figures match ``runs/signoff.csv``.

The setup figure of sign-off (+1.85 ps from ``res_ready`` to ``_122437_/ENA``) is 3.8 ps under the
ECO stage's own (+5.6 ps), since sign-off's SDC resolves the register that the port budgets count
from by itself. The stage slack spread still misses its 120 ps (``signoff/pending``).
