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
