First full pass to routing and sign-off
=======================================

Run: ``make finish`` on commit 2f93f87 (RTL of 743a670: registered index FIFO head, channel store
written from a head register; the skid register still on the gated ``u_cg_chw`` clock), twelve
threads for the fill and report steps and ten before. Synthesis to detailed route took about 85
minutes, most of it in detailed routing. The fill step first stopped on the platform's missing
``FILL_CONFIG`` and was rerun with filler cells only (commit of ``flow/route.mk``). Sign-off was
run by group (``signoff run --only``) on ``6_final.odb``, because a whole run did not fit the time.

Flow figures
------------

::

    4_1_cts   Inserted 3832 hold buffers.      (10,889 in the clock-tree trial)
              worst slack max -137.63          (before global-route repair)
    5_1_grt   Total  3664919  826109  22.54%  0 / 0 / 0   (no overflow)
              worst slack max -40.95, tns max -83.84
    5_2_route Number of violations = 0.

Grouping the chain flops by clock net cut the hold buffers by almost two thirds.

Sign-off by group
-----------------

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - figures and misses
   * - size, structure, crossings
     - pass (crossings after listing the handshake bits, resets and held words)
     - 71,015 synthesized cells
   * - gatesim
     - pass, 24 of 24 items
     - every bench run on the synthesized and final netlists from random starts
   * - placement, macros, grid, power, ir, routing
     - pass (antenna N/A, the kit has no rules)
     - 75,941 placed cells, cell area 10,443 um2, core 27,091 um2, die 215.946 x 133.920 um,
       power 60.9 mW (45.3 mW SRAM estimates), IR drop 0.95% (6.7 mV), 0 router violations
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 37,484 timed endpoints, 12 exceptions
   * - slack
     - fail
     - setup func SS -24.9 ps (6 endpoints, ``ch_data`` into ``u_chw.head_data``), hold func and
       shift FF -6.0 ps (2 endpoints, ``chain_in_valid`` into ``u_chain.west_valid``); setup TT
       +122.7 ps, FF +195.8 ps; shift setup +5.25 ns
   * - electrical
     - fail
     - 5 data pins at 322.8 ps slew against 320 ps at SS
   * - clocks
     - fail
     - port skew up to 70 ps against 47 ps at SS (159 of 437 port registers), clock pin slew 88.4 ps
       against 60 ps at TT on 67 pins; clock latency 466 ps, skew 111 ps
   * - drc, lvs
     - fail, not meaningful
     - the GDS was streamed with a KLayout technology LEF that lacked the via definitions
       (``Invalid via name``), so its wiring is missing (1,724,143 shapes); the stream must be redone
   * - equiv, rtl, faults
     - not run
     - 

Own scripts on ``6_final.odb``: utilization 54.34% at the start and 56.69% final, SLVT 14.61%,
clock insertion at SS 389 to 589 ps (skew 200 ps) on ``clk`` and 132 to 179 ps on ``ring_clk``;
all pass. The scan shift simulation fails on 6 of 16 chains (33 to 38 of 64 bits wrong), which
looks like a zero-delay race between gated and ungated flops but was not analysed. Idle
standard-cell power is 2.46 mW against 17.48 mW at full load from the workload's activity, 14.07%
(limit 15%): pass. Fanout fails with 430 registers over 32 sinks (worst ``u_gram.token_half[1]``,
516), and the stage-slack check fails: stages 3, 10 and 18 have no endpoint under their names and
the stages spread over 411 ps.

Cause and fix
-------------

The setup miss is the channel skid register found in the clock-tree report: on its gated branch it
was clocked 85 ps after the mean arrival, hold repair at FF put buffers on the shared ``ch_data``
nets, and the head register's setup paid for them. Commit d36cde9 moves the skid register to
``clk`` and drops the ``chw`` coarse gate; it has not been taken to layout yet. The port skew and
clock slew misses need the port registers on shallow, ungated leaves and a clock buffer list
without the weak drives at the leaves; the two hold misses need a hold margin on the port paths.
All misses stand in ``signoff/pending``.
