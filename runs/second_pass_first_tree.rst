Second pass, first clock tree (stopped)
=======================================

Run: ``make signoff`` in a clean clone of commit 3204021 (RTL of 5cfd382, register copies, clock
tree built without the SRAMs and the SRAMs hung under a leaf's parent, hold margin 20 ps), eight
threads. It was stopped in detailed routing once the second tree (commit 32aaa0f) had shown the
cause of its misses, so it has no sign-off result.

Flow figures
------------

::

    3_1  [INFO FLW-0934] Fanout copies: 429 registers copied, 902 copies, 1225 inverters added,
                         3135 buffers and inverters removed, 0 registers skipped
    4_1  [INFO RSZ-0046] Found 7845 endpoints with hold violations.
         [INFO RSZ-0032] Inserted 12226 hold buffers.
         worst slack max -97.82, worst slack min 17.63
    5_1  Total  3660105  895259  24.46%  0 / 0 / 0
         final | ... | -92.659 | ... | 113 | u_sel.g_lane\[0\].u_lane.sel_s6_a_sum\[15\]$_SDFF_PN0__copy3/D

Cause
-----

The hold repair started at -118.9 ps on ``u_cf1.u_ram/wd_in[28]``: the SRAMs were clocked 40 to
75 ps after the registers, and the kit's SRAM view asks for 50 ps of hold, so every SRAM input
took hold buffers. On the coefficient read into ``sel_s6_a_sum`` the same skew cost setup: at
global route ``u_cf1`` was clocked at 535 ps and the lane register at 421 ps, and the path missed
by 92.7 ps. Eight of the ten SRAM buffers also hung on one net, whose slew rose to 105 ps.

The 20 ps hold margin put seven hold buffers on each ``ch_data`` bit in front of the channel head
and skid registers, about 390 ps at SS, which broke their setup by about 100 ps.

Fix
---

Commit 32aaa0f feeds each SRAM from a tree driver chosen by arrival through two buffers, 40 ps
ahead of the register mean, with at most two SRAMs on a tree net, and sets the hold margin to
15 ps (``runs/sram_clock_trial.rst``).
