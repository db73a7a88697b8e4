RTL comparison before the fanout copies
=======================================

The RTL comparison probes were made on the RTL of the second pass, and the selection pipeline has
been re-cut since. We ran the sign-off comparison (signoff 1.6d, ``--only rtl``) again on the
RTL of release run 1.0 (6ca9fc5) against each netlist of a flow run of that commit up to the
fanout copies. We then did the same for the current RTL (8705534), which holds the crossing mends (the settle count
after ``comp_rst`` in ``ring_cfg_cdc``, the snapshot clear in ``ring_count_cdc``) and the own FIFO
depth that follows ``LANES``, synthesized and placed in a scratch folder with the flow of 6ca9fc5.

Each database was copied to ``build/flow/results/asap7/sus_node/VARIANT/6_final.odb`` of a scratch
checkout and compared with ``-D variant=VARIANT``. The flow makes the copies and stitches the chains
in the same hook after global placement without IOs (``flow/place_skip_io.tcl``), copies first, so it
writes no stitched netlist without copies. We made one by running that step with
``POST_GLOBAL_PLACE_SKIP_IO_TCL`` set to ``flow/scan_stitch.tcl`` alone. The chain order then comes
from the same placement, and 9,134 flops (9,140 with the mends) are stitched into the 16 chains.

Every item passes on the synthesized, scan-swapped and stitched netlists of both RTLs. Only the
netlist with the copies fails, in registers and macros, and with the figures of the final netlist of
release run 1.0. The copies therefore cause the whole failure, and no other difference was found.
The mends add the six ``settle_q`` flops of the configuration crossing and leave the 8-lane own
FIFO and credit counter as they were (3 pointer bits, 4 credit bits). The flow builds 8 lanes, so the
16-lane depth is outside what this comparison sees.

::

    HEAD 3_1  [INFO FLW-0934] Fanout copies: 381 registers copied, 799 copies, 1058 inverters added,
                              2805 buffers and inverters removed, 0 registers skipped
    mend 3_1  [INFO FLW-0934] Fanout copies: 390 registers copied, 807 copies, 1065 inverters added,
                              2825 buffers and inverters removed, 0 registers skipped
    fail registers: 6089 of 9667 registers' next states differ from the RTL: u_gram.cs_rd_addr[5], ...
    fail macros: 212 of 558 macro inputs differ from the RTL: u_gs3.u_ram/wd_in[0], ...
    note: 765 registers of the RTL have no partner: u_sel.g_lane[0].u_lane.sel_s6_a_sum_high_1[4], ...
    note: 933 registers of the final netlist have no partner: u_chain.credits[0], ...

Results
-------

Registers counts the proved next states, and the other 11 (``u_sel.u_rsqrt.sel_s4_term``) rest on
64 random runs of 20,000 cycles with no difference. Ports pass and 61 of 61 outputs are proved in
every row. The random item is not reported once registers fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - netlist compared
     - registers
     - clocks and resets
     - macros
     - random
     - time (s)
   * - 1.0
     - synthesized (``1_synth.odb``)
     - pass, 9,531 of 9,542
     - pass, 9,217
     - pass, 558
     - pass
     - 343
   * - 1.0
     - after the scan swap (``2_1_floorplan.odb``)
     - pass, 9,531 of 9,542
     - pass, 9,217
     - pass, 558
     - pass
     - 337
   * - 1.0
     - stitched, no copies
     - pass, 9,531 of 9,542
     - pass, 9,217
     - pass, 558
     - pass
     - 336
   * - 1.0
     - copies and chains (``3_1_place_gp_skip_io.odb``)
     - fail, 6,089 of 9,667 differ
     - pass, 8,827
     - fail, 212 of 558 differ
     - not reported
     - 361
   * - 8705534
     - synthesized (``1_synth.odb``)
     - pass, 9,537 of 9,548
     - pass, 9,223
     - pass, 558
     - pass
     - 484
   * - 8705534
     - after the scan swap (``2_1_floorplan.odb``)
     - pass, 9,537 of 9,548
     - pass, 9,223
     - pass, 558
     - pass
     - 514
   * - 8705534
     - stitched, no copies
     - pass, 9,537 of 9,548
     - pass, 9,223
     - pass, 558
     - pass
     - 347
   * - 8705534
     - copies and chains (``3_1_place_gp_skip_io.odb``)
     - fail, 6,104 of 9,665 differ
     - pass, 8,844
     - fail, 212 of 558 differ
     - not reported
     - 383

With the copies, 765 RTL registers have no partner for both RTLs, and 933 (960 with the mends)
netlist registers, among them ``u_chain.credits``, which has no copy. The pending list now holds
the registers and macros items of the check alone, so a failure of ports, outputs, clocks, resets
or the random runs fails the sign-off. With these rows the netlist with the copies of the RTL of 1.0
reads OPEN in 431 s, with ports, outputs, clocks and resets passed.

Commands
--------

::

    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=$PWD/flow/config.mk WORK_HOME=SCRATCH/flow NUM_CORES=2 \
      DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' synth floorplan do-3_1_place_gp_skip_io
    make ... POST_GLOBAL_PLACE_SKIP_IO_TCL=$PWD/flow/scan_stitch.tcl do-3_1_place_gp_skip_io
    signoff run signoff/sus_node.toml --only rtl -v -j 2 -D variant=VARIANT --out SCRATCH/out/NAME

The netlists of the RTL of 1.0 up to ``3_1_place_gp_skip_io.odb`` come from a flow run of 6ca9fc5
(synthesis took 3 min 41 s), and only the stitched one was made in the scratch folder (64 s). For
the current RTL, synthesis took 210 s, the floorplan 118 s, and the two runs of the placement step
115 s and 78 s, all on two threads.

Not run
-------

- Placement after ``3_1_place_gp_skip_io``, the clock tree and routing of the current RTL in the
  scratch folder. The final netlist of release run 1.0 gives the same figures as
  ``3_1_place_gp_skip_io.odb`` of its RTL.
- The 16-lane configuration, which the flow does not build.
- The gate-level bench and ``equiv`` on these netlists.
- The comparison in the scan modes (``scan_en`` or ``scan_mode`` at 1), which the check leaves to
  the project.
