Second pass to GDS and sign-off
===============================

Run: ``make signoff NUM_CORES=7`` in a clean clone. Synthesis to placement ran on commit 32aaa0f;
the clock-tree stage stopped on a hook variable and resumed on commit 4b5234c, which changes only
that hook, so the layout is the one that commit builds. The own checks and the sign-off command ran
with the steps of commit 004601d, which only orders them. RTL of 5cfd382 (frozen), register copies
for the fanout limit, the clock tree built without the SRAMs and the SRAMs fed 40 ps ahead of the
register mean, hold margin 15 ps. Synthesis to GDS took about 2 hours 20 minutes beside other runs.

Flow figures
------------

::

    3_1  [INFO FLW-0934] Fanout copies: 429 registers copied, 902 copies, 1225 inverters added,
                         3135 buffers and inverters removed, 0 registers skipped
    4_1  [INFO FLW-0925] u_cf0.u_ram/clk ... u_gs3.u_ram/clk clock at 402.8 to 455.0 ps, target 434 ps
         [INFO RSZ-0032] Inserted 6340 hold buffers.
         worst slack max -107.81, worst slack min 13.57
    5_1  Total  3660105  835939  22.84%  0 / 0 / 0
         final | ... |    0.257 | ... |      0 | u_sel.g_lane\[1\].u_lane.sel_s6_a_sum\[15\]$_SDFF_PN0__copy1/D
    5_2  [INFO DRT-0199]   Number of violations = 0.
    6    worst slack max -6.19, tns max -19.41 (flow's own extraction, one SPEF for both corners)

The setup miss after the tree (-107.8 ps) was on the ``ch_data`` inputs of the channel head and
skid registers, which the hold repair had buffered; repair on the global routes brought every
endpoint to +0.26 ps. The flow's final report, with one SPEF read for both corners, shows 7
endpoints up to 6.2 ps short, all coefficient reads into ``sel_s6_a_sum`` copies.

Against the first full pass: hold buffers fell from 12,226 (run of 3204021) and 3,832 (first pass,
10 ps margin, no register copies) to 6,340 plus 212 at global route, and the SRAM clock pins moved
from 40 to 110 ps after the register mean to 403 to 455 ps against a mean of 474 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (2f93f87)
     - second pass
   * - flops
     - 8,984
     - 9,885
   * - design area (cells, taps, SRAMs)
     - 15,359 um2
     - 15,930 um2
   * - final utilization (cells and SRAMs over the core)
     - 56.69%
     - 58.80%
   * - global-route overflow
     - 0
     - 0
   * - detailed-route violations
     - 0
     - 0

Sign-off
--------

The sign-off command ran beside our own checks (29 minutes on seven threads). Its verdict was
``SIGNOFF FAIL``: besides the misses below, the open-items list still held the first pass's rows,
and a row under which nothing fails is itself a failure, and ``record`` had no row in
``runs/signoff.csv`` yet. The list was then replaced (commit d70c6cf) and the command run again
with ``--record`` on the same layout, fourteen threads, 16 minutes::

    SIGNOFF OPEN sus_node (not signed off): 25 passed; open: rtl, slack, clocks; not applicable:
    lock, frozen, antenna, rebuilt, levels, record

``record`` wrote its 18 figures to ``runs/signoff.csv`` in that run and compared nothing. ``lock``
was not applicable there only because the clone has no locked copy beside it. The groups of the
two runs agree; the table gives them.

.. list-table::
   :header-rows: 1

   * - group
     - verdict
     - figures and misses
   * - design, bench, coverage, mutants, gatesim
     - pass
     - 16 bench items, 99.4% lines and 98.5% branches, 27 of 30 mutants and 18 of 20 in control,
       24 gate-level runs on the synthesized and final netlists
   * - size, structure, equiv, crossings
     - pass
     - 70,573 synthesized cells; the final netlist equals the synthesized one
   * - rtl
     - miss
     - 6,701 of 9,536 registers and 212 of 558 SRAM inputs differ; 922 registers of the final
       netlist (memory-mapped FIFO and queue words named by synthesis, and their copies) and 287
       of the RTL have no partner
   * - placement, macros, grid, routing, power, ir
     - pass (antenna N/A)
     - 78,872 placed cells, 61.5 mW at TT (45.3 mW SRAM estimates), IR drop 0.95% on VSS
   * - drc, lvs
     - pass
     - 0 wires, vias or pins missing from the GDS, 0 violations judged (36,096 markers in 19
       rules that stock blocks break too), 0 shorts, 0 opens of 79,041 nets
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
     - 41,086 timed endpoints, 12 exceptions
   * - slack
     - miss
     - setup func SS -6.2 ps on 7 of 20,467 endpoints (``u_cf0.u_ram/rd_out[16]`` into
       ``sel_s6_a_sum[15]`` copies); func TT +128.5 ps, FF +188.8 ps; shift +5.14 ns and more;
       hold +24.3 ps (SS), +18.2 ps (TT), +5.3 ps (FF) in both modes
   * - clocks
     - miss
     - clock pin slew 73.8 ps at TT on 42 of 9,885 pins (leaves of ``sel_s6_pivot_row``); port
       skew passes at every corner, worst 37.2 ps from the mean; latency 417 ps, skew 88 ps
   * - electrical
     - pass
     - no slew or capacitance over its limit
   * - faults
     - pass
     - 9 planted faults, each failing its check

Own checks: utilization 54.03% at the start and 58.22% final, SLVT 6.16%, clock insertion on
``clk`` 335.5 to 495.7 ps at SS and 187.1 to 289.2 ps at FF, fanout at most 32 sinks (0 over),
idle standard-cell power 10.89% of full load (1.986 against 18.235 mW), all 16 scan chains shift
(9,885 flops), no control output unknown after reset: pass. Stage slack fails: stages 3, 10 and 18
have no register under their names, and the other stages spread over 264.3 ps (stage 6 at -6.2 ps,
stage 5 at +258.1 ps).

Cause and next fix
------------------

- Stage names: the stage 3, 10 and 18 registers drive module output ports, and synthesis names
  them after those ports (``e_i``, ``max_key``, ``update_norm``). Renaming the parent wires in
  5cfd382 did not help; the output ports themselves must carry the stage names.
- Stage spread: stage 5 holds only control copies and stage 19 the norm table, while stage 6 binds
  on the SRAM read. Closing the spread needs logic moved out of stage 6.
- RTL comparison: synthesis maps the FIFO and queue arrays as memories and names their flops
  ``_NNNNNN_``, so they have no partner in the RTL. Mapping them to registers that keep their names
  before the flop mapping should let the check pair them.
- Setup and clock slew: the lane-0 adder registers have three copies, which lengthen the adder's
  output wire, and a few leaf clusters of the tree exceed the slew limit at TT. A repair on the
  routed database with sign-off's parasitics is the next step.
