Scan shift check on the first full pass
=======================================

Run: ``signoff/checks/scan_shift.py`` on ``6_final.odb`` of the first full pass (commit 2f93f87),
in Icarus with the kit's cell models, one thread; then a debug bench that compares every flop's
output with the one that feeds its SI.

Chains 2, 3, 5, 8, 12 and 13 shifted 33 to 38 of 64 bits wrong, each at exactly one link:

.. list-table::
   :header-rows: 1

   * - chain
     - position
     - hold slack SS (ps)
     - hold slack FF (ps)
   * - 2
     - 165
     - 12.5
     - 6.8
   * - 3
     - 169
     - 17.5
     - 2.1
   * - 5
     - 493
     - 44.9
     - 14.3
   * - 8
     - 384
     - 77.0
     - 8.2
   * - 12
     - 216
     - 31.7
     - 6.9
   * - 13
     - 231
     - 17.7
     - 6.0

At each link the feeding flop sits behind a coarse gate and a fine gate, and the receiving flop is
6 to 11 clock buffers deeper on another branch. The simulation has no delays, but every buffer
costs a delta cycle, and the kit's flop models change their output in the same time step, so the
deep flop took the new bit. On the layout the same links have hold met at both corners, as the
table shows, so the failure was the bench's.

The flop models of the shift bench now have a 50 ps clock-to-output delay, so every clock pin sees
the edge before any flop output moves. All 16 chains then shift (8,984 flops, 139 s). The check
still fails on an open SI, on a clock gate whose test enable is tied low (chains 0 to 14 unknown),
on a flop with SE tied low, and on a chain moved onto both clocks, which the script now finds by
tracing each scan flop's clock to its port.

Not seen by this bench: hold on the shift paths, which sign-off times in the ``shift`` mode. There
``u_chain.operand_up[42]`` to ``u_chain.west_data[34]`` (chain 13) missed hold at FF by 3.6 ps on
the first full pass.
