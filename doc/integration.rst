Stephanotis-SUS node integration notes
======================================

``sus_node`` is one node of the selection chain. The chip places eight of them
in a row from west to east, with node 0 as head and node 7 as tail, and every
node is the same hard block. The function and the port rules are in the
specification and the interface specification.

The block is **not signed off** (section "Open items"). This is release 1.1.
Figures that depend on the layout come from the final layout (release run 1.1,
a clean checkout of commit 8226ded built with ``make eco``, then signed off and
its views built at commit 09b3cf4, ``runs/release_1_1.rst``) and are collected in the table of section "Layout figures", so
that a later run only has to renew that table, the pin map and the report
excerpt.


Outline and pins
----------------

The block is a 1.6:1 rectangle, long from west to east. The chain enters on the
west edge and leaves on the east edge on M4, the channel port is on the north
edge and every other port is on the south edge, both on M5. Signals use M1 to
M7. M8 and M9 carry power, and the M9 straps are the supply pins. The ten SRAMs
sit flush with the north and south core edges.

The pin map below is read from the layout by ``flow/pin_map.tcl``
(``make pin-map``), which rewrites only the text between its two marker
comments.

.. BEGIN PIN MAP, written by flow/pin_map.tcl from the layout (make pin-map)

Die 0.000 0.000 to 215.946 133.920 um (215.946 x 133.920 um),
core 3.456 2.160 to 212.490 131.760 um.

========================  =========  =====  =====  ====  ============================
port                      direction  edge   layer  pins  position along the edge (um)
========================  =========  =====  =====  ====  ============================
``ch_data[127:0]``        input      north  M5     128   79.500 to 91.692
``ch_last``               input      north  M5     1     100.332
``ch_ready``              output     north  M5     1     100.620
``ch_valid``              input      north  M5     1     100.236
``chain_in_credit``       output     west   M4     1     92.172
``chain_in_data[47:0]``   input      west   M4     48    43.788 to 91.164
``chain_in_last``         input      west   M4     1     42.780
``chain_in_valid``        input      west   M4     1     41.772
``chain_out_credit``      input      east   M4     1     92.172
``chain_out_data[47:0]``  output     east   M4     48    43.788 to 91.164
``chain_out_last``        output     east   M4     1     42.780
``chain_out_valid``       output     east   M4     1     41.772
``clk``                   input      south  M5     1     107.964
``res_empty``             output     south  M5     1     96.012
``res_last``              output     south  M5     1     95.628
``res_ready``             input      south  M5     1     94.668
``res_user[4:0]``         output     south  M5     5     94.188 to 95.724
``res_valid``             output     south  M5     1     94.860
``ring_capture``          input      south  M5     1     103.692
``ring_clk``              input      south  M5     1     96.108
``ring_in``               input      south  M5     1     106.380
``ring_out``              output     south  M5     1     109.836
``ring_rst_n``            input      south  M5     1     106.284
``ring_shift``            input      south  M5     1     107.628
``ring_update``           input      south  M5     1     107.052
``rst_n``                 input      south  M5     1     106.188
``scan_en``               input      south  M5     1     96.204
``scan_in[15:0]``         input      south  M5     16    94.380 to 121.836
``scan_mode``             input      south  M5     1     108.108
``scan_out[15:0]``        output     south  M5     16    94.092 to 121.356
========================  =========  =====  =====  ====  ============================

Positions are pin centres, measured from the south-west corner of the die
(y on the west and east edges, x on the north and south edges).
51 of 51 ``chain_in`` pins sit at the height of their ``chain_out`` partner.
The largest offset is 0.000 um ().

=======  =====  ======  ==========  ==========  ====================  ================
net      layer  straps  width (um)  pitch (um)  x of the straps (um)  y (um)
=======  =====  ======  ==========  ==========  ====================  ================
``VSS``  M9     10      1.600       21.600      6.656 to 201.056      2.151 to 131.769
``VDD``  M9     10      1.600       21.600      9.056 to 203.456      2.151 to 131.769
=======  =====  ======  ==========  ==========  ====================  ================

.. END PIN MAP

Neighbouring nodes connect ``chain_out_*`` of node n to ``chain_in_*`` of node
n + 1, and ``chain_in_credit`` of node n + 1 to ``chain_out_credit`` of node n.
Each ``chain_in`` pin is placed at the height of its ``chain_out`` partner, one
pair every 21 M4 tracks (1.008 um) centred on the die, so that nodes placed side
by side abut pin to pin without a routing channel. ``make check-floorplan``
fails when a pair is not level. The 330 ps chain budget assumes such abutting
nodes.


Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the only supplies. Each has ten M9 straps running north
to south over the core (pin map above), and the chip grid connects to them from
above.

Static IR drop is limited to 3% per rail inside the block, which is this
block's share of the chip's budget. The chip's drop above M9 comes on top of
it. The measured drop (section "Layout figures") is an estimate, because each
256x64 SRAM is taken to draw 2.0 mW and each 256x32 SRAM 1.2 mW.


Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - ``clk``
     - south edge, middle
     - 941 ps (1.0625 GHz)
     - 10 ns
     - compute clock
   * - ``ring_clk``
     - south edge
     - 10 ns
     - 10 ns
     - asynchronous to ``clk``

Each clock has its own tree inside the block, built from its port. Setup
uncertainty is 30 ps and hold uncertainty 10 ps, with 5% on-chip variation and
10% on SRAM delays. The SRAMs are clocked about 40 ps ahead of the mean register
arrival.

Every port budget is the delay outside the node, counted from the mean clock
arrival at the port registers. Its minimum is 0 ns, so hold is checked against a
neighbour that changes its output right at the clock. Because both ends of a
chain hop count from the same mean arrival, the chip clock tree must balance
the ``clk`` pins of neighbouring nodes. The mean arrival in section "Layout
figures" gives the insertion delay from the pin to the port registers. Inputs
are timed with a ``BUFx4_ASAP7_75t_R`` driver and outputs with a 10 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget in ``func``
     - Budget in ``shift``
   * - ``chain_in_*``, ``chain_out_*`` (west and east)
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``ch_*`` (north)
     - ``clk``
     - 470 ps
     - 4 ns
   * - ``res_*`` (south)
     - ``clk``
     - 510 ps
     - 4 ns
   * - ``ring_in``, ``ring_out``, ``ring_shift``, ``ring_capture``,
       ``ring_update``
     - ``ring_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``, ``scan_en``, ``scan_mode``
     - ``clk``
     - 470 ps (``scan_en`` and ``scan_mode`` held low)
     - 4 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``ring_clk``
     - 470 ps
     - 4 ns
   * - ``rst_n``
     - asynchronous
     - one ``clk`` period to its synchronizer, no hold check
     - same
   * - ``ring_rst_n``
     - asynchronous
     - one ``ring_clk`` period to its synchronizer, no hold check
     - same

The constraints are ``constraints/func.sdc`` and ``constraints/shift.sdc``,
which both read ``constraints/common.sdc``. Paths between ``clk`` and
``ring_clk`` are bounded by one period of the receiving clock and carry no hold
check.


Resets
------

Both resets are asynchronous and active low at the port. Each passes a
two-stage synchronizer in its own domain and reaches the units at most 4 cycles
of its own clock after the port, in both directions. No port accepts a transfer
while the logic behind it is in reset, and an access in the first cycle after
the reset ends is served.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, in its own domain
     - Alone, in the other domain
   * - ``rst_n``
     - 8 ``clk`` cycles
     - FIFOs, credits (back to 8), slots, selection, index FIFO and counters
       are cleared, and groups in flight are lost. The node then asks for its
       configuration and accepts nothing until it has it.
     - The ring keeps its configuration and segment. The counter shadow keeps
       its last value until the cleared counters come across.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - The configuration registers return to their defaults, the segment is
       cleared and a pending update is dropped.
     - The compute side keeps its configuration and runs on. A capture now
       returns the ring's defaults, not the configuration in force.

``rst_n`` must be one net for all eight nodes, because the credits between
neighbours are consistent only when they reset together. A compute reset of one
node alone leaves the chain inconsistent, and the whole chain must then be
reset. ``ring_rst_n`` and the ring strobes are also common to the eight nodes.

The bring-up sequence is:

1. Start ``clk`` and ``ring_clk`` and assert both resets for at least their
   minimum lengths. At power-up ``ring_rst_n`` must be asserted no later than
   10 ns after ``rst_n`` is released, since the ring side runs from its
   power-up state until its own reset has acted.
2. Release ``ring_rst_n`` and keep ``rst_n`` asserted.
3. Shift the configuration of all eight nodes into the ring and pulse
   ``ring_update`` (section "Register ring").
4. Release ``rst_n``. Each node asks for its configuration and takes it with
   head and tail, at the earliest 63 ``clk`` cycles after its reset ends. Until then ``ch_ready``, ``chain_in_credit``,
   ``chain_out_valid`` and ``res_valid`` stay low.
5. Send channel groups to every node in the same order.


Register ring
-------------

The ring is a 984-bit shift register through the eight nodes on ``ring_clk``,
123 bits a node. ``ring_out`` of node n drives ``ring_in`` of node n + 1. A
write shifts 984 bits and then pulses ``ring_update``, and a read pulses
``ring_capture`` and then shifts. The first bit shifted in, and the first bit
out after a capture, is bit 0 of node 7, followed by its bits 1 to 122, then
node 6 from bit 0, and so on to bit 122 of node 0. An update loads bits 26:0 of
each node. The counter bits (122:27) are read only, and what is shifted into
them is ignored.

The fields are programmed in the order below. Head and tail are written once at
bring-up, and shift, threshold and cap can change between groups.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Reset
     - Takes effect
   * - head
     - 0
     - 0
     - with the first configuration transfer after ``rst_n`` is released, and
       never later
   * - tail
     - 1
     - 0
     - as head
   * - shift
     - 5:2
     - 0
     - when the tail pops the first entry of a group after the transfer has
       landed, and held to the end of that group's selection
   * - threshold
     - 26:11
     - 0xFFFF
     - as shift
   * - cap
     - 10:6
     - 16
     - as shift (0 is taken as 1, and 17 to 31 as 16)

Node 0 has head set, node 7 has tail set, and the nodes between have neither.
A node used alone has both. Every update must carry the same head and tail,
since only the first transfer after ``rst_n`` takes them. A ``ring_update``
during a group acts from a later group, so one group always uses one
configuration. A ``ring_update`` while a transfer is in flight stays pending
and is sent after it.


Scan
----

The block has full scan in 16 chains, stitched in placement order. Every scan
cell inverts, so a chain returns its data inverted when it holds an odd number
of cells. In ``shift`` both clocks run at 10 ns with ``scan_en`` and
``scan_mode`` high. ``scan_mode`` holds both synchronized resets inactive, and
``scan_en`` opens every clock gate.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Length (third pass)
   * - 0 to 14
     - ``clk``
     - ``scan_in[14:0]``, ``scan_out[14:0]``
     - 643 flops each, 644 in chains 7 and 14; a chain of odd length returns
       its data inverted
   * - 15
     - ``ring_clk``
     - ``scan_in[15]``, ``scan_out[15]``
     - 286 flops

No chain crosses between the clocks, and every one of the 9,933 flops is on a
chain. The lengths are those that ``signoff/checks/scan_shift.py`` traces and
shifts on the final netlist.


Views
-----

``make views`` writes the hand-off views from the final layout into
``build/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - abstract
     - ``build/views/sus_node.lef``
   * - timing model, slow corner (SS, 0.63 V, 100 C)
     - ``build/views/sus_node_SS.lib``
   * - timing model, fast corner
     - ``build/views/sus_node_FF.lib``
   * - layout, netlists, parasitics and constraints
     - GDS, netlists, SPEF and SDC in ``build/views/``

The views are rebuilt from a clean checkout with ``make signoff``, which runs
the flow to the final layout, and then ``make views``. The final layout is the
one that the ECO stage writes after detailed routing (flow variant ``eco``,
``build/flow/results/asap7/sus_node/eco/``). ``make reports``,
``make pin-map`` and ``make floorplan-picture`` renew the reports, the pin map
of these notes and the floorplan picture from the same layout. Their ``FINAL``
variable names the folder that holds ``6_final.odb``, ``6_final.spef`` and the
other final files.


Layout figures
--------------

Every row comes from the final layout (release run 1.1,
``runs/release_1_1.rst``), except where the source
column names the constraints or another run. The reports behind the
power, stage-slack and fanout rows are excerpted in
``runs/reports_excerpt.rst``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - outline
     - 215.946 x 133.920 um, fixed since RTL freeze
     - floorplan (constraints)
   * - ``clk`` insertion delay, least to most
     - SS 318.9 to 473.7 ps, FF 189.7 to 281.1 ps
     - final layout, ``clock_tree.tcl``
   * - ``ring_clk`` insertion delay, least to most
     - SS 153.6 to 200.2 ps, FF 89.2 to 121.7 ps
     - final layout, ``clock_tree.tcl``
   * - mean ``clk`` arrival at the port registers
     - SS 406.1 ps, TT 299.5 ps, FF 241.9 ps
     - final layout, sign-off
   * - mean ``ring_clk`` arrival at the port registers
     - SS 179.9 ps, TT 135.4 ps, FF 112.5 ps
     - final layout, sign-off
   * - port registers from the mean arrival, worst
     - 23.1 ps against 47 ps
     - final layout, sign-off
   * - setup slack, ``func``
     - SS +12.6 ps, TT +119.7 ps, FF +176.4 ps
     - final layout, sign-off
   * - hold slack, both modes
     - SS +40.2 ps, TT +23.8 ps, FF +6.6 ps
     - final layout, sign-off
   * - static IR drop (estimate)
     - VSS 0.95% (6.62 mV), VDD 0.90% (6.30 mV), against 3%
     - final layout, sign-off
   * - power at TT, full load (SRAMs an estimate)
     - 49.1 mW: standard cells 19.2 mW (clock tree 6.0 mW), SRAMs 29.9 mW
     - final layout, ``make reports``
   * - power at TT, idle (SRAMs an estimate)
     - 32.0 mW: standard cells 2.2 mW (clock tree 1.4 mW), SRAMs 29.9 mW
     - final layout, ``make reports``
   * - standard-cell power at SS, full load and idle
     - 15.5 mW and 2.2 mW (13.86% idle)
     - final layout, ``make reports``
   * - power over the whole workload run at TT (estimate)
     - 62.5 mW
     - final layout, sign-off
   * - datapath register fanout, worst
     - 32 sinks, none over 32
     - final layout, ``fanout.tcl``
   * - selection stage slack, spread
     - 97.9 ps against 120 ps
     - final layout, ``stage_slack.tcl``

The two power totals differ in their SRAM share. The report of
``make reports`` takes the SRAM power from the SRAM models alone, which charge
the clock pin on every cycle, with or without an access. The sign-off figure
covers the whole workload run, and its SRAM share also rests on the SRAM draw
stated for IR analysis (15.2 mW in all). Both are estimates.


Estimates
---------

These figures rest on the SRAM models, which are abstracts with a typical view
only, and are therefore estimates:

- every SRAM power figure and every total that includes one
- the static IR drop, which takes each 256x64 SRAM at 2.0 mW and each 256x32
  SRAM at 1.2 mW
- SRAM read and write timing, which carries an extra 10% derate at every corner
  in place of corner views


Open items
----------

The following are not signed off on the final layout, and each stands in
``signoff/pending`` with its figure.

- Comparison of the final netlist with the RTL, registers and macros: the
  sign-off command loses register partners once the fanout copies are in the
  netlist (6,104 of 9,665 registers and 212 of 558 SRAM inputs unpaired on the
  final layout). Ports, outputs, clocks and resets pass, and every item passes
  against the netlists before the copies.
- Mutants of the sign-off's 'all' draw: 25 of 30 caught against 26. The five
  survivors change no output (bench notes, "Mutant survivors").

Setup at SS in ``func`` passes with 12.6 ps to spare. Hold passes with 6.6 ps
at FF (into an SRAM write-data pin). The sign-off command's closing notes
report hold inside a block 4 to 6 ps worse in flat timing at a top than alone,
and the ECO stage aims at 10 ps of hold for that reason but found no cell to
swap on that path, so the chip's flat timing may find it within a few ps of
its limit at FF.
The timing models hold the block at the port slews of ``BUFx4`` drivers
(``views/README.rst``): a top that drives a port with a sharper edge sees the
block's paths from it up to about 11 ps (SS) earlier than the models say.
