Release run 1.1
===============

The release run built the flow and the ECO stage with ``make eco NUM_CORES=8`` in a clean checkout
of commit 8226ded, with an empty build folder and an empty HOME, started at 08:58 UTC on
2026-12-27. The same checkout was then brought forward to commit 09b3cf4, whose changes after
8226ded touch documents, the testbench, the own checks, ``signoff/pending`` and the committed
views, and no input of the flow or the ECO stage. In it we ran ``make views`` beside
``make check-power``, committed the rebuilt LEF and Liberty files (09b3cf4), and then ran
``signoff run signoff/sus_node.toml -j 8 --record`` beside the other own checks (``make -k -j2``),
``power_idle.tcl`` and ``make reports``. These are the steps of ``make signoff`` and
``make views``, split so that the views were committed before the sign-off read them. The
sign-off ran with ``--record`` because the RTL, the constraints and the ECO stage moved its main
figures. ``make check-power`` ran the idle check of 8226ded (TT only), so ``power_idle.tcl`` of
09b3cf4 ran again on the same activity files.

What changed against release 1.0 (c0ea7d7):

- RTL (8705534): the configuration crossing acknowledges every request of the first 63 ``clk``
  cycles after a compute reset without a copy, the counter snapshot clears during the compute
  reset, and the own FIFO and its credit count hold ``LANES`` entries.
- Constraints (8226ded): ``scan_en`` is free in ``shift`` against its 4 ns budget, and the flow's
  SDC bounds its setup by a six-cycle multicycle and repairs its hold.
- ECO stage (8226ded): ``flow/eco_leakage.tcl`` moves every cell off the clock network whose
  paths keep 50 ps of setup at SS to its next slower flavour, for leakage.

Flow
----

Synthesis 08:58 to 09:02, floorplan to 09:04, placement to 09:20, clock tree to 09:30, global
route to 09:45, detailed route to 11:30 (6,222 s, 0 violations), finish to 11:38. Beside the
detailed route ran a CI rehearsal and other checks, so its time is not comparable with 1.0's
4,643 s. The flow repaired 5,894 hold buffers after the tree and 335 at global route (1.0: 5,969
and 350). Database SHA-1::

  1_synth.odb dc190016026e   3_place.odb 28095696cddf   5_route.odb c796eb8f596d
  2_floorplan.odb 339eea100896   4_cts.odb d6e48e0cbc1a   6_final.odb (base) 169a3525b4f0
  eco/6_1_route.odb 4de550ff2f2e   eco/6_final.odb 71ef491e9f05

ECO stage
---------

The parasitics ran from 11:38 to 11:42, the route session to 14:28, the swap session to 14:40 and
report and GDS to 14:46::

  before: slow setup worst slack -3.0 ps at _123054_/ENA
  before: fast hold worst slack -0.7 ps at u_cs3.u_ram/wd_in[48]
  before: 44 clock pins over 60 ps, worst 73.3 ps
  ECO cells: 4 new, 0 resized, 4 moved, 0 removed
  ECO nets rerouted: 308
  [INFO DRT-0199]   Number of violations = 1074.     (after the second iteration, attempt 1)
  [ERROR DRT-1231] Pin u_sel.g_lane\[0\].u_lane.sel_s16_write_queue.entry_data\[0\]\[13\]$_DFFE_PP_/D does not have access point
  [ERROR DRT-1231] Pin u_chw.skid_data\[0\]$_DFFE_PP_/SE does not have access point
  Detailed route attempt 1 stopped at 2 pins without access point, so 176 more nets are rerouted.
  [INFO DRT-0199]   Number of violations = 23668.    (iteration 0 of attempt 2)
  [INFO DRT-0199]   Number of violations = 1080.     (iterations 4 to 64 of attempt 2)
  routed: slow setup worst slack 3.9 ps at u_sel.g_lane[1].u_lane.sel_s6_a_sum_low[10]$_SDFF_PN0__copy2/D
  routed: fast hold worst slack -1.7 ps at u_cs3.u_ram/wd_in[48]
  after: 0 clock pins over 60 ps, worst 58.1 ps

The second attempt of the ECO route, which routes the whole block again, stopped converging at
1,080 violations and kept them to its last iteration: 1,064 metal spacings (707 on M2, 352 on
M1, 5 on M3), 7 end-of-line keep-outs, 5 shorts and 4 cut spacings, nearly all between a signal
or clock net and the ``VDD`` or ``VSS`` rails. The same stage routed release 1.0 to 0 violations,
and the base layout of this run has 0. The final layout therefore carries these violations.

The swap session::

  Setup round 1: 13 endpoints under 10.0 ps, 29 cells to swap.
  Leakage recovery: 17712 cells with at least 50.0 ps of setup slack.
  Leakage recovery: 16095 swapped after groups of 25, 1617 left.
  Leakage recovery: 2166 of 3216 SLVT cells went on to RVT.
  Hold round 1: 1 endpoints under 10.0 ps, 0 cells to swap.
  ECO leakage swaps: 18261 (15044 {L to R}, 2166 {SL to R}, 1051 {SL to L})
  after: slow setup worst slack 12.8 ps at _123054_/ENA
  after: slow hold worst slack 40.2 ps at u_chw.head_data[36]$_DFFE_PP_/SI
  after: fast hold worst slack 6.6 ps at u_cs3.u_ram/wd_in[48]

The leakage swaps raised the hold at FF from -1.7 to 6.6 ps, and the hold round found no cell to
swap on the path into ``u_cs3.u_ram/wd_in[48]``, so the stage's hold target of 10 ps is missed
there by 3.4 ps in the stage's own timing.

Sign-off
--------

``signoff run signoff/sus_node.toml -j 8 --record`` at 09b3cf4, 14:58 to 15:26::

  FAIL  crossings    8 of 9 items passed, 266 s
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
        u_ring_rst_sync.stage1_q (ring_clk), rst_n (asynchronous) to u_rst_sync.stage1_q (clk).
  PASS  routing      6 of 6 items passed, 644 s
  PASS  drc          3 of 3 items passed, 893 s
  OPEN  mutants      1 of 2 items passed, 1034 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  OPEN  rtl          4 of 6 items passed, 1076 s
        fail registers: 6104 of 9665 registers' next states differ from the RTL: ...
        fail macros: 212 of 558 macro inputs differ from the RTL: ...
  PASS  faults       9 of 9 items passed, 421 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  figures: ... power_mw=62.508 period_ns=0.941 setup_slack_ns=0.012634 hold_slack_ns=0.006621
  timed_endpoints=51489 exceptions=11 excepted_endpoints=20770 max_delays_ns=10.941
  SIGNOFF FAIL sus_node (not signed off): 26 passed; failed: crossings; open: mutants, rtl; not
  applicable: lock, frozen, antenna, levels, record

The two reset crossings appear in ``shift`` now that ``scan_en`` is free there: the scan mux no
longer blocks the synchronizers' D path. Their entries named ``func`` alone and name both modes
since 553c7ff, and ``signoff run --only crossings -j 8`` on the same layout at that commit gave
``PASS  crossings    9 of 9 items passed, 49 s``. The whole sign-off was not run again.

Worst slacks from the sign-off's reports (ps): setup in ``func`` +12.6 at SS
(``u_sel.u_fifo.write_slot[3]``), +119.7 at TT, +176.4 at FF; in ``shift`` +4,184.8, +4,711.8 and
+4,985.4, from ``scan_en``; hold in both modes +40.2 at SS, +23.8 at TT, +6.6 at FF
(``u_cs3.u_ram``). Port registers lie within 23.1 ps of the mean clock arrival. IR drop 0.95% on
VSS, 0.90% on VDD.

Own checks in the same checkout, all ``CHECK PASS``: ``power_idle`` (SS 13.86%, 2.155 against
15.541 mW; TT 11.29%, 2.165 against 19.179 mW), ``stage_slack`` (spread 97.9 ps, stage 6 at +15.9
and stage 8 at +113.8 ps), ``utilization`` (start 53.34%, final 57.61%), ``slvt_share`` (1.34%),
``clock_tree``, ``scan_shift`` (16 chains, 9,947 flops), ``reset_x``, ``fanout`` (32 at most),
``power_trace``, ``port_slacks`` and ``liberty_harness`` (0.01 ps at SS and FF on 481 slacks).
``make reports`` renewed ``runs/reports_excerpt.rst``: SS leakage in the idle window 0.458 mW
(release 1.0: 1.035 mW). The pictures ``floorplan.png`` and ``final_layout.png`` were drawn from
this final layout.

Not done
--------

- The whole sign-off was not run again after the crossings entries changed; only ``crossings``.
- ``signoff run --release`` was not run; the open rows make it fail by definition.
- The cause of the 1,080 violations in the ECO route's report, which the sign-off's ``routing`` and
  ``drc`` checks do not show, was not found.
- The clock pin slew at TT passed in ``electrical``; its worst value was not read.


Probe: the swap session on the base layout
------------------------------------------

To see whether the route session is needed, we ran ``flow/eco_swap.tcl`` of 8226ded in a scratch
folder on a copy of the base layout (``6_final.odb``, 0 routing violations) with the sign-off
parasitics of that layout, without the route session's four buffers::

  ECO leakage swaps: 18220 (15031 {L to R}, 2148 {SL to R}, 1041 {SL to L})
  after: slow setup worst slack 12.4 ps at _123054_/ENA
  after: slow hold worst slack 40.3 ps at u_gram.g_lane[7].u_lane.product_carry_q[7]$_DFF_P_/SI
  after: fast hold worst slack 7.7 ps at u_cs3.u_ram/wd_in[48]

Timing then matches the final layout's, with no routing violation. The 44 clock pins over 60 ps
at SS (worst 73.3 ps) that the route session's buffers repair stay, and their slew at TT, which the
limit names, was not measured in the probe. This layout was not signed off.
