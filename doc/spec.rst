Stephanotis-SUS node specification
==================================

The node forms its slice of the Gram matrix of 32 candidate users over its own
16 antennas, adds the partial that arrives from the upstream node and passes the
sum downstream. Eight identical nodes make a chain over the 128 antennas of the
array. In the node configured as tail, the finished sums are rounded into a
Hermitian matrix, and a greedy semi-orthogonal selection by incremental Cholesky
picks up to 16 users from it.

The block is ``sus_node`` in ASAP7, clocked at 1.0625 GHz (941 ps). We harden it
flat as one level because the selection broadcasts reach the whole block and the
chain hop crosses it from west to east, so a partition would only add boundary
budgets. Ports, registers and their rules are given in the interface
specification. This note covers the datapath, the units and the physical plan.


Function and data flow
----------------------

A group (one resource-block group) flows through the node as follows:

- The channel write unit takes 64 beats from the north port and writes them into
  one of eight group slots of the channel store (four 256x64 SRAMs).
- The Gram array reads the slot back row by row and forms this node's partial of
  the 528 upper-triangle entries in ``LANES`` complex multiply lanes.
- The chain unit adds the upstream partial (zero in the head) and sends the
  24-bit I/Q sum east on the credit link.
- In the tail, the tail store shifts, rounds and saturates every sum to 16-bit
  I/Q and writes the entry and its conjugate into the Gram store (four 256x32
  SRAMs).
- The selection unit works on the Gram store, keeps its Cholesky coefficients in
  the coefficient store (two 256x32 SRAMs) and pushes the selected user indices
  to the result port on the south edge.
- The ring unit on ``ring_clk`` holds the configuration and a snapshot of the
  counters and passes both across to ``clk``.

A node that is both head and tail works alone over 16 antennas.


Datapath widths and rounding
----------------------------

Every cut in the datapath uses the same convergent rounding, and the Python model
performs exactly the same integer arithmetic, so results match bit for bit.

Gram products and sums
~~~~~~~~~~~~~~~~~~~~~~

A channel sample is ``h_u[a] = I + jQ`` for user ``u`` and antenna ``a``, both
8-bit two's complement. The node computes
``G(i,j) = sum over a of h_i[a] * conj(h_j[a])``, that is::

    GI = sum (hiI * hjI + hiQ * hjQ)
    GQ = sum (hiQ * hjI - hiI * hjQ)

Products and sums are exact. The widths follow from the largest magnitude, which
is reached by ``-128 - j128`` times its own conjugate (32,768 per antenna).

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Quantity
     - Largest magnitude
     - Width (signed)
   * - 8x8 product
     - 16,384
     - 16 bits
   * - one antenna's term, I or Q
     - 2^15 = 32,768
     - 17 bits
   * - adder tree at 8 lanes (8 terms)
     - 2^18
     - 20 bits
   * - node partial (16 antennas), accumulator
     - 2^19 = 524,288
     - 21 bits
   * - chain sum over 8 nodes
     - 2^22 = 4,194,304
     - 24 bits

The chain sum cannot overflow. A node's partial is at most 2^19, so the sum after
node n is at most (n + 1) * 2^19 and never above 2^22, which a 24-bit signed word
holds with one bit to spare. The chain adder is therefore a plain 24-bit
two's-complement add in I and in Q, without saturation. On the diagonal GQ is
exactly zero and GI is not negative.

Tail shift, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the tail each 24-bit sum S is divided by 2^c, where c is the programmed shift
(0 to 15), rounded to nearest with ties to even, and saturated::

    rnd(x, c) = x                                           for c = 0
    rnd(x, c) = (x + 2^(c-1) - 1 + ((x >> c) & 1)) >> c     for c > 0
    sat16(x)  = min(32767, max(-32767, x))
    v         = (sat16(rnd(SI, c)), sat16(rnd(SQ, c)))

Shifts are arithmetic. This is the convergent rounding described in the
reference "Lab Exercise 3", section 2.2 "Implementing convergent rounding". Adding
one less than a half, plus the lowest kept bit, rounds up every remainder above
one half and rounds a remainder of exactly one half towards the even neighbour,
so ties carry no bias. A worked example at c = 6, where one half is 32:

.. list-table::
   :header-rows: 1

   * - x
     - x / 64
     - lowest kept bit
     - x + 31 + kept bit
     - rnd(x, 6)
   * - 160
     - 2.5 (tie)
     - 0
     - 191
     - 2
   * - 224
     - 3.5 (tie)
     - 1
     - 256
     - 4
   * - -160
     - -2.5 (tie)
     - 1
     - -128
     - -2
   * - 161
     - 2.52
     - 0
     - 192
     - 3

Saturation is symmetric, so the conjugate ``(vI, -vQ)`` written at (j,i) is
always representable. For example a Q sum of -2,200,000 at shift 6 rounds to
-34,375 and is stored as -32,767 at (i,j) and as +32,767 at (j,i).

Selection arithmetic
~~~~~~~~~~~~~~~~~~~~

The selection works on the stored 16-bit matrix ``Gs``. Its cuts are exactly
four: the residual e (14 bits), the coefficient L (8 bits), the norm term
(14 bits) and the reciprocal square root (nearest integer). Everything else is
exact.

- Norms start as ``n[k] = Gs(k,k).I`` (0 to 32,767). The same value is kept as
  ``d[k]`` for the drop test.
- The reciprocal square root of the pivot norm is
  ``r = min(32767, floor((isqrt(floor(2^32 / n)) + 1) / 2))``, the nearest
  integer to ``2^15 / sqrt(n)``. It is only needed for n >= 1, and it ranges from
  181 (n = 32,767) to 32,767 (n = 1, clamped from 32,768). No ties occur, because
  a tie would need ``(2m + 1)^2 * n = 2^32`` for some integer m.
- The residual of candidate k against pivot p in round t starts from
  ``G(k,p) << 14`` and subtracts ``L(k,s) * conj(L(p,s))`` for s = 0 to t - 1.
  The accumulator is 37 bits signed. Its magnitude stays below
  2^29 + 14 * 2^31 < 2^35, because coefficients are only formed up to t = 14 and
  every product term is below 2^31, so it cannot overflow.
- ``e = sat16(rnd(acc, 14))`` in I and Q.
- ``L(k,t) = sat16(rnd(e * r, 8))`` in I and Q. The product e * r is exact in
  31 bits. L is in Q7 (units of 1/128) of ``e / sqrt(n[p])``.
- ``m2 = L.I^2 + L.Q^2`` is exact (31 bits unsigned, units of 2^-14 of a Gram
  LSB), and the norm becomes ``n[k] = max(0, n[k] - rnd(m2, 14))``.
- Candidate k is dropped when ``4 * m2 > tau * d[k]``, an exact 33-bit unsigned
  compare. It is the same as ``|L(k,t)|^2 > (tau / 65536) * G(k,k)`` with the
  16-bit threshold tau.

The order of the inner sum does not matter because it is exact.


Selection algorithm
-------------------

Selection runs in the tail on the stored matrix, with the user cap (1 to 16) and
the threshold tau of the group::

    for k in 0 .. 31:
        n[k] = Gs(k,k).I
        d[k] = n[k]
        active[k] = true
    result = empty list

    for t in 0 .. cap-1:
        stop if no k is active
        p = the active k with the largest n[k], the lowest k on a tie
        stop if n[p] == 0
        append p to result
        active[p] = false
        stop if t == cap-1
        r = rsqrt(n[p])

        for every k active at this point, in any order:
            acc = conj(Gs(p,k)) << 14
            for s in 0 .. t-1:
                acc = acc - L(k,s) * conj(L(p,s))
            e = sat16(rnd(acc, 14))
            L(k,t) = sat16(rnd(e * r, 8))
            m2 = L(k,t).I^2 + L(k,t).Q^2
            n[k] = max(0, n[k] - rnd(m2, 14))
            if 4 * m2 > tau * d[k]:
                active[k] = false

The hardware reads row p of the Gram store, so it takes ``G(k,p)`` as the
conjugate of ``Gs(p,k)``, which equals ``Gs(k,p)`` because the store is exactly
Hermitian. The last round only appends its pivot and forms no coefficients. A
group that selects nobody (every norm zero) returns a single result beat marked
empty.


Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 50 20

   * - Unit
     - Prefix
     - Contents
     - Clock
   * - channel write
     - ``chw_``
     - head and skid registers, slot allocation, two bank writes a beat
     - ``clk`` (fine gates)
   * - Gram array
     - ``gram_``
     - row register, ``LANES`` lanes (``gram_lane``), adder tree, accumulator,
       credit count for the own FIFO
     - gate ``u_cg_gram``
   * - chain
     - ``chain_``
     - west input register, upstream FIFO (8, with bypass), own FIFO (``LANES``),
       24-bit I/Q adder, east output register
     - gate ``u_cg_chain``, credits on ``clk``
   * - tail store
     - ``tail_``
     - shift, rounding, saturation, per-bank write queues, conjugate writes
     - gate ``u_cg_tail``
   * - selection
     - ``sel_``
     - norms, 32-way argmax, reciprocal square root, two complex 16-bit MAC
       lanes, drop test, index FIFO (16)
     - gate ``u_cg_sel``
   * - ring
     - ``ring_``
     - shift segment, configuration, counter shadow, both crossings
     - ``ring_clk``
   * - control
     - ``ctl_``
     - group sequencing, gate enables, reset replication, counters
     - ``clk``

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_256x64``,
``sram_256x32``, ``clock_gate`` and ``sync2``.

Gram array
~~~~~~~~~~

The pass is row-stationary. On the diagonal entry (i,i) the streamed user equals
i, so user i's 16 antennas are latched into the row register from the same read
and no extra read is needed. Users j = i to 31 are then streamed against it, and
each lane takes 16/``LANES`` antennas per entry. At 8 lanes an entry takes two
cycles, reading banks 0 and 1 (antennas 0 to 7) and then banks 2 and 3 (antennas
8 to 15), and lane l takes antenna l of the half. At 16 lanes all four banks are
read every cycle. The lane is pipelined as operand registers, the four 8x8
products, the complex add, the adder tree and the accumulator. The own FIFO
and the Gram array's credit count for it hold ``LANES`` entries, because at 16
lanes an entry a cycle needs about 10 credits to cover the loop from the credit
count through the lane pipeline and the FIFO back to the pop. The Gram array
stalls rather than overflow it.

Chain
~~~~~

The hop is input register, upstream FIFO with bypass, adder and output register,
three cycles when the own entry waits and a credit is held, and at most five. The
adder fires when the own FIFO has an entry, the upstream FIFO has one (or the
node is head), a downstream credit is held (or the node is tail), and the tail
hold is not active. The adder is placed between the west and east port
registers.

Selection loop
~~~~~~~~~~~~~~

A round is a loop through the argmax over 32 norms, the reads of the pivot's
Gram row and coefficient row, the reciprocal square root and the broadcast of
the pivot to both lanes. The two lanes take alternate remaining candidates in
rank order (lane 0 the first, third and so on in ascending index, lane 1 the
second, fourth and so on), so each lane has half of them whatever their indices.
They run in opposite bank phase on the coefficient store. The loop registers are
named ``sel_s1_`` to ``sel_s19_`` by stage, so the stage-slack report can group
endpoints by stage. The 16-bit multiplies are split so that no stage is much
longer than the argmax stages or the SRAM read stage, and the setup slack of
every stage must lie within 120 ps of the others.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - s1
     - argmax, 32 keys to 8
   * - s2
     - argmax, 8 keys to 2
   * - s3
     - argmax, 2 keys to 1, the maximum's index also as a one-hot word, and
       the stop test on the maximum
   * - s4
     - round control with the cap test formed while settling, reciprocal
       square root, coefficient ports, lane issue
   * - s5
     - coefficient read in flight, pivot entry L(p,s) selected in each lane,
       with the upper five bits of c + d and c - d
   * - s6
     - pivot-row write by bank with c + d and c - d added up to bit 11, lane
       operands, a + b up to bit 10 with both upper parts, Gram ports
   * - s7
     - upper part of a + b chosen by its carry, three products reduced to three
       rows each, Gram entry G(k,p)
   * - s8
     - last compressor level of the products and the accumulator in carry-save
       form
   * - s9
     - accumulator sum
   * - s10
     - e, rounded at bit 14 and saturated
   * - s11
     - queue of four e per lane
   * - s12
     - e of the entering candidate
   * - s13
     - e r as carry-save rows, I then Q
   * - s14
     - e r, G(k,k)
   * - s15
     - L(k,t), rounded at bit 8 and saturated, and the drop limit tau d[k] as
       carry-save rows
   * - s16
     - squares of L as carry-save rows, drop limit summed, write queue of
       L(k,t)
   * - s17
     - abs(L)^2, old norm, drop limit carried
   * - s18
     - new norm
   * - s19
     - norms, and active flags with the drop test

Some of these cuts rest on timing within the round rather than on a plain
pipeline:

- The lanes select the pivot entry one cycle ahead of the coefficient data.
  Pair j of the pivot row is written j + 3 cycles after the round starts,
  and a lane's first token for it reaches s4 no earlier than 2j + 3 cycles
  after the start.
- The stop test and the cap test are formed ahead of the pivot decision. The
  norms, the active flags and the round do not change between the last update
  of a round and that decision.
- The drop test reads the s17 registers while the update is in s18. They
  still hold the candidate, because a candidate enters the scale pipeline at
  most every second cycle.
- The key of an inactive candidate keeps its norm in the low bits. Any active
  key is larger, and a maximum without the active bit stops the selection.


Store layouts
-------------

Every store word has I in the low half and Q in the high half. Read data is
valid in the cycle after ``ce`` with ``we`` low, and only then, so it is
captured in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Store
     - SRAMs
     - Location
     - Word
   * - channel
     - ``u_cs0`` to ``u_cs3``, fakeram_256x64
     - address ``{slot[2:0], user[4:0]}``, bank b holds antennas 4b to 4b+3
     - antenna 4b+m in bits [16m+15:16m], I in the low byte
   * - Gram
     - ``u_gs0`` to ``u_gs3``, fakeram7_256x32
     - entry (i,j) in bank j mod 4 at address 8i + floor(j/4)
     - ``{Q[15:0], I[15:0]}``
   * - coefficient
     - ``u_cf0``, ``u_cf1``, fakeram7_256x32
     - L(k,s) in bank (k+s) mod 2 at address 8k + floor(s/2)
     - ``{Q[15:0], I[15:0]}``

- Beat 2u of a group writes banks 0 and 1 of the channel store and beat 2u+1
  writes banks 2 and 3, both at ``{slot, u}``. Slots are used in the order 0 to 7
  and again from 0, and the Gram array reads them in the same order.
- The tail writes v at (i,j) and ``(vI, -vQ)`` at (j,i) for i < j, and v once on
  the diagonal. A Gram row then reads back in 8 cycles from all four banks
  without conjugate logic.
- Every coefficient row spreads over both banks, so the pivot row
  L(p, 0 .. t-1) reads in ceil(t/2) cycles.


Tail hold and configuration in force
------------------------------------

There is one Gram store. After the tail's adder pops the entry marked last, it
pops neither FIFO until the selection of that group has pushed its last result.
The FIFOs then fill, the Gram array stalls and the credits upstream stop by
themselves. A head-and-tail node is held the same way. Selection starts when
entry (31,31) has landed, with every queued write done.

The tail takes shift, threshold and cap together when it pops the first entry of
a group, which can only happen after the previous selection has ended, and holds
them until the end of that group's selection. A ``ring_update`` during a group
therefore acts from a later group, and rounding and selection of one group
always use one configuration.

Head and tail are loaded once after each compute reset, from the first
configuration transfer, and before any port accepts a transfer. Later updates
change shift, threshold and cap only. After a ring reset alone the compute side
keeps its copy until the next ``ring_update``.


Cycle budgets
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - Figure
     - Bound
     - Derived value at 8 lanes
   * - Gram pass
     - 8,448 / ``LANES``, back-to-back passes start 8,448 / ``LANES`` + 1
       cycles apart
     - 1,056 cycles, passes 1,057 cycles apart
   * - chain hop
     - 5 cycles
     - 3 cycles
   * - selection, entry (31,31) landed to last result pushed
     - 2,600 cycles
     - about 2,050 cycles
   * - turnaround, last norm update to next first operand
     - 20 cycles
     - reads take at most 8 cycles of it
   * - tail group period
     - 3,700 cycles
     - about 3,150 cycles

Gram pass
  A group has 528 entries of 16 antennas, which is 8,448 complex products. Each
  lane does one product a cycle, so the pass takes 8,448 / ``LANES`` cycles.
  The sequencer takes one more cycle to start the next slot.

Selection worst case
  The worst case is cap 16 with nothing dropped. Round t has 31 - t candidates,
  and each costs t MACs, one scale and one norm update, so t + 2 lane cycles.
  With the candidates split by rank the busier lane does
  ceil((31 - t) / 2) * (t + 2) cycles, 1,652 over 16 rounds (1,616 with an even
  split). This still counts coefficients for round 15, which needs none, so it is
  about 136 cycles pessimistic. Sixteen turnarounds add at most 320 cycles, and
  the pivot-row reads (64 cycles in all) lie inside them. With the lanes'
  pipeline drain at the end of each round the worst case is about 2,050 cycles,
  which leaves about 550 cycles of margin.

Why lanes take candidates by rank
  Lanes that took candidates by bank parity (k mod 2) fall out of balance when
  every pivot has the same parity. One lane then carries 16 candidates in every
  round, 16 * (t + 2) cycles, which is 2,432 cycles plus about 300 of turnaround,
  so about 2,750 cycles against the 2,600 allowed.

Turnaround
  The turnaround holds the argmax, the read of the pivot's Gram row (8 cycles,
  four banks at once), the coefficient-row read in parallel (ceil(t/2) cycles,
  at most 8), the reciprocal square root in parallel, and the broadcast. The
  reads leave 12 of the 20 cycles for the argmax, the SRAM latency and the
  broadcast.

Group rate
  The tail runs the Gram pass and the selection in series, so its period is the
  pass plus the selection plus the chain's refill (at most 5 cycles a hop). At 8
  lanes that is about 1,056 + 2,050 + 40 = 3,150 cycles, and at 16 lanes about
  2,600. At 4 lanes the pass alone is 2,112 cycles, and with the bare lane work
  of the selection (1,616) a group takes at least 3,728 cycles, over the 3,700
  allowed, so 4 lanes are not an option. At 3,700 cycles the 69 groups of a
  500 us slot take about 240 us.

Credits
  A credit returns to the sender about 6 cycles after the entry leaves (output
  register, west input register, pop, credit register, east credit register).
  Eight credits therefore keep the link busy even at one entry a cycle
  (16 lanes).


Timing budget
-------------

The budget at the slow corner (SS, 0.63 V, 100 C) for a path between two flops:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - period
     - 941
   * - setup uncertainty
     - -30
   * - 5% derate, taken on the whole period
     - -47
   * - scan flop clock to QN (SDFHx1, RVT, typical load)
     - about -100
   * - scan flop setup
     - about -35
   * - logic between flops
     - about 730

The flop figures are read from the kit's SS Liberty at about 20 ps clock slew
and a few fF of load. They are estimates until placed timing gives the real
loads.

An SRAM read costs about 240 ps (218 ps in the model plus 10% because the model
is typical only). From an SRAM output the same budget leaves about 590 ps. We
keep about 140 ps of that for the route from the macro pins at the core edge
and for skew between the ungated SRAM clock and the gated register clocks, so an
SRAM output is registered after at most about 450 ps of logic. On the input side
the SRAM needs 50 ps of setup and 50 ps of hold, and the hold buffers sit in the
channel between each pair of macros.

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty, must be
within about 5% of the period before detailed routing starts. SLVT cells are at
most 35% of all cells.

Slew repair aims 10% under the 320 ps data pin limit, because routed wires came
out up to 2.6% over it where global routing had them at the limit. After
detailed routing an ECO stage (``make eco``) reads the sign-off parasitics of
the routed layout at SS and FF. It splits each clock leaf with a sink over the
60 ps clock pin limit at SS, and each net with a load over the 320 ps data pin
limit, in two: a copy of the driver, on the same inputs, takes the half of the
loads along the net's longer axis, and each driver moves to the middle of its
own loads, so both halves keep one stage of delay. Only the changed cells are
legalized, and their nets and the nets of their neighbours in the same and the
adjacent rows are routed again. The stage then extracts the routed layout and
repairs setup at SS by swapping the cells of the failing paths from RVT or LVT
to their SLVT flavour, up to 10 ps of slack. The flavours share outline and
pins, so a swap needs no routing and the extracted parasitics stay exact; a
swap is kept only if the hold slack through the cell stays at 10 ps or more at
SS and FF, or does not get worse. Flops are not swapped for setup, since a
faster flop shortens every hold path from it, the scan paths too. Hold is then
repaired at SS and FF up to 10 ps by swapping the cells of the failing paths,
flops included, from LVT or SLVT to RVT, each swap kept only if the setup slack
through the cell stays at 10 ps or more or does not get worse. The 10 ps cover
the 4 to 6 ps by which flat timing at a top reads hold inside a block worse
than the block alone ('closing: tool traps between a stock flow and sign-off',
section "asap7, at 20,000 cells and more"). The resizer is not used
in the ECO stage: with parasitics read from SPEF, this OpenROAD gives it no
parasitics source, and it timed the changed nets with wire load models. The
ECO stage mends leftovers of a few picoseconds. A larger miss
is traced to its cause in the flow or the RTL.

No datapath register drives more than 32 sinks, counted through buffers and
inverters. About 430 registers exceed that in the netlist: the Gram lane token
and diagonal flags, the pivot broadcast, the multiplier operands of the lanes,
the tail's shift and the chain FIFO pointers. They are copied in the flow
rather than in the RTL, because the copies must follow placement. After the
first global placement each such register's load tree is split into location
groups of at most 24 sinks, every further group gets a copy of the register
under the same clock and enable, and the inverters of the old tree are rebuilt
per group. The copies are placed at their group's centre and then go through
the scan stitching, placement and timing repair like any other flop.


Clocks, gating and resets
-------------------------

``clk`` and ``ring_clk`` enter at the middle of the south edge. ``ring_clk``
(10 ns) is asynchronous to ``clk``. The modes are ``func`` (``clk`` at 941 ps,
``ring_clk`` at 10 ns) and ``shift`` (both clocks at 10 ns, ``scan_en`` and
``scan_mode`` high).

Coarse clock gates (``clock_gate`` wrappers around an ICG with its test enable on
``scan_en``) sit near the root, one each for the Gram array, chain, tail store
and selection (``u_cg_gram``, ``u_cg_chain``, ``u_cg_tail``, ``u_cg_sel``).
The channel write unit has no coarse gate. Its head and skid registers take
``ch_data`` at the north port, so they run on the ungated clock next to the mean
clock arrival that the port budget counts from (a gated branch put them 85 ps
late and took hold buffers that broke setup), and its 128-bit registers are
gated by the fine gates of their load enables. The control unit registers each unit's busy into
its enable, so every enable has a full cycle. A unit on a gated clock keeps busy
high while any work, pulse register or pending event is inside it. The SRAMs run
on the ungated clock, and their enables gate them. At idle (clock running, no
group pending) only control, handshakes, credits, counters and the ring stay
clocked. The lower levels of the tree alone would exceed the idle limit, which is
why the gates sit near the root. Idle standard-cell power must be at most 15% of
the tail node's full-load power, both at the slow corner (SS) and at the
typical power corner (TT).

Each reset passes a two-stage synchronizer in its own domain and is then
distributed as a synchronous active-high reset, with one register stage per unit
in the control unit. ``scan_mode`` holds the synchronized resets inactive. Every
coarse and fine clock gate is forced open while its unit's reset is asserted
(enable OR reset), so a unit whose gate was closed still sees reset edges.

The minimum reset lengths follow from that path:

- ``rst_n`` must be low for at least 8 ``clk`` cycles. The port reaches the
  units after at most 4 edges (up to 3 for the synchronizer, since the
  asynchronous fall can miss an edge, and 1 for the replication stage). A
  closed gate opens one edge later through its enable register, and the unit
  needs one edge with reset asserted. That is 6 edges, and 8 leave two spare.
- ``ring_rst_n`` must be low for at least 4 ``ring_clk`` cycles. The ring logic
  is not gated, so up to 3 synchronizer edges and one reset edge are enough.

What a reset of one domain alone does at the ports is given in the interface
specification. Within the block, a compute reset clears every FIFO, credit
counter, slot, the selection, the index FIFO and the counters, and leaves the
Gram store contents in place but invalid. A ring reset returns the ring's
configuration registers to their defaults and idles both handshakes, and the
compute side runs on with its copy.

The tree is built with the SRAM clock pins taken off the net. Left on it, the
tree builder gives the SRAMs a macro tree of their own and delays the whole
register tree by up to 23 buffers to match it, which put port registers 70 ps
from the mean arrival. After the build each SRAM is fed by two buffers, one
beside a driver of the ungated tree and one beside the SRAM's clock pin, so the
tree's net sees only a short stub. The tree net is chosen by its arrival, with
two corrections on the measured arrival, so that the SRAM is clocked 40 ps
ahead of the mean register arrival. The advance goes to the SRAM read paths,
which bind, while the address and write paths and the SRAM input hold have
room. Clock wires are estimated with M5's resistance, and the hold repair after
the tree keeps a margin of 15 ps.

The tree uses only BUFx16f and BUFx12f, with leaf clusters of at most 24 sinks
and 40 um and a buffer at least every 25 um of tree wire. Registers behind one
fine gate often lie along a row, so a leaf net can span 50 to 77 um whatever the
cluster size, and the weaker buffers and longer stubs of the stock settings left
31 clock pins over 60 ps at SS. The tree builder also leaves a leaf buffer at
its branch point, so a buffer that reaches more than 15 um to its farthest sink
is moved to the middle of its sinks before timing repair. On the third pass's
tree that moved 187 buffers and took the worst clock pin slew from 64.8 to
52.7 ps at SS (placement parasitics) with the arrival range unchanged.

The tree builder balances the subtree of each clock gate on its own and then
raises the other subtrees towards the latest one, which it estimates at 510 ps
while most registers behind two gates arrive near 470 ps. The ungated register
tree and the three fine gates on the ungated clock sit behind chains of delay
buffers and reach that figure, so the ungated registers came out 35 ps after
those behind two gates. After the build, and before the SRAM feed, every
subtree that holds registers and no further gate is therefore moved onto the
mean register arrival. A late subtree loses delay buffers of the tree builder
on its own trunk, or above it where such a buffer is alone on its input net and
every subtree below it is late too. An early one gets BUFx12f buffers at its
input pin. Each buffer moves a subtree by about 20 ps, and the arrivals are
measured again after each of three rounds.

The tree is built to these figures at SS, with placement parasitics:

- every clock pin slew under 60 ps (the kit's limit, judged at TT),
- the mean arrivals of the ungated registers, of those behind one gate and of
  those behind a coarse and a fine gate within 10 ps of each other, with a
  sigma of about 10 ps over all clk registers,
- every port register within 47 ps (5% of the period) of the mean arrival,
  which the port budgets count from,
- each SRAM 40 ps ahead of the mean register arrival.

The run records give the measured figures of each layout.

Both crossings are held data qualified by a four-phase request and acknowledge
whose levels pass ``sync2`` wrappers. The hold and snapshot registers are the
only multi-bit signals that cross.


Scan
----

The design has full scan. Every flop becomes an SDFH scan flop through our own
odb script, because the flow's scan replacement does not work with this kit.
SDFH has only a QN output, so every scan cell inverts and a chain returns its
data inverted after an odd number of cells. The 16 chains are stitched in
placement order by the same script, after the register copies for the fanout
limit are made, so the copies are on the chains too. Chains 0 to 14 are on ``clk`` and chain 15
on ``ring_clk``, balanced within each domain. No chain crosses a domain, and no
chain ends on the first stage of a synchronizer. The scan ports exist in the RTL
with ``scan_out`` tied low and are connected at insertion. A shift simulation
through every chain runs on the final netlist.


Floorplan
---------

::

                     north edge: ch_* over the channel write unit
    +--------------------------------------------------------------------------------+
    | [CS0 MY]> <[CS1 R0]             channel write              [CS2 MY]> <[CS3 R0] |
    |                                                                                |
    W chain_in_*  chain FIFOs   Gram array, lanes west to east    adder  chain_out_* E
    |                                                                                |
    | [CF0 MY]> <[CF1 R0]  selection  [GS0 MY]> <[GS1 R0]  [GS2 MY]> <[GS3 R0]  tail |
    +--------------------------------------------------------------------------------+
           south edge: res_*, ring_*, scan_*, clk, rst_n, ring_clk, ring_rst_n

    > and < mark the SRAM pin edges, which face each other across a channel.

The outline is a 1.6:1 rectangle, long from west to east along the chain.

- The SRAMs (fakeram_256x64 is 16.72 x 42 um and fakeram7_256x32 is
  8.36 x 42 um, pins on the left edge on M4) sit flush with the north and south
  core edges in facing pairs. The west macro of a pair is mirrored (MY) and the
  east one is R0, so their pin edges face each other across a channel of about
  10 um, which holds the hold buffers.
- The channel store pairs take 43.4 um each at the north-west and north-east, and
  the channel write unit sits between them under the ``ch_*`` pins. The Gram and
  coefficient store pairs take 26.7 um each along the south edge.
- The coefficient store pair sits at the west end of the south edge, next to
  the selection unit, because the lanes read it in every MAC cycle. The Gram
  store pairs follow to the east, where the tail store writes them.
- Macro halos and soft blockages keep logic out of the channel mouths where
  global routing shows overflow.
- Pins are placed by script next to their first or last register, on M5 along
  the north and south edges and on M4 along the west and east edges. The
  interfaces own their edges: ``chain_in_*`` west, ``chain_out_*`` east, ``ch_*``
  north, and the result, ring, scan, clock and reset pins south.
- Signals route on M1 to M7. M8 and M9 carry power from the top.
- The power grid has M1 and M2 rails on every row, M5 and M6 straps over the
  core, M7 straps, and M8 and M9 straps whose M9 straps are the block's supply
  pins. Each SRAM has its own grid on M5 and M6, tied to its M4 supply pins.
- Static IR drop must be at most 3% per rail, with each 256x64 SRAM drawing
  2.0 mW and each 256x32 SRAM 1.2 mW (15.2 mW of SRAM in all, estimates).
  The 3% is this block's share, and the chip grid above M9 comes on top.

Die size
~~~~~~~~

The die is sized for 54% starting utilization, taken as standard cells and
macros over the core after synthesis and scan.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - standard cells, first estimate (about 50,000 cells)
     - about 5,200 um2
   * - four fakeram_256x64, 4 x 16.72 x 42 um
     - 2,809 um2
   * - six fakeram7_256x32, 6 x 8.36 x 42 um
     - 2,107 um2
   * - cells and macros
     - 10,116 um2
   * - core at 54%
     - 18,733 um2
   * - core at 1.6:1, sqrt(18,733 x 1.6) by sqrt(18,733 / 1.6)
     - about 173 x 108 um

Two rows of 42 um macros leave a 24 um band between them where they overlap,
and the north and south rows fill about 87 um and 80 um of the 173 um width.
The trial netlist has about 69,000 placed cells, well above the first estimate,
because the selection unit alone maps to about 33,000 cells, so the frozen
netlist sets the outline:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - standard cells of the frozen netlist, flops at their scan twin's size
     - 9,719.1 um2
   * - ten SRAMs
     - 4,915.7 um2
   * - core at 54%
     - 27,101 um2
   * - core height, nearest multiple of 2.16 um (8 rows, 45 M4 tracks) to
       sqrt(27,101 / 1.6) = 130.1 um
     - 129.600 um
   * - core width, 27,101 / 129.6 held within 0.8% of 1.6:1 and put on the
       0.054 um site grid
     - 209.034 um
   * - margins, 2.16 um north and south and 1.6 x 2.16 = 3.456 um east and
       west
     - core 3.456 2.160 212.490 131.760 um
   * - die
     - 215.946 x 133.920 um (28,919.5 um2, aspect 1.6125)

The core height is a multiple of 2.16 um so that an SRAM flush with the north
edge has its M4 pins on track like one flush with the south edge. The starting
utilization is then 54.02%. The outline is fixed from RTL freeze on: the flow
takes the die and core as given (``flow/floorplan.mk``), and the floorplan check
fails on any other outline, so a later RTL or ECO change cannot move it.


Lane count
----------

``LANES`` must divide 16. It is 8 as planned, and 8 or 16 are allowed, since 4
misses the group rate. We run the trial synthesis at 8 and 16 and keep the one
whose placed cell count is nearest the planned 50,000 cells. The README gives
the choice.


Verification plan
-----------------

The Python model writes the test cases into ``tests/cases/``, building a chain of
eight nodes for every group, so each case holds the node's channel data, its
upstream partials, the expected chain output and the expected results. The
self-checking testbench ``tb/sus_node_tb.sv`` is written from this specification
and the interface specification, and the bench runs are selected by plusargs. A
run may name several tests, which follow each other after both resets.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Run
     - Node
     - Covers
   * - workload
     - tail
     - ten random groups back to back, results against the model, and the
       figures group_cycles, gram_cycles, select_cycles, turnaround_cycles and
       hop_cycles (also the activity for power)
   * - head, gram_rate
     - head
     - zero upstream operand, ignored chain input, no credits returned,
       chain output against the model, then nine groups whose first entries
       must leave at most 8,448 / ``LANES`` + 1 cycles apart with every credit
       returned 3 cycles after its entry
   * - middle
     - node 3
     - chain sum, credit rules, last-flag pairing, the hop
   * - alone
     - head and tail
     - cap 1, cap 16, threshold 0 and 0xFFFF, and back-to-back groups whose
       row 0 differs (tail hold)
   * - extreme
     - tail
     - all -128, all zero (empty group), identical users, sums that saturate in
       both directions at shift 6 and shift 0, shift 15
   * - parity
     - tail
     - cap 16 with the 16 strongest users even and orthogonal, the odd mirror,
       and a pivot 0 that drops every candidate of one parity (worst selection
       and turnaround)
   * - ring
     - tail
     - configuration changes between groups and during a group, capture,
       update and shift, strobe priority, counter readback
   * - resets, resets_alone
     - tail, head and tail
     - each reset alone and both together at the minimum length, from a random
       start and in mid-traffic, and an access in the first cycle after each
       reset ends
   * - reset_sweep, ring_reset_sweep, update_reset
     - tail, head and tail
     - a compute reset and a ring reset at each offset of a configuration
       transfer, then the configuration in force for the next group, and a
       ``ring_update`` that turns a head into a node alone inside a compute
       reset (``rst_n`` falling 8 to 43 ns before it and rising 0 to 9 ns after)
   * - power_up
     - middle
     - every flop random, ``rst_n`` released before ``ring_rst_n``: nothing
       configured before the ring reset ends, the ring's defaults after it
   * - shadow
     - tail
     - every flop random, a capture 6 ``ring_clk`` cycles after ``rst_n``
       rises reads every counter as zero
   * - boundary
     - tail
     - short groups on which one LSB at a bit cut, a coefficient tie rounded up
       or r off by one changes the result list, and long ``res_ready`` holds
       that fill the index FIFO

Turnaround, selection and hop figures are the worst over every run. The sign-off
runs the bench at the default ``LANES`` only, so ``make test`` also runs
gram_rate on a copy of the RTL whose default is 16 (``bench_lanes.py``). Beside the
bench runs, the sign-off runs the testbench on the netlists with gate-level
simulation from random starts, and our own scripts run a four-state reset
simulation in Icarus (no control output unknown after reset), the scan shift
simulation through every chain, and the checks of the targets that the sign-off
does not measure. The figures in this note are derived by hand, and the measured
ones are reported in the README's table of results.
