ECO stage with a hold margin of 10 ps
=====================================

The final layout of commit f30d519 passed hold at FF by 3.6 ps. The sign-off command's closing
notes ('closing: tool traps between a stock flow and sign-off', section "asap7, at 20,000 cells
and more") report hold inside a block 4 to 6 ps worse in flat timing at a top than in the block
alone, and advise leaving that margin in the block. This run decided to keep 10 ps of hold in the
ECO stage's Vt swaps.

Cause
-----

Five endpoints were under 6 ps at FF, all SRAM write-data pins of the channel store fed by
``u_chw.head_data``; the next endpoint stood at 13.7 ps. Each path runs from the ``head_data``
flop (LVT) through a hold buffer and an inverter to a placement buffer (LVT) at the SRAM's pin
edge, and the SRAM's clock arrives through its own feed, 25 ps after the flop's::

  Startpoint: u_chw.head_data[29]$_DFFE_PP_ ... Endpoint: u_cs2.u_ram
    0.2260 ^ u_chw.head_data[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    0.3006 v place5926/Y (BUFx2_ASAP7_75t_L)
    0.3145 v u_cs2.u_ram/wd_in[29] (fakeram_256x64)
    0.2509 ^ u_cs2.u_ram/clk    0.0500 library hold time    0.0036 slack (MET)

The flow's hold repair after the tree works to 15 ps, but with the flow's parasitics; the ECO
stage's swap session, which times the extracted layout, only worked to 2 ps.

Change
------

``flow/eco_swap.tcl`` repairs hold up to 10 ps at SS and FF, and keeps a setup swap only if the
hold slack through the cell stays at 10 ps or does not get worse (the floor was 5 ps). The swap
session became a make target of its own after the routed session, so a change to the swaps does
not route the layout again.

Run
---

A clone of 28619ec with the change, holding a copy of the build folder of the clean-checkout run
of f30d519 (whose routed ECO database ``eco/6_1_route.odb`` has SHA-1 9577192f72b1), ran only the
swap session, the final report and the GDS (6 min 17 s at 8 threads), then ``make signoff
NUM_CORES=6`` and ``make check-views``::

  Setup round 4: 3 endpoints under 10.0 ps, 0 cells to swap.
  Hold round 1: 40 endpoints under 10.0 ps, 70 cells to swap.
  ECO Vt swaps: 122 cells, 0 refused
  after: slow setup worst slack 5.6 ps at _122437_/ENA
  after: fast hold worst slack 10.2 ps at u_cs2.u_ram/wd_in[3]

The setup rounds made the same 52 swaps to SLVT as before, none refused at the higher floor. The
hold round took 70 cells from LVT to RVT: 37 flops (25 of ``u_chw.head_data``, 6 of the tail's
queue slots, 6 in the Gram lanes) and 33 buffers.

.. list-table::
   :header-rows: 1

   * - figure (sign-off unless named)
     - hold target 2 ps (f30d519)
     - hold target 10 ps
   * - setup, func, SS / TT / FF
     - +1.9 / +109.7 / +166.2 ps
     - +1.9 / +109.7 / +166.2 ps
   * - hold, both modes, SS / TT / FF
     - +32.0 / +18.9 / +3.6 ps
     - +32.0 / +21.5 / +10.2 ps
   * - Vt swaps (to SLVT, to RVT)
     - 54 (52, 2)
     - 122 (52, 70)
   * - SLVT share, cells
     - 6.07%, 75,076
     - 6.07%, 75,076
   * - standard-cell power at TT, full load / idle (``power_idle.tcl``)
     - 19.303 / 2.054 mW (10.64%)
     - 19.302 / 2.053 mW (10.63%)
   * - Liberty harness, worst judged difference (``make check-views``)
     - 0.01 ps at SS and FF
     - 0.01 ps at SS and FF (481 slacks each)

Clock pin slew (57.1 ps at TT), data pin slew (297.4 ps at SS), port skew (26.7 ps), IR drop and
the stage-slack spread (199.9 ps) did not change. The rebuilt Liberty files differ from those of
f30d519 in the setup and hold values of the ``ch_data``, ``chain_in_data`` and ``scan_in`` inputs
that feed swapped flops, since an RVT flop needs more setup time. Their setup values rose by up to
15.6 ps at SS (the port slack of ``ch_data[29]`` from 79.1 to 66.1 ps in flat timing) and their
hold values fell. The worst input slacks did not move: ``ch_data[3]`` keeps 19.2 ps of setup at
SS.

In this run the sign-off command ended ``SIGNOFF FAIL`` on ``rebuilt`` alone besides the open
``rtl`` row, because the clone still held the views of f30d519; the rebuilt views were then
committed (c0ea7d7), and release run 1.0 (``release_1_0.rst``) made the final layout with them
from a clean checkout.
