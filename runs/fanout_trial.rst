Register copies for the fanout limit
====================================

Run: ``make place`` with ``flow/fanout_copy.tcl`` in the skip-io placement hook, RTL of commit
e77c66b, four threads, in a build folder of its own. The fanout check (``signoff/checks/fanout.tcl``)
and the floorplan and scan check (``flow/check_floorplan.tcl``) were run on the placed database.

The first full pass had 430 registers over 32 sinks, worst ``u_gram.token_half[1]`` with 516. The
hook reported::

    [INFO FLW-0934] Fanout copies: 429 registers copied, 902 copies, 1225 inverters added,
                    3135 buffers and inverters removed, 0 registers skipped

.. list-table::
   :header-rows: 1

   * - figure
     - without copies
     - with copies
   * - registers over 32 sinks
     - 429 (at global placement)
     - 0 (largest 32)
   * - worst slack before the placement repair
     - -20.7 ps, TNS -162.8 ps
     - -29.3 ps, TNS -540.7 ps
   * - worst slack after detailed placement
     - +0.6 ps
     - +4.5 ps
   * - flops
     - 8,983
     - 9,885
   * - cells without taps and fill
     - 68,663
     - 70,482
   * - standard-cell area
     - 9,627 um2
     - 9,999 um2
   * - scan chains
     - 15 x 579 to 580 and 286 flops
     - 15 x 639 to 640 and 286 flops

A register is split when its sinks plus the scan load that the stitcher adds exceed 32, into groups
of at most 24, so that later gate cloning in timing repair has room. The check still reports a
register at exactly 32 where a tree had 31 sinks. ``u_ring.u_cfg_cdc.cfg_head``, which takes held
data from the ring domain, is among the copied registers, and the copy is judged by the crossing
check like the original.
