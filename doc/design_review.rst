Design review
=============

The plan was reviewed before design work started by working concrete cases
through it: areas and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown with a failing case, and each fix is part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R1
     - high
     - Selection lanes that split candidates by coefficient bank (k mod 2) fall
       out of balance when every pivot has the same parity. With cap 16 and
       nothing dropped one lane carries 16 candidates in every round, which is
       2,432 cycles plus about 300 of turnaround. Selection then takes about
       2,750 cycles against 2,600, and a group about 3,800 against 3,700.
     - L(k,s) is stored in bank (k+s) mod 2 at address 8k + s/2. The lanes take
       alternate remaining candidates by rank and run in opposite bank phase.
       The worst case drops to about 2,050 cycles.
     - bench run parity (16 strongest users even and orthogonal, and the odd
       mirror)
   * - R2
     - high
     - The next group overwrote the Gram store during selection. When the tail
       popped entry 527, its FIFOs already held entries (0,0) to (0,7) of the
       next group, sent on earlier credits, and a head-and-tail node needs no
       credits at all. Row 0 of the next group and its conjugates landed while
       the selection still read them.
     - After the entry marked last, the tail's adder pops neither FIFO until the
       selection ends. The Gram array stalls on its full FIFO and the credits
       stop by themselves.
     - bench runs alone and workload (back-to-back groups whose row 0 differs,
       head-and-tail and tail)
   * - R3
     - high
     - The pivot-row read of up to 15 cycles was budgeted outside the 20-cycle
       turnaround. When every remaining candidate shares the pivot's bank, the
       first operand of round 15 comes 20 to 21 cycles after the last norm
       update, while the plan allowed 35.
     - The read counts inside the turnaround. With each row spread over both
       banks (R1) it takes ceil(t/2) cycles, at most 8.
     - turnaround_cycles as the worst over every bench run, with bench run
       parity (including a pivot 0 that drops every candidate of one parity)
   * - R4
     - high
     - Synchronous resets behind closed clock gates. At power-up a gate's enable
       register can be 0 while the unit's FIFO count holds a random 5. The unit
       sees no edge during ``rst_n``, and after reset ``res_valid`` is 1 with
       garbage indices.
     - Every coarse and fine gate is forced open while its unit's reset is
       asserted (enable OR reset), and the minimum reset length counts those
       edges.
     - gate-level simulation from random starts and the four-state reset
       simulation (every gate enable register unknown at start)
   * - R5
     - high
     - ``rst_n`` of one node alone while the chain is held back. Its full FIFO
       clears without credit pulses, so the upstream node waits forever, and its
       credit counter grants 8 entries into a downstream FIFO that is still full.
       A partly full FIFO leaves the nodes mispaired from then on.
     - ``rst_n`` is one net for all eight nodes of a chain, as the integration
       notes state. The specification states what a node reset alone does
       (FIFOs dropped, credits back to 8, the chain must be reset whole).
     - bench run resets (compute reset in mid-traffic with the emulated
       neighbours reset together, and an access in the first cycle after)
   * - R6
     - medium
     - The configuration crossed as a bare toggle. After an even number of
       updates, a compute reset alone set its copy to the defaults (tail 0) and
       its synchronizer to 0, so no event reloaded it and the tail stopped
       selecting. A ring reset alone with the toggle at 1 made a false event.
     - A four-phase request and acknowledge with held data. A reset of either
       side alone leaves the two consistent, and after its own reset the compute
       side asks for the ring's configuration (for a ring reset see R9).
     - bench run resets (each reset alone after an odd and an even number of
       updates, then a group that checks the configuration in force)
   * - R7
     - medium
     - ``LANES`` = 4 misses the group rate. The tail runs the Gram pass and the
       selection in series, so a group takes at least 2,112 + 1,616 = 3,728
       cycles, over 3,700.
     - ``LANES`` is 8 or 16, and the trial synthesis picks between them.
     - trial synthesis
   * - R8
     - low
     - Asymmetric saturation broke the Hermitian store. At shift 6 a Q sum of
       -2,200,000 gives -34,375, which saturated to -32,768 at (i,j), while
       +32,768 cannot be written at (j,i). Row reads then depended on which copy
       they hit.
     - I and Q saturate symmetrically to plus or minus 32,767, in the RTL and
       the model.
     - bench run extreme
   * - R9
     - high
     - A ring reset alone changed head and tail in a running chain, because the
       plan passed the ring's defaults to the compute side at the next group
       boundary. With the defaults head 0 and tail 0, node 0 waits forever for
       an upstream partial and node 7 runs out of credits. Reprogramming cannot
       recover this, because the flags were only taken at a group boundary.
       With the defaults 1 and 1, each node works alone, and the tail returns a
       selection from 16 antennas without any error. Channel data that arrives
       after power-up before the ring is programmed does the same.
     - Head and tail are loaded only on the first configuration transfer after a
       compute reset, before any port accepts a transfer, and are programmed
       while ``rst_n`` is asserted. After a ring reset alone the compute copy is
       kept until the next ``ring_update``.
     - bench run resets
   * - R10
     - medium
     - "Group boundary" was ambiguous in the tail, where the selection of group
       g overlaps the Gram pass of g+1. Taking the configuration at the
       Gram-pass boundary selects g with the threshold and cap of g+1, and
       boundaries kept per unit could round with one shift and select with
       another threshold.
     - The tail takes shift, threshold and cap together when it pops the first
       entry of a group, after the previous selection has ended, and holds them
       to the end of that group's selection.
     - bench run ring
   * - R11
     - medium
     - The plan's floorplan put the coefficient store pair at the south-east
       corner and the selection unit at the south-west, about 150 um apart.
       The lanes read the coefficient store in every MAC cycle, and that route
       would add to the SRAM's read time of about 240 ps on a path that must
       reach a register within the 941 ps cycle.
     - The coefficient store pair is placed at the west end of the south edge,
       next to the selection unit, with the Gram store pairs to its east.
     - trial placement: the coefficient read into the lanes has +45 ps of
       slack after placement


Stage-balance change of the selection loop
------------------------------------------

The first stage-balance attempt moved logic between the stages of a round and
rests some cuts on timing within the round (specification, section Selection
loop). We worked each of those rules through the round control, the lanes and
the scale pipeline cycle by cycle: the first and the last round, the cap
reached, every candidate dropped, back-to-back groups, a compute reset in a
round, a full index FIFO and a cap change between groups. No rule fails in the
current RTL, but one margin went to zero and no check stated any of them.

Each rule is now an assertion in the checks of the selection unit, and a planted
fault (a patch of the RTL among the test faults) breaks it the way a later change
could. Applied to a copy, each fault makes ``make bench`` fail with its own
assertion in 10 of the 12 runs (head and middle do not select).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - R12
     - low
     - The lanes now select the pivot entry in s4, so pair 0 has no cycle to
       spare in rounds 1 to 4. It is written at the end of cycle 2 after the
       round start, and a lane whose first token issues in cycle 2 selects it
       in cycle 3. Reading the first pair one cycle after the pivot is taken,
       which takes the round start off the coefficient ports of stage 4, passed
       every bench run before the change. It now gives the lanes the previous
       pivot's L(p,0) in rounds 1 and 2, and the bench saw that through the
       results in only 6 runs (not in extreme, parity or the two sweeps).
     - None in the RTL, which meets the rule. A change of the pivot-row read or
       of the lane start must keep a lane's read of pair j in or after the
       cycle in which pair j is written.
     - assertion "selects a pivot-row pair before it is written", fault
       ``sel_pivot_read_late``
   * - R13
     - low
     - The drop test reads the s17 registers while the norm update is in s18.
       Loading them on both cycles of a candidate, as the neighbouring
       two-cycle registers are loaded, tests a candidate against the partial
       square of the next one whenever candidates enter two cycles apart
       (about 1,900 times in the workload run).
     - None needed. A candidate enters only while the entry phase is low, and
       the phase toggles in every cycle, so s17 is loaded at most every second
       cycle.
     - assertion "drop test on the s17 registers of another candidate", fault
       ``sel_drop_test_late``
   * - R14
     - low
     - The cap test is a register formed while settling. Formed only in the
       first settling of a group, it stays low at t = cap - 1 for a cap above
       1, and the selection runs past the cap.
     - None needed. Every path into the round decision passes through settling
       after the round has changed, and the cap is taken only while idle.
     - assertion "cap test of another round", fault ``sel_cap_test_stale``
   * - R15
     - low
     - The stop test and the one-hot pivot come from stage 3, so a round
       decision sees the keys of three cycles earlier. With one settling cycle
       fewer after a round, it misses a norm update or a drop that landed in
       the last cycles of the round.
     - None needed. A round ends only with the scale pipeline idle and two
       settling cycles follow, so the decision comes at least 4 cycles after
       the last update. An inactive key that keeps its norm stays below every
       active key, and the four-state reset check still finds no unknown
       output.
     - assertion "round decision on an argmax older than the last norm
       update", fault ``sel_settle_short``

We counted with a probe, in a copy of the unit outside the repository, which of
these cases the bench reaches. It reaches the zero margin of R12 once in each
of rounds 1 to 4, entries two cycles apart in every run that selects, the cap
and the empty candidate set as the reason for the last round, a stop with every
candidate dropped and one on a zero norm, a cap change between groups, and a
round decision that waits for index FIFO space (boundary run). It does not
reach the following:

- A compute reset lands inside a selection only three times, always while the
  lanes run. None lands in the diagonal reads, while settling, at a round
  decision or at the last push. The round control is reset and the argmax is
  refilled before its first use, so we expect no fault there.
- The last result never waits for index FIFO space.
- A pivot-row pair other than pair 0 is never selected in the cycle after it is
  written, because the design leaves at least one cycle there.

We did not examine the placement and slack figures of the run record, the
routed spread, gate-level simulation, coverage or mutants of the changed RTL,
or the new split adders and the three-row accumulator beyond reading them and
the bit-exact results of the bench.
