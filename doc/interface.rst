Stephanotis-SUS node interface
==============================

The node has four interfaces on ``clk`` (channel input, chain input, chain
output and results), a serial register ring on ``ring_clk``, and the scan ports.
Every output comes from a flop, and every input is registered at its first use.
Handshakes take a transfer at a rising edge where valid and ready are both high.
Once raised, ``res_valid`` and the result beat hold until they are taken. The
channel source may withdraw or change a beat that has not been taken.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 6 6 12 7 11 41

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - compute clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async, synchronized on ``clk``
     - south
     - 470 ps
     - compute reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async, synchronized on ``ring_clk``
     - south
     - 4 ns
     - ring reset, active low
   * - ``ch_valid``
     - in
     - 1
     - ``clk``
     - north
     - 470 ps
     - channel beat valid
   * - ``ch_ready``
     - out
     - 1
     - ``clk``
     - north
     - 470 ps
     - channel beat can be taken
   * - ``ch_data``
     - in
     - 128
     - ``clk``
     - north
     - 470 ps
     - eight antennas of one user
   * - ``ch_last``
     - in
     - 1
     - ``clk``
     - north
     - 470 ps
     - marks beat 63 of a group
   * - ``chain_in_valid``
     - in
     - 1
     - ``clk``
     - west
     - 330 ps
     - upstream entry valid
   * - ``chain_in_data``
     - in
     - 48
     - ``clk``
     - west
     - 330 ps
     - upstream partial, I in [23:0], Q in [47:24]
   * - ``chain_in_last``
     - in
     - 1
     - ``clk``
     - west
     - 330 ps
     - marks entry 527
   * - ``chain_in_credit``
     - out
     - 1
     - ``clk``
     - west
     - 330 ps
     - returns one entry of the upstream FIFO per cycle high
   * - ``chain_out_valid``
     - out
     - 1
     - ``clk``
     - east
     - 330 ps
     - entry to downstream valid
   * - ``chain_out_data``
     - out
     - 48
     - ``clk``
     - east
     - 330 ps
     - sum, same format as ``chain_in_data``
   * - ``chain_out_last``
     - out
     - 1
     - ``clk``
     - east
     - 330 ps
     - marks entry 527
   * - ``chain_out_credit``
     - in
     - 1
     - ``clk``
     - east
     - 330 ps
     - returns one credit per cycle high
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - south
     - 510 ps
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - south
     - 510 ps
     - result beat can be taken
   * - ``res_user``
     - out
     - 5
     - ``clk``
     - south
     - 510 ps
     - selected user index
   * - ``res_last``
     - out
     - 1
     - ``clk``
     - south
     - 510 ps
     - last beat of the group's list
   * - ``res_empty``
     - out
     - 1
     - ``clk``
     - south
     - 510 ps
     - group had no selectable user
   * - ``ring_in``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - serial data in
   * - ``ring_out``
     - out
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - serial data out, segment bit 0
   * - ``ring_shift``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - shift the segment by one bit
   * - ``ring_capture``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - load configuration and counters into the segment
   * - ``ring_update``
     - in
     - 1
     - ``ring_clk``
     - south
     - 4 ns
     - load the configuration from the segment
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - 4 ns in ``shift``
     - scan shift enable and test enable of the clock gates
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - 4 ns in ``shift``
     - holds the synchronized resets inactive
   * - ``scan_in``
     - in
     - 16
     - [14:0] ``clk``, [15] ``ring_clk``
     - south
     - 4 ns in ``shift``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - [14:0] ``clk``, [15] ``ring_clk``
     - south
     - 4 ns in ``shift``
     - scan chain outputs

The budget is the delay outside the node, counted from the mean clock arrival at
the port registers, and the node's own path gets the rest of the period. Every
budget also holds at its minimum of 0 ns, so hold is checked against a neighbour
that changes its output right at the clock. Ports without a budget of their own
(``rst_n`` and the scan ports in ``func``) take 470 ps. In ``shift`` both clocks
run at 10 ns and every port has 4 ns. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. In ``func`` ``scan_en``
and ``scan_mode`` are held low, and in ``shift`` both are high.


Channel input
-------------

A group is 64 beats in user-major order. Beat 2u carries antennas 0 to 7 of user
u and beat 2u+1 its antennas 8 to 15, where antenna m of node n is antenna
16n + m of the array. Within a beat, antenna a (0 to 7 in the beat) has:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [16a+7:16a]
     - I, 8-bit two's complement
   * - [16a+15:16a+8]
     - Q, 8-bit two's complement

- ``ch_last`` must be set on beat 63 and only there. The node counts beats and
  does not check it. A beat 64 without ``ch_last`` wraps to user 0 of the same
  slot and overwrites it.
- Groups are processed in arrival order. Every node of a chain must receive the
  same groups in the same order, because the chain pairs entries by position.
- The node holds eight groups. ``ch_ready`` is low while all eight slots are
  full (the slot under reading counts as full), while a beat waits in the skid
  register and cannot drain, while the compute side is in reset, and until the
  compute side has received its configuration after a reset.


Chain
-----

The chain carries one Gram entry per beat. ``chain_in_data`` and
``chain_out_data`` hold I in [23:0] and Q in [47:24], both 24-bit two's
complement. The entries of a group come in the order (0,0), (0,1) ... (0,31),
(1,1) ... (31,31), row i with j = i to 31, and ``_last`` marks entry 527.
``chain_out_data`` is the upstream entry plus this node's partial of the same
entry, a plain 24-bit add that cannot overflow.

- ``chain_in_*`` is sampled at every ``clk`` edge, and each cycle with
  ``chain_in_valid`` high carries one entry. There is no ready, and the
  upstream node sends only against a credit.
- A node that is not tail starts with 8 credits after ``rst_n``. It sends one
  entry per credit, and every cycle with ``chain_out_credit`` high returns one
  credit. Credits never exceed 8, so the receiving FIFO never overflows.
- A node that is not head pulses ``chain_in_credit`` for one cycle for every entry
  it pops from its upstream FIFO.
- A head node treats its upstream operand as zero, ignores ``chain_in_*`` and
  never pulses ``chain_in_credit``. A tail node keeps ``chain_out_valid`` low and
  ignores ``chain_out_credit``.
- The hop, from the edge that samples ``chain_in_valid`` to the edge that
  launches ``chain_out_valid``, is at most 5 cycles when the node's own entry is
  waiting and a credit is held.
- ``chain_out_last`` is the last flag of the node's own entry. When the upstream
  entry's last flag differs, the chain misalignment counter is incremented and
  nothing else changes.
- Entries that arrive before the node has its configuration are kept in the
  upstream FIFO and are added once the configuration has arrived. A head drops
  them.


Results
-------

The result port is used only in the tail. It gives the selected users of a group
in selection order, one beat each, with ``res_last`` on the final beat. A group
gives between 1 and cap beats. A group with no selectable user (every norm
zero) gives one beat with ``res_empty`` and ``res_last`` set and ``res_user`` 0.
``res_empty`` is never set without ``res_last``. The beats come from a 16-entry
index FIFO that counts the beat on the port, and the selection waits while it is
full. The selection and turnaround bounds of the specification hold while the
FIFO has room. In a node that is not tail ``res_valid`` stays low.


Register ring
-------------

Each node holds a 123-bit segment ``S[122:0]`` on ``ring_clk``, and
``ring_out`` is the register ``S[0]``.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 52

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - head
     - 0
     - 1: upstream operand is zero, no credits returned
   * - 1
     - tail
     - 0
     - 1: sums go to the tail store and the selection
   * - 5:2
     - shift
     - 0
     - right shift before rounding, 0 to 15
   * - 10:6
     - cap
     - 16
     - users per group, 0 is taken as 1 and 17 to 31 as 16
   * - 26:11
     - threshold
     - 0xFFFF
     - tau, a candidate is dropped when its squared coefficient exceeds
       tau / 65536 times its diagonal entry
   * - 42:27
     - groups completed
     - 0
     - entries marked last popped by the adder
   * - 58:43
     - users selected
     - 0
     - result beats pushed that are not empty
   * - 74:59
     - credit stall cycles
     - 0
     - cycles in which the adder had both operands, the node is not tail and no
       credit was held
   * - 90:75
     - channel stall cycles
     - 0
     - cycles with ``ch_valid`` high and ``ch_ready`` low while the compute side
       is out of reset
   * - 98:91
     - worst turnaround
     - 0
     - largest turnaround of the last completed selection, in cycles, 0 when
       the selection had no turnaround (for example cap 1 or 2, or an empty
       group)
   * - 114:99
     - selection cycles
     - 0
     - cycles from entry (31,31) landed to the last result pushed, last
       completed selection
   * - 122:115
     - chain misalignments
     - 0
     - entries whose upstream last flag differed from the own

Bits 26:0 are the configuration, and bits 122:27 are the counters. Event
counters saturate at their maximum. The two figures in bits 114:91 hold the
values of the last completed selection. A turnaround is
counted from the last norm update of a round to the first lane operand of the
next round, with the pivot-row read included.

Strobes
~~~~~~~

A strobe acts at the ``ring_clk`` edge that samples it, with ``ring_in`` of
that edge. Only one strobe acts in a cycle, in this priority:

1. ``ring_capture`` loads ``S[26:0]`` from the ring's configuration registers
   and ``S[122:27]`` from the counter shadow.
2. ``ring_update`` loads the configuration registers from ``S[26:0]`` and asks
   for a transfer to the compute side.
3. ``ring_shift`` moves the segment one bit, ``S <= {ring_in, S[122:1]}``.

The configuration registers keep the value as written, and a capture returns
it. The cap clamp applies where the value is used. While the synchronized ring
reset is asserted the segment does not shift, ``ring_out`` is 0 and no transfer
starts.

Configuration in force
~~~~~~~~~~~~~~~~~~~~~~

- The tail takes shift, threshold and cap together when it pops the first entry
  of a group, and holds them until that group's selection ends. A transfer lands
  within 10 ``ring_clk`` cycles of its ``ring_update`` while the compute side is
  out of reset, and a group whose first entry is popped after it has landed
  uses it.
- Head and tail are taken only from the first configuration transfer after a
  compute reset, before any port accepts a transfer. A ``ring_update`` that acts
  after ``rst_n`` is released may miss that transfer, and then changes shift,
  threshold and cap only, as does a ``ring_update`` while running.
- Until that first transfer has completed, ``ch_ready``, ``chain_in_credit``,
  ``chain_out_valid`` and ``res_valid`` are low.

Counters
~~~~~~~~

The counters live on ``clk`` and are cleared by ``rst_n``, not by
``ring_rst_n``. The ring sees them through a shadow that is at most 10
``ring_clk`` cycles old. While the compute side is in reset the shadow keeps its
last value. The first copy after that reset holds the cleared counters, also at
power-up, or the last snapshot before the reset if the ring side held its
request through the whole reset. After a ring reset the shadow is cleared and
refilled within 10 ``ring_clk`` cycles of the release.


Clock-domain crossings
----------------------

Both crossings carry held data under a four-phase request and acknowledge. Only
the hold and snapshot registers cross as multi-bit signals, and every request
and acknowledge passes a two-stage synchronizer.

Configuration, ring to ``clk``:

1. When the ring side is idle (request low and acknowledge seen low) and either
   an update is pending or the compute side asks for the configuration, it loads
   the hold register from its configuration registers and raises the request.
2. The compute side, on seeing the request high with its acknowledge low,
   copies shift, threshold and cap, and also head and tail if this is the first
   transfer since ``rst_n``. It then stops asking and raises its acknowledge.
3. The ring side drops the request on seeing the acknowledge, and the compute
   side drops the acknowledge on seeing the request low.

The compute side asks for the configuration from its reset until it has taken
a transfer, and it does not acknowledge while in reset. Every request seen in
the first 63 ``clk`` cycles after its reset ends, and a request still high after
them, is acknowledged without a copy, because its data may have been loaded
before ``rst_n`` was released, before the last update or a ring reset, or at
power-up before the ring's own reset had acted. The ring side, still
seeing the compute side ask, then sends its current configuration. The first
transfer taken after ``rst_n`` therefore carries the configuration registers as
they are after release, with head and tail. A ``ring_update`` while a transfer
is in flight stays pending and is sent after it. Several such updates leave one
pending transfer, which carries the configuration as it is when it starts.

The counter crossing from ``clk`` to the ring runs freely. The ring side raises
its request whenever it is idle. The compute side copies the counters into the
snapshot register and raises its acknowledge. The ring side then copies the
snapshot into the shadow and drops its request, and the compute side drops its
acknowledge. A request that is already high when the compute reset ends is
acknowledged without a new snapshot, because the ring side may still be copying
the old one. While the compute side is in reset and sees the request low, no
copy can be under way, and the snapshot register is cleared.

A reset of either side alone leaves request and acknowledge consistent and makes
no false transfer:

- A compute reset during a configuration transfer drops the acknowledge. A
  request still high after release, or raised in the first 63 ``clk`` cycles
  after it, is acknowledged without a copy, and the ring side then sends its
  current configuration, which is taken with head and tail.
- A ring reset during a configuration transfer drops the request. The hold
  register is not reset, so the transfer lands whole with its held data or not
  at all. The ring reset sends nothing by itself. The next transfer starts on a
  ``ring_update``, or at once if the compute side is still asking after its own
  reset.


Resets
------

The internal reset follows the port by at most 4 cycles of its own clock, in
both directions. A transfer offered within those cycles may be taken or lost.
The reset ends 4 cycles after the port is released, and an access in the next
cycle is served as stated below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Reset
     - Minimum length
     - Own domain
     - Other domain
   * - ``rst_n`` alone
     - 8 ``clk`` cycles
     - Every FIFO, credit counter (back to 8), slot, the selection, the index
       FIFO and the counters are cleared. Groups in flight are lost, and the
       Gram store contents are not valid. After release the node asks for the
       configuration and accepts nothing until it has it.
     - The ring keeps its configuration and segment. The counter shadow keeps
       its last value until the cleared counters come across.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The configuration registers return to their defaults, the segment is
       cleared, both handshakes go idle and a pending update is dropped.
     - The compute side keeps its configuration and runs on. The next
       ``ring_update`` sends the new configuration. Note that a capture now
       reads the ring's defaults, not the configuration in force.
   * - both
     - both lengths
     - as above on each side
     - The compute side takes head and tail from the first transfer after
       ``rst_n`` is released.

At power-up ``ring_rst_n`` must be asserted no later than one ``ring_clk``
cycle (10 ns) after ``rst_n`` is released. Until its synchronized reset has
acted, the ring side runs from its power-up state and can offer a transfer,
which the compute side takes once its first 63 cycles out of reset have passed.

A compute reset of one node alone leaves the chain inconsistent, since its
FIFOs clear without credit pulses and its credit counter grants 8 entries to a
downstream FIFO that may be full. The whole chain must then be reset.


Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A channel write and a Gram read want one channel-store bank in the same
       cycle
     - The read wins and the write waits in the skid register. At 8 lanes the
       read alternates bank pairs, so the write waits at most one cycle. At 16
       lanes the pass reads every bank in every cycle, and the write waits for a
       cycle without a read.
   * - All eight slots are full
     - ``ch_ready`` stays low until the Gram pass of the oldest slot ends.
   * - A channel write to the slot under reading
     - Cannot happen. Slots are written and read in the same order, and a slot
       is written again only after its pass has ended.
   * - A ``ring_update`` during a group
     - The group keeps the values it started with. Head and tail do not change.
   * - Tail-store writes collide on a Gram-store bank (an entry and its
       conjugate, or consecutive entries)
     - The writes wait in per-bank queues. The order between banks is free, and
       the adder stalls when a queue could overflow. Selection starts only after
       every queued write is done.
   * - The selection and the tail store on the Gram store
     - Cannot meet. The tail hold stops every write until the selection ends.
   * - The two selection lanes on the coefficient banks
     - The lanes run in opposite bank phase and never access one bank in the
       same cycle.
   * - The pivot-row read of a round and the coefficient writes of the round
       before
     - The read starts after the last write of the round before and returns the
       written values.
   * - Several ring strobes in one ``ring_clk`` cycle
     - Only the highest acts: capture, then update, then shift.
   * - A ``ring_update`` while a configuration transfer is in flight
     - The update stays pending and is sent after the transfer completes.
   * - A counter event in the cycle of a snapshot
     - Whether it appears in that snapshot or the next is free. It is never lost
       or counted twice.
   * - An entry sent and a credit returned in the same cycle
     - Both count, and the credit count is unchanged.


Integration notes
-----------------

- ``rst_n`` is one net for all eight nodes of a chain, because the credits are
  only consistent when neighbours reset together. The synchronizers of
  different nodes may release one cycle apart, which is harmless because no
  node sends an entry before it has its configuration and a channel group.
- Program head and tail while ``rst_n`` is asserted and the ring is out of
  reset, then release ``rst_n``. Write the same head and tail in every update,
  since only the first transfer after ``rst_n`` takes them. Node 0 is head, node
  7 is tail, the nodes between have both flags clear, and a node used alone has
  both set.
- ``ring_clk``, ``ring_rst_n``, ``ring_shift``, ``ring_capture`` and
  ``ring_update`` are common to the eight nodes. The segments concatenate over
  the chain into 984 bits. The chain's ring input drives ``ring_in`` of node 0,
  ``ring_out`` of node n drives ``ring_in`` of node n + 1, and ``ring_out`` of
  node 7 is the chain's ring output.
- The first bit out of a node is its segment bit 0. After a capture the chain's
  ring output therefore shows bit 0 of node 7, and each shift brings the next
  bit: node 7 bits 0 to 122, then node 6 bits 0 to 122, and so on to node 0
  bit 122. A write shifts 984 bits in the same order and then pulses
  ``ring_update``.
- ``chain_out_*`` of node n connects to ``chain_in_*`` of node n + 1 by
  abutment, with ``chain_in_credit`` of node n + 1 returning to
  ``chain_out_credit`` of node n. The 330 ps budgets assume adjacent nodes. The
  head's ``chain_in_*`` and the tail's ``chain_out_credit`` may be tied low.
- Only the tail's result port is used. ``res_ready`` of the other nodes may be
  tied off.
- Scan chains 0 to 14 are on ``clk`` and chain 15 on ``ring_clk``. Every scan
  cell inverts, so a chain returns its data inverted after an odd number of
  cells.
