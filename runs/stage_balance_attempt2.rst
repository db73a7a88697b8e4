Stage balance, attempt 2
========================

The changes of this attempt were not taken into the design, because the spread at placement grew.
They are kept as ``runs/stage_balance_attempt2.patch`` (RTL, fault patches, specification and
review entries R16 to R18), which applies to commit 7cd5d69.

Run: ``make place`` in a clone of 7cd5d69 with the patch applied, twice as the RTL changes went in
(three threads, then two), each followed by ``signoff/checks/stage_slack.tcl`` on ``3_place.odb`` without a SPEF,
so that the parasitics are estimated from placement and the clocks are ideal. The placed database
of the third pass (RTL of f0bab81) was measured the same way as the reference. Figures are at the
slow corner (SS) in functional mode. The second run is the RTL of the patch.

Cause
-----

The stage-slack report of the third pass (routed, extracted, SS) spread the stages over 165.7 ps
against the specification's 120 ps. Stage 14 (+162.7 ps) and stage 19 (+148.8 ps) had the least
logic, and stage 6 (-3.0 ps, the pivot-row write after the coefficient read), stage 4 (+8.5 ps,
the reciprocal square root's start) and stage 13 (+14.5 ps, the e r rows) the most. At placement
the same layout spreads over 211.1 ps::

    6      1209       13.7         u_sel.g_lane[0].u_lane.sel_s6_a_sum_low[11]$_SDFF_PN0_/D
    8      300        224.8        u_sel.g_lane[1].u_lane.sel_s8_acc_i_sum[34]$_DFFE_PP_/D
    14     69         179.3        u_sel.u_scale.sel_s14_scaled[30]$_DFFE_PP_/D

The paths behind these figures:

- Stage 14 held only the 31-bit sum of the two e r rows (704 ps of 883 ps).
- Stage 19 bound on the drop test, a 33-bit compare of the s17 registers, while the norm
  registers had 327 ps to spare.
- Stage 4 bound on the zero test of the remaining candidates (active flags without the pivot),
  about 230 ps of OR gates ahead of the round start and its fanout of about 130 registers.
- Stage 6 bound on both adders behind the coefficient read: ``a + b`` to bit 10 in the lanes and
  ``c + d``, ``c - d`` to bit 11 in the pivot row, each a chain of 13 to 20 cells after the
  240 ps read.

Changes
-------

- Stage 13 keeps the three rows of e r ahead of the last compressor level, and stage 14 takes
  that level and the sum.
- The drop limit is no longer summed in stage 16. Stages 16 and 17 carry its two rows (34 bits,
  which hold ``tau d[k] - 4 m2`` with its sign), and the drop test in stage 19 compresses them
  with ``~(4 m2)`` ahead of the carry chain.
- The round decision takes a register of the active flags (at most one flag set) in place of the
  zero test of the remaining candidates. The flags hold still for at least three cycles before a
  decision, so the register is never stale there.
- The three multipliers of the lanes (``a + b``, ``c + d``, ``c - d``) are sums in three parts
  (bits 5 to 0, 11 to 6 and 16 to 12) without carries between them, and each carry enters the
  product as the other operand shifted to its bit, in the two addend rows that the multiplier
  already had. Stage 6 then adds at most six bits after the coefficient read, the pivot row
  holds raw bits 15 to 6 of d, and stage 5 adds the two upper parts of the pivot sums after the
  pivot-entry select. Stage 7 loses the carry select of ``a + b``.

None of these changes a result or a cycle. The bench measures selection 1,928 cycles and
turnaround 13 cycles, as before.

Run 1 split the multipliers in two parts (``a + b`` at bit 9, the pivot sums at bit 10, with one
addend row each). Its high part of ``a + b`` still took 19 cells after the read and left stage 6
at 6.8 ps, because synthesis sees the read data at time zero and maps even an 8-bit add as a slow
ripple. Run 2 cut the parts to six bits.

Results at placement
--------------------

Worst setup slack per stage in ps.

.. list-table::
   :header-rows: 1

   * - stage
     - third pass
     - run 1
     - run 2 (patch)
   * - s1
     - 120.0
     - 100.5
     - 102.3
   * - s2
     - 127.7
     - 106.4
     - 107.8
   * - s3
     - 133.2
     - 154.0
     - 142.2
   * - s4
     - 31.9
     - 38.2
     - 75.5
   * - s5
     - 133.2
     - 113.2
     - 98.9
   * - s6
     - 13.7
     - 6.8
     - 1.6
   * - s7
     - 91.4
     - 110.4
     - 109.8
   * - s8
     - 224.8
     - 278.2
     - 247.4
   * - s9
     - 129.1
     - 119.9
     - 110.1
   * - s10
     - 130.1
     - 173.6
     - 134.6
   * - s11
     - 66.3
     - 93.7
     - 138.9
   * - s12
     - 76.5
     - 108.0
     - 132.5
   * - s13
     - 72.6
     - 101.2
     - 137.9
   * - s14
     - 179.3
     - 110.7
     - 96.7
   * - s15
     - 146.1
     - 108.7
     - 102.3
   * - s16
     - 131.8
     - 123.8
     - 121.9
   * - s17
     - 145.8
     - 97.2
     - 120.4
   * - s18
     - 80.5
     - 45.9
     - 38.8
   * - s19
     - 146.3
     - 32.0
     - 59.4
   * - spread
     - 211.1
     - 271.4
     - 245.8

Stage 14 came down from second place in the table to +96.7 ps and stage 19 to +59.4 ps, stage 13
rose to +137.9 ps and stage 4 to +75.5 ps, where it now binds on the lanes' issue counter. The
pivot-row write left stage 6 (+266.8 ps), but the parts of ``a + b`` did not::

    6      1159       1.6          u_sel.g_lane[0].u_lane.sel_s6_a_sum_low[5]$_SDFF_PN0__copy3/D
    8      300        247.4        u_sel.g_lane[0].u_lane.sel_s8_acc_q_sum[35]$_DFFE_PP_/D

The path into ``sel_s6_a_sum_low[5]`` is the 240 ps read, 14 cells for a six-bit add (about
590 ps), and the zero of a token without a read. The spread at placement is therefore 245.8 ps,
set by stage 8 and stage 6, against 211.1 ps for the third pass. Without those two stages the
other 17 lie within 103.4 ps (+38.8 ps in stage 18 to +142.2 ps in stage 3).

Stages whose logic did not change moved a long way between the reference and run 2 (stage 11,
the scale queues, from +66.3 to +138.9 ps, and stage 18 from +80.5 to +38.8 ps), so a single stage
figure is good to only about 40 to 70 ps. The worst slack of the whole design at
placement was +1.6 ps in run 2, and the design area is 14,983 um2 against 14,798 um2 for the
third pass.

Left open
---------

- The spread is 245.8 ps at placement against 120 ps, so the specification's limit is not met
  with these changes. Stage 6 binds on the parts of ``a + b`` right after the coefficient read, and
  only a register between the read and the add would shorten that path. That register adds a
  cycle to every lane token, so the turnaround (13 cycles) and the selection cycles change, and
  we did not make it in this attempt.
- Stage 8 has the most slack at placement (+247.4 ps), as in both earlier measurements. It binds
  on the first-token select of the accumulator base. Taking a compressor level of the products
  from stage 7 into stage 8 would cost 222 registers and was not tried.
- Stage 19 (+59.4 ps) is now near the low end with stage 18 (+38.8 ps, logic unchanged), so the
  drop-limit change may have overshot. Summing the low half of the limit rows in stage 16 would
  give some of it back.
- The mutant check passes at 26 of 30 (86.7%, 85% needed) and 18 of 20 in control (90%, 70%
  needed). Among the survivors are a stuck reset of the scale's ``sel_s13_valid`` and an inverted
  bit of the round's wait count on a stop, for which we wrote no further test.
- Nothing was routed, so the routed spread is not known. Gate-level simulation, equivalence and
  the sign-off timing of the changed RTL were not run.
