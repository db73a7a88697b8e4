Third pass
==========

The third pass is ``make finish`` on commit f0bab81 (seven threads), then the own checks, the views
and ``signoff run`` on that layout from commit 402d1bc, which adds only RTL assertions that
synthesis removes (``chformal -remove``). It carries every change since the second pass:

- the fixed outline (die 215.946 x 133.920 um), with ``check-floorplan`` failing on any other,
- stage names on the registers of stages 3, 10 and 18 (44eaf6b),
- the clock tree on BUFx16f and BUFx12f with a buffer every 25 um (53bddb7, ``cts_slew_trial.rst``),
- chain pins placed level west to east (7356be7),
- register arrays mapped to named flops before synthesis (0d2f48e, ``rtl_check_probe.rst``),
- the first stage-balance attempt of the selection pipeline (f0bab81,
  ``stage_balance_attempt1.rst``), reviewed in the design review (R12 to R15).

An earlier start of the same flow on commit 0d2f48e was stopped in detailed routing: the machine ran
out of memory with two detailed routers beside each other (``Out of memory: Killed process``), and
the stage-balance RTL was ready by then, so only f0bab81 was routed again.

Flow
----

::

  4_1_cts   [INFO RSZ-0032] Inserted 4588 hold buffers.   worst slack max -25.44  min 13.22
  5_1_grt   Total overflow 0 / 0 / 0
            final | ... WNS 0.167 ... | u_sel.u_fifo.entry_count[3]/D      (setup repair)
            [INFO RSZ-0032] Inserted 480 hold buffers.
  5_2_route [INFO DRT-0199]   Number of violations = 0.

Sign-off
--------

After the open items were renewed and the views copied, ``signoff run signoff/sus_node.toml -j 14
--record`` on the same layout ended::

  SIGNOFF OPEN sus_node (not signed off): 26 passed; open: rtl, slack, clocks, electrical;
  not applicable: frozen, antenna, levels, record

The first run, before that:

The run ended ``SIGNOFF FAIL`` (25 passed; failed: electrical, rebuilt, record; open: rtl, slack,
clocks). ``rebuilt`` and ``record`` failed because the committed views and ``runs/signoff.csv`` were
still those of the second pass; the views were then copied from ``build/views/``. ``electrical`` was
new and had no row in the open items::

  fail slew/func/SS: 1 pins over; worst place6552/A 0.3201 ns (at most 0.32)
  fail slew/func/FF: 14 pins over; worst _081863_/A2 0.3283 ns (at most 0.32)
  fail setup/func/SS: -0.037091 ns (at least 0), ch_data[40] to u_chw.head_data[40]$_DFFE_PP_/D;
       11 of 20581 endpoints miss, by 0.08475 ns in all
  fail slew/func/TT: 73.212 ps (at most 60), u_sel.sel_s6_pivot_row[278]$_DFFE_PP_/CLK; 19 of 9933 pins over

.. list-table:: Second and third pass
   :header-rows: 1

   * - figure
     - second pass (4b5234c)
     - third pass (f0bab81)
   * - setup, func SS / TT / FF (ps)
     - -6.2 (7 endpoints) / +128.5 / +188.8
     - -37.1 (11 endpoints) / +115.1 / +174.3
   * - hold, SS / TT / FF (ps)
     - +24.3 / +18.2 / +5.3
     - +22.1 / +14.9 / +4.5
   * - worst endpoint at SS
     - coefficient SRAM into ``sel_s6_a_sum`` copies
     - ``ch_data`` into ``u_chw.head_data`` through hold buffers
   * - stage slack spread (ps)
     - 264.3, stages 3, 10 and 18 unnamed
     - 165.7, all 19 stages named
   * - clock pin slew at TT
     - 73.8 ps on 42 pins
     - 73.2 ps on 19 pins
   * - data pin slew
     - met
     - 320.1 ps at SS (1 pin), 328.3 ps at FF (14 pins)
   * - clk register arrival at SS (routed, sign-off SPEF)
     - 401.5 to 495.7 ps, sigma 17.5 ps
     - 412.6 to 500.8 ps, sigma 17.9 ps
   * - hold buffers (tree, global route)
     - 6,340 and 212
     - 4,588 and 480
   * - placed cells, flops
     - 78,872, 9,885
     - 76,031, 9,933
   * - cell area (um2)
     - 10,857
     - 10,718
   * - power at TT, of it SRAM estimates, clock tree (mW)
     - 61.5, 45.3, 4.4
     - 62.4, 45.3, 5.2
   * - static IR drop, VSS / VDD
     - 0.95% / 0.83%
     - 1.12% / 0.91%
   * - port registers from the mean arrival, SS
     - 37.2 ps
     - 40.0 ps
   * - DRC, LVS
     - pass
     - pass

Clock tree
----------

The tree settings that kept every clock pin under 60 ps at SS after placement did not hold after
timing repair and routing for the leaves of ``sel_s6_pivot_row``, and the register arrivals spread
as before. By gating level at SS, from the sign-off SPEF of each pass:

.. list-table::
   :header-rows: 1

   * - registers
     - second pass, mean (range) ps
     - third pass, mean (range) ps
   * - behind a coarse and a fine gate
     - 444.1 (401.5 to 480.2)
     - 451.3 (412.6 to 488.2)
   * - behind one gate
     - 458.7 (435.3 to 495.7)
     - 468.0 (443.0 to 500.8)
   * - ungated
     - 473.9 (464.5 to 487.4)
     - 487.8 (471.4 to 497.7)
   * - SRAM clock pins
     - 414.2 (384.0 to 435.1)
     - 424.5 (401.0 to 446.5)

The spread that is not intended is between the gating levels: the tree builder balances each gated
net on its own and delays the ungated registers of the root net most, so registers behind two gates
arrive about 37 ps before the ungated ones. The SRAM feed kept the SRAMs 34 ps ahead of the mean
(40 ps intended). Not tried: balancing the levels by the insertion delays of the gated subtrees, or
building the gated subtrees first and the root net against their measured delays.

Diagnosis of the new misses
---------------------------

- ``ch_data`` setup: each ``ch_data`` input passes about eight hold buffers (about 400 ps at SS)
  that hold repair inserted for the fast corner, where the input's minimum delay and the early
  register clock leave little hold. The register clock of ``u_chw.head_data`` is the ungated clock,
  which arrives latest of all, so the hold need at FF grew with the level spread above.
- Data slew: 15 pins just over 320 ps on long nets left after the flow's repair.
- Both are the kind of leftover that an ECO stage on the routed database repairs (``repair_design``,
  hold buffers resized against the sign-off parasitics); no ECO stage is in the flow yet.

Not run or not checked: an ECO stage; a second stage-balance attempt; the power and stage-slack
reports of ``make reports`` beyond their excerpt (``reports_excerpt.rst``).
