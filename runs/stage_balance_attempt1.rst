Stage balance, attempt 1
========================

Run: ``make place`` in a clone on this branch (four threads, two for the last run), four times as
the RTL changes went in, each followed by ``signoff/checks/stage_slack.tcl`` on ``3_place.odb``
without a SPEF, so that the parasitics are estimated from placement and the clocks are ideal. The
second pass's ``3_place.odb`` (RTL of 5cfd382) was measured the same way as the reference, and a
copy of the script outside the repository also counted the registers that carry port names.
Figures are at the slow corner (SS) in functional mode. The fourth run is the RTL of this branch.

Cause
-----

The stage-slack report of the second pass (routed, SS, extracted) spread the stages over 264.3 ps
against the specification's 120 ps. At placement the same layout spreads over 346.1 ps::

    5      38         350.6        u_sel.sel_s5_pivot_data$_SDFF_PP0_/D
    6      1275       4.5          u_sel.sel_s6_pivot_row[30]$_DFFE_PP_/D

Stage 5 held no logic at all. Its worst path was the reset into the valid bit of the pivot-row read,
and every other stage 5 register was a plain copy. Stage 6 took the coefficient read (240 ps) and a
17-bit ripple adder behind it, both for ``a + b`` in the lanes and for ``c + d`` and ``c - d`` of the
pivot row. Synthesis maps every adder that it sees as fast enough as a ripple chain, and it sees an
SRAM output as arriving at time zero, so only a register can shorten a path after a read. Stage 4
bound on the round start, which waited on a 32-bit zero test of the remaining candidates, and stage
15 (rounding) and stage 8 (accumulation) had little to do.

The reset path into stage 5 is the merged reset register. Synthesis merged the seven per-unit reset
registers of the control unit into ``u_ctl.chw_rst``, which drives the resets of every unit. It
is not the binding path of any stage after this change, but it is not the one register per unit
that the specification describes.

Changes
-------

- Stage 5 selects the pivot entry in each lane one cycle ahead of the data and finishes the upper
  five bits of ``c + d`` and ``c - d`` there. The pivot row keeps the words by bank, so no bank
  select follows the read, and its adders stop at bit 11.
- Stage 6 adds ``a + b`` up to bit 10 and forms both upper parts, and stage 7 picks one by the carry.
- Stage 7 stops one compressor level short, and stage 8 takes the three rows of each product.
- Stage 15 forms the drop limit rows, stage 16 adds them, and stage 17 only carries the limit.
- The argmax forms the stop test and the one-hot pivot in stage 3, and the cap test is formed
  while settling, so less of the round start is left to stage 4.
- The drop test moves from stage 18 into the active-flag write of stage 19.
- The argmax key of an inactive candidate keeps its norm, which takes a gate out of stage 1, and the
  norm registers keep a stage name.

None of these changes a result or a cycle. The bench measures selection 1,928 cycles and turnaround
13 cycles, as before.

Run 3 also took the zero test of the remaining candidates out of stage 4, with the active keys
counted up to two in the argmax. That count only saves an empty round, so the bench cannot see most
faults in it, and the mutant check fell to 25 of 30 (83%, 85% needed) with a survivor in it. The
count was taken out again for run 4, and the mutant check passes at 26 of 30 and 18 of 20 in control.

Results at placement
--------------------

Worst setup slack per stage in ps. The second pass named the registers of stages 3, 10 and 18
after ports, and those of the coefficient ports after the unit's outputs. They are counted here
under their stages (``cf_addr`` was the worst of stage 4 at 31.3 ps).

.. list-table::
   :header-rows: 1

   * - stage
     - second pass
     - run 1
     - run 2
     - run 3
     - run 4 (this branch)
   * - s1
     - 81.9
     - 127.7
     - 152.3
     - 208.6
     - 138.8
   * - s2
     - 81.1
     - 162.9
     - 170.0
     - 223.3
     - 192.0
   * - s3
     - 124.6
     - 227.4
     - 256.5
     - 216.3
     - 193.9
   * - s4
     - 31.3
     - -3.6
     - 92.2
     - 141.4
     - 72.0
   * - s5
     - 350.6
     - 306.5
     - 130.6
     - 236.4
     - 142.0
   * - s6
     - 4.5
     - 38.1
     - 84.8
     - 129.2
     - 87.1
   * - s7
     - 102.9
     - 118.0
     - 137.0
     - 178.5
     - 149.9
   * - s8
     - 219.0
     - 239.4
     - 239.4
     - 284.5
     - 243.4
   * - s9
     - 120.9
     - 136.1
     - 180.7
     - 240.7
     - 163.2
   * - s10
     - 173.1
     - 181.6
     - 215.7
     - 253.4
     - 162.2
   * - s11
     - 58.7
     - 138.7
     - 182.5
     - 167.1
     - 101.1
   * - s12
     - 122.9
     - 162.2
     - 203.6
     - 214.7
     - 169.9
   * - s13
     - 125.7
     - 129.9
     - 159.1
     - 196.0
     - 156.0
   * - s14
     - 157.8
     - 189.7
     - 233.0
     - 284.5
     - 245.0
   * - s15
     - 227.0
     - 160.0
     - 195.5
     - 250.1
     - 154.7
   * - s16
     - 114.5
     - 152.3
     - 109.5
     - 191.5
     - 177.0
   * - s17
     - 120.6
     - 168.9
     - 203.8
     - 152.3
     - 171.7
   * - s18
     - 70.4
     - 137.5
     - 169.0
     - 208.9
     - 143.8
   * - s19
     - 169.8
     - 176.3
     - 267.9
     - 173.3
     - 156.1
   * - spread
     - 346.1
     - 310.1
     - 183.1
     - 155.3
     - 173.0

Run 1 had the stage 5 select, the adders split at bit 12 with the pivot sums finished in stage 6,
the drop limit in stage 15 and the key change. The inactive key then named the norm registers
``keys``, and stage 4 missed by 3.6 ps on the zero test of the remaining candidates. Run 2 added
the argmax flags, the three-row products, the bank order of the pivot row and the pivot sums in
stage 5, run 3 the one-hot pivot, the cap test and the drop test, and run 4 took the count of active
keys out again. Stage 4 then binds on the round start through the space test of the result FIFO
(72.0 ps), and the spread is 173.0 ps against 155.3 ps in run 3.

The worst slack of the whole design at placement was -3.6, +6.1, +8.7 and +4.8 ps in the four runs,
and stages that did not change moved by up to 80 ps between runs (stage 2, 81.1 to 162.9 ps), so a
single stage figure is good to about 40 ps. The design area at placement is 14,801 um2 against
15,071 um2 for the second pass, and synthesis gives 9,152 flops against 8,983.

Left open
---------

- The spread is 173.0 ps at placement against 120 ps. Stages 14 and 8 lead (245.0 and 243.4 ps).
  Stage 8 binds on the first-token select of its base, not on the compressor levels that it
  gained, and stage 14 has only the e r sum and the Gram diagonal read. Stage 4 is the shortest
  (72.0 ps), on the space test and the zero test ahead of the round start.
- Nothing was routed, so the routed spread, with the clock skew and the SRAM clock advance, is not
  known. The clock-tree fix is separate work.
- Some registers still carry port names and escape the stage report: the coefficient and Gram
  ports of the unit (``cf_*``, ``gs_rd_*``), ``sel_busy``, ``sel_done``, ``user_selected``, the
  reciprocal square root's ``root``, the lanes' ``operand_load`` (stage 5 valid) and the scale's
  ``coef_user``. None of them binds its stage at placement.
- The merged reset registers are unchanged.
