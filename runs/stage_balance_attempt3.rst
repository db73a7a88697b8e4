Stage balance, attempt 3
========================

The changes of this attempt were not taken into the design, because the spread at placement grew.
They are kept as ``runs/stage_balance_attempt3.patch`` (RTL, fault patches, specification and
review entries R16 to R21, those of the second attempt included), which applies to commit 7cd5d69.

Run: ``make place`` in a clone of 7cd5d69 with the patch applied (three threads), once, followed by
``signoff/checks/stage_slack.tcl`` on ``3_place.odb`` without a SPEF, so that the parasitics are
estimated from placement and the clocks are ideal. Figures are at the slow corner (SS) in
functional mode.

Cause
-----

The second attempt left the stages spread over 245.8 ps at placement against the specification's
120 ps (165.7 ps routed in the third pass). Two stages set that spread::

    6      1159       1.6          u_sel.g_lane[0].u_lane.sel_s6_a_sum_low[5]$_SDFF_PN0__copy3/D
    8      300        247.4        u_sel.g_lane[0].u_lane.sel_s8_acc_q_sum[35]$_DFFE_PP_/D

Stage 6 bound on the six-bit parts of ``a + b`` behind the 240 ps coefficient read, which
synthesis maps as a 14-cell ripple because it takes the SRAM output as arriving at the clock
edge. Stage 8 bound on the first-token select of the accumulator base with 247.4 ps to spare.
Without those two the other 17 stages lay within 103.4 ps, with stage 18 (+38.8 ps) and stage 19
(+59.4 ps) at the low end.

Changes
-------

- The lanes register the coefficient word in stage 6 as read, and stage 7 adds ``a + b`` from
  that register. The product ``c (a + b)`` takes ``c`` as the Booth multiplier, so its digits
  are formed while ``a + b`` is added, and ``sel_multiply`` takes a 17-bit multiplicand.
- The pivot row keeps the words as read, so no add follows the pivot-row read either. The lanes
  form all three parts of ``c + d`` and ``c - d`` after the pivot-entry select in stage 5.
- The products leave stage 7 as four rows each, and the accumulator in stage 8 takes their last
  two compressor levels with the base, ten rows in all.
- Stage 16 adds the low 17 bits of the drop limit rows with the +1 of ``-4 m2``, and the drop
  test compresses only the upper 17 bits.

The register after the read takes the place of the ``a + b`` register, so no cycle is added and
the stages keep their numbers. The bench gives the same results and figures as before, and each
of the ten planted faults of the selection loop (three new, seven older) makes it fail with its
own assertion.

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 2
     - attempt 3
     - bound
   * - worst selection (cycles)
     - 1,928
     - 1,928
     - 2,600
   * - worst turnaround (cycles)
     - 13
     - 13
     - 20

Results at placement
--------------------

Worst setup slack per stage in ps. The third pass column is its placed database as measured in
the second attempt's record.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - attempt 2
     - attempt 3
   * - s1
     - 120.0
     - 102.3
     - 189.8
   * - s2
     - 127.7
     - 107.8
     - 160.5
   * - s3
     - 133.2
     - 142.2
     - 179.1
   * - s4
     - 31.9
     - 75.5
     - 123.6
   * - s5
     - 133.2
     - 98.9
     - 189.2
   * - s6
     - 13.7
     - 1.6
     - 450.8
   * - s7
     - 91.4
     - 109.8
     - 158.7
   * - s8
     - 224.8
     - 247.4
     - 261.3
   * - s9
     - 129.1
     - 110.1
     - 246.5
   * - s10
     - 130.1
     - 134.6
     - 253.5
   * - s11
     - 66.3
     - 138.9
     - 113.7
   * - s12
     - 76.5
     - 132.5
     - 115.2
   * - s13
     - 72.6
     - 137.9
     - 143.6
   * - s14
     - 179.3
     - 96.7
     - 239.8
   * - s15
     - 146.1
     - 102.3
     - 178.9
   * - s16
     - 131.8
     - 121.9
     - 163.1
   * - s17
     - 145.8
     - 120.4
     - 203.5
   * - s18
     - 80.5
     - 38.8
     - 172.4
   * - s19
     - 146.3
     - 59.4
     - 134.1
   * - spread
     - 211.1
     - 245.8
     - 337.1

The check fails on the spread::

    6      982        450.8        u_sel.g_lane[1].u_lane.sel_s6_pi[9]$_SDFF_PN0__copy4/D
    11     306        113.7        u_sel.u_scale.g_queue[0].sel_s11_queue.entry_valid[0]$_SDFFE_PP0P_/D
    CHECK FAIL stage_slack: the stage slacks spread over 337.1 ps, more than 120 ps

Stage 6 now holds no logic. Its worst endpoint is a pivot operand passed on from stage 5, and the
coefficient capture itself has +467.6 ps (the read, the bank select and the zero of a token
without a read, 240 ps and three cells). The capture register of the second attempt
(``sel_s6_ai``, the same logic) had +451.5 ps, so this figure is not placement noise. The only
logic in the loop that does not wait for the read is the pivot-entry select and its sums, about
one stage of work, and it already fills stage 5. Moved into stage 6 beside the capture, it would
leave stage 5 with its bare registers (``sel_s5_pivot_data`` has +459.2 ps), so no assignment of
that work balances both stages.

Without stage 6 the other 18 stages lie within 147.6 ps (+113.7 ps in stage 11 to +261.3 ps in
stage 8). The added ``a + b`` costs stage 7 three cells ahead of the Booth select, and it ends at
+158.7 ps. Stage 8 still binds on the first-token select and kept +261.3 ps, although it took
two compressor levels: its worst path runs through the select and seven cells of the ten-row
tree.
Stage 19 rose to +134.1 ps. Stage 18 rose from +38.8 to +172.4 ps and stages 9, 10 and 14 by
119 to 143 ps, all with unchanged logic, so in this run a single stage figure moved by well over
the 40 to 70 ps seen before. The worst slack of the whole design at placement is +7.8 ps, the
design area 14,953 um2 against 14,983 um2, and synthesis gives 9,199 flops against 9,233.

Left open
---------

- The spread is 337.1 ps at placement against 120 ps, worse than the 245.8 ps of the second
  attempt, because the capture register leaves stage 6 empty. With a register between the read
  and the add, stage 5 or stage 6 holds no logic whichever way the pivot work is assigned, so
  this structure cannot meet the specification's limit unless the loop finds other work for that
  stage. Keeping a short add behind the read and getting synthesis to map it for speed was not
  tried.
- Stage 8 still has too much slack on the first-token select, and the spread of the other 18
  stages (147.6 ps) also misses the limit.
- The mutant check passes at 26 of 30 (86.7%, 85% needed) and 18 of 20 in control (90%, 70%
  needed). The six survivors are those of the second attempt, none of them in the changed logic,
  and we wrote no further test for them.
- Nothing was routed, so the routed spread is not known. Gate-level simulation, equivalence and
  the sign-off timing of the changed RTL were not run.
