RTL comparison probes
=====================

The second pass left the sign-off comparison of the final netlist with the RTL open::

  FAIL  rtl  4 of 6 items passed
    fail registers: 6701 of 9536 registers' next states differ from the RTL
    fail macros: 212 of 558 macro inputs differ from the RTL
    note: 287 registers of the RTL have no partner: u_sel.g_lane[0].u_lane.queue_valid, ...
    note: 922 registers of the final netlist have no partner: _129253_, _129253__copy1, ...

We ran ``signoff run --only rtl`` (each with its own output folder) on the second pass's databases
at each step of the flow, and then on databases that apply one flow step at a time to the
floorplan database (``2_4_floorplan_pdn.odb``). The RTL is that of the second pass except where
the table says otherwise.

.. list-table::
   :header-rows: 1

   * - netlist compared
     - result
   * - synthesized (``1_synth.odb``)
     - pass, 27,991 points, 11 of them on random runs (rsqrt terms)
   * - synthesized with ``synth -nofsm``, stage names of commit 44eaf6b
     - pass, 27,997 points
   * - after the scan swap (``2_1_floorplan.odb``)
     - pass
   * - scan chains stitched into the floorplan database, no copies
     - pass
   * - one copy of ``u_sel.sel_s4_phase`` by hand, one load moved to it
     - pass, 27,997 points
   * - after placement (``3_1_place_gp_skip_io.odb``, ``3_place.odb``), and after the tree
     - fail, as at sign-off
   * - fanout copies alone (``flow/fanout_copy.tcl`` on the floorplan database)
     - fail, 6,741 registers differ, 966 final registers without partner
   * - fanout copies of the 14 registers without inverters in their load tree (45 copies)
     - fail, 5,281 registers differ, 238 final registers without partner
   * - fanout copies renamed as ``NAME_copyN$_TYPE_`` or ``STEM_copyN[BIT]$_TYPE_``
     - fail, unchanged
   * - registers kept apart in synthesis (``keep`` on every flop), then fanout copies
     - fail, 5,215 registers differ, RTL registers without partner 274 to 156
   * - memories mapped to named flops before synthesis (``memory -nordff``), after the scan swap
     - pass, 27,940 points
   * - memories mapped to named flops before synthesis (``memory -nordff``), then fanout copies
     - fail, 6,281 registers differ

The cause is the fanout copies of ``flow/fanout_copy.tcl``, not the memory words or the scan
swap. Every copy has the master, D, CLK and SE nets of its register, the gate-level bench runs pass
on the final netlist, and the sign-off equivalence of the final netlist with the synthesized one
passes. Once copies are made, registers that were never copied (``u_chain.credits``, the unnamed
chain counters ``_129253_`` and the like) also lose their partner, and naming the copies or the
memory words changes nothing. A single copy is handled. We could not make the comparison pair
every register with the copies in place, so the item stays open with a reason that starts with
'tool:'. The copies stay, because they are how the block meets the 32-sink fanout limit.

The memory words are now mapped to named flops before synthesis (``flow/synth.tcl``), so no register
of the synthesized netlist has a generated name. Not tried: copies made in the RTL, which would
fix their loads before placement.
