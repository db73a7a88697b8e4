Runs
====

Each row is one flow run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
in functional mode, with scan flops, clock gates, 5% derates and 30 ps setup uncertainty. Before
the clock tree the clocks are ideal. Area is the flow's design area: cells, taps and SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - design area (um2)
     - record
   * - trial placement, before repair
     - 5b0188d
     - detailed placement
     - -118.4
     - -10.29
     - not timed
     - 1.05% of tiles (placer estimate)
     - not run
     - not recorded
     - trial_place.rst
   * - trial placement
     - 5b0188d
     - detailed placement
     - +2.8
     - 0.00
     - not timed
     - 1.05% of tiles (placer estimate)
     - not run
     - 14,727
     - trial_place.rst
   * - clock-tree trial
     - 5b0188d, flow of 2f93f87 without the scan grouping
     - clock tree and repair
     - -165.6
     - -6.73
     - +23.5
     - not run
     - not run
     - 15,082
     - cts_trial.rst
   * - CI rehearsal, clean clone
     - 82ed44e
     - detailed placement
     - +4.4
     - 0.00
     - not timed
     - not run
     - not run
     - 14,721
     - this table (``.ci/run`` passed in 22 minutes on four threads)
   * - first full pass
     - 2f93f87
     - detailed route, final report (GDS stream faulty)
     - -24.9 (sign-off, SS)
     - -0.045 (sign-off, SS)
     - -6.0 (sign-off, FF)
     - 0
     - 0 router violations; deck not meaningful
     - 15,359 (cells and SRAMs)
     - first_pass.rst
   * - CI rehearsal, clean clone
     - f976b20 (RTL of d36cde9)
     - detailed placement
     - +0.6
     - 0.00
     - not timed
     - not run
     - not run
     - not recorded
     - this table (``.ci/run`` passed in 22 minutes on eight threads)
   * - second pass, first clock tree (stopped in detailed route)
     - 3204021 (RTL of 5cfd382)
     - global route
     - -92.7 (flow, global route)
     - -4.57 (flow)
     - +20.0 (flow, after 12,226 hold buffers)
     - 0
     - not run
     - not recorded
     - second_pass_first_tree.rst
   * - CI rehearsal, clean clone
     - a1a1330 (RTL of 5cfd382)
     - detailed placement
     - +4.5
     - 0.00
     - not timed
     - not run
     - not run
     - 15,071
     - this table (``.ci/run`` passed in 26 minutes on six threads, beside a flow run)
   * - second pass
     - 4b5234c (RTL of 5cfd382), sign-off steps of 004601d
     - detailed route, GDS, sign-off
     - -6.2 (sign-off, func SS)
     - -0.019 (sign-off, func SS)
     - +5.3 (sign-off, FF)
     - 0
     - 0 judged (deck on 62 of 308 windows)
     - 15,930 (cells, taps and SRAMs)
     - second_pass.rst
   * - stage balance, attempt 1 (fourth placement)
     - 966caea
     - detailed placement
     - +4.8
     - 0.00
     - not timed
     - not run
     - not run
     - 14,801
     - stage_balance_attempt1.rst (stage spread 173.0 ps at placement)
   * - clock-tree slew trials (eleven settings)
     - 44eaf6b, on the second pass's placed database
     - clock tree, no repair
     - -113.5 (flow, before repair, kept setting)
     - not recorded
     - -77.2 (flow, before repair, kept setting)
     - not run
     - not run
     - not recorded
     - cts_slew_trial.rst (clock pin slew at SS 70.2 to 57.1 ps)
   * - RTL comparison probes
     - 44eaf6b to 0d2f48e, on the second pass's databases
     - sign-off rtl only
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
     - rtl_check_probe.rst
   * - third pass, first start (stopped in detailed route, out of memory)
     - 0d2f48e
     - global route
     - -9.4 (flow, global route)
     - -0.009 (flow)
     - +15.0 (flow, after 4,402 and 132 hold buffers)
     - 0
     - not run
     - not recorded
     - third_pass.rst
   * - third pass
     - f0bab81, sign-off steps of 402d1bc
     - detailed route, GDS, sign-off
     - -37.1 (sign-off, func SS)
     - -0.085 (sign-off, func SS)
     - +4.5 (sign-off, FF)
     - 0
     - 0 judged (deck on 62 of 308 windows)
     - 15,791 (cells, taps and SRAMs)
     - third_pass.rst
   * - stage balance, attempt 2 (second placement)
     - 7cd5d69 and patch
     - detailed placement
     - +1.6
     - 0.00
     - not timed
     - not run
     - not run
     - 14,983
     - stage_balance_attempt2.rst (not taken; stage spread 245.8 ps at placement)
   * - stage balance, attempt 3
     - 7cd5d69 and patch
     - detailed placement
     - +7.8
     - 0.00
     - not timed
     - not run
     - not run
     - 14,953
     - stage_balance_attempt3.rst (not taken; stage spread 337.1 ps at placement)
   * - first release run, routed layout
     - 9181094
     - detailed route, sign-off
     - -30.3 (13 endpoints, sign-off)
     - -0.157
     - +32.8 (SS), +0.6 (FF)
     - 0
     - 0 judged; routing check: 1 M3 corner spacing
     - 15,730 (cells, taps and SRAMs)
     - release_run_9181094.rst
   * - first release run, ECO stage (not taken)
     - 9181094
     - ECO route, sign-off
     - -19.4 (10 endpoints, sign-off)
     - -0.083
     - +31.3 (ECO extraction)
     - 0
     - fail (17,979 V1.M2.EN.2 and more)
     - 15,731
     - release_run_9181094.rst (layout written after extraction)
   * - ECO stage of 05de6e9 on the first release run's routed layout
     - 05de6e9 (routed database of 9181094)
     - ECO route, Vt swaps, sign-off
     - +1.9 (sign-off)
     - 0.000
     - +32.0 (SS), +3.6 (FF)
     - 0
     - 0 judged; routing check passes
     - 15,731 (cells, taps and SRAMs)
     - eco_stage.rst (the same final layout as the release run of f30d519)
   * - release run of f30d519, clean checkout (superseded)
     - f30d519
     - flow, ECO stage, views, sign-off (SIGNOFF OPEN, rtl open; --release: SIGNOFF FAIL)
     - +1.9 (sign-off)
     - 0.000
     - +32.0 (SS), +3.6 (FF)
     - 0
     - 0 judged; routing check passes
     - 15,731 (cells, taps and SRAMs)
     - release_run_f30d519.rst (every database has the SHA-1 of the rows above)
   * - ECO swaps with 10 ps of hold, on the routed ECO database of f30d519's release run
     - 28619ec and the change of c0ea7d7
     - Vt swaps, sign-off
     - +1.9 (sign-off)
     - 0.000
     - +32.0 (SS), +10.2 (FF)
     - 0
     - 0 judged; routing check passes
     - 15,731 (cells, taps and SRAMs)
     - eco_hold_margin.rst
   * - release run 1.0, clean checkout (final layout)
     - c0ea7d7
     - flow, ECO stage, views, sign-off (SIGNOFF OPEN, rtl open; --release: SIGNOFF FAIL)
     - +1.9 (sign-off)
     - 0.000
     - +32.0 (SS), +10.2 (FF)
     - 0
     - 0 judged; routing check passes
     - 15,731 (cells, taps and SRAMs)
     - release_1_0.rst (final layout equal to the row above)
   * - clock skew between gating levels
     - ea85d8f, on the third pass's placed database
     - clock tree and repair
     - +2.2 (flow, placement estimate)
     - 0.00 (flow)
     - +14.2 (flow, after 6,277 hold buffers)
     - not run
     - not run
     - 10,659 (standard cells only)
     - clock_skew_trial.rst (level means 508.1, 488.0, 472.6 to 488.6, 483.1, 480.2 ps)
   * - RTL comparison before the fanout copies, RTL of 1.0 and current RTL
     - 6ca9fc5 and 8705534, flow of 6ca9fc5
     - sign-off rtl only, up to global placement without IOs
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 14,732 (1.0) and 14,764 (current), after the copies
     - rtl_check_current.rst (only the netlists with copies fail, in registers and macros)
   * - release run 1.1, clean checkout (final layout)
     - 8226ded (flow and ECO stage), 09b3cf4 (views and sign-off)
     - final layout, sign-off
     - +12.6 (sign-off)
     - 0.00
     - +6.6 at FF (sign-off)
     - 0
     - 0 judged; routing check passes; the ECO route's own report lists 1,080
     - design area not read; cell area 10,691 um2 (sign-off)
     - release_1_1.rst (swap-only probe on the base layout included)
