SRAM clock trial
================

Run: the clock-tree build of ``flow/cts.mk`` on the placement of the first full pass (commit
2f93f87), in our own session (``openroad`` through the flow's ``run`` target, three threads),
followed by three ways of hanging the SRAM clock pins back on the tree. Arrivals and slews are the
flow's placement estimate at the slow corner, before timing repair.

What was seen
-------------

On the first full pass the tree builder had made a separate macro tree for the ten SRAMs and
balanced the register tree against it with a chain of delay buffers::

    ^ delaybuf_172_clk/Y (BUFx12f_ASAP7_75t_L)      56.3
    ...                                              (23 buffers of about 17 ps)
    ^ delaybuf_194_clk/Y (BUFx12f_ASAP7_75t_L)     442.5
    ^ clkbuf_regs_0_clk/Y (BUFx12f_ASAP7_75t_L)    460.3

The registers spread from 461 to 589 ps (the ungated ones last), and the port registers of the chain
and channel interfaces sat up to 70 ps after the mean, which failed port skew.

With the SRAM clock pins taken off the net for the build, the registers of ``clk`` spread from 443
to 523 ps with a mean of 484 ps.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins after the build
     - SRAM arrival (ps)
     - SRAM clock slew (ps)
   * - on the net of the nearest leaf near the mean
     - 525 to 593
     - 82 to 221
   * - a buffer beside the pin, fed from the net above that leaf
     - 525 to 559
     - 27 to 30
   * - as above, aimed 40 ps ahead of the mean, with the buffer moved by its measured offset
     - 401 to 679 after 20 moves (no convergence)
     - 27 to 30

The second way went into the first run of commit 3204021. It left the SRAMs 40 to 75 ps after the
mean, about as late as the macro tree had, and after global route the coefficient read into
``sel_s6_a_sum`` missed setup by 92 ps, with ``u_cf1`` clocked at 535 ps against 421 ps at the lane
registers. The late SRAMs also needed most of the 12,226 hold buffers at their inputs. The third
way did not converge, because the placement estimate of a net changes a great deal when a buffer far
from its other pins is added, so the offsets kept moving.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins after the build (commit 32aaa0f)
     - SRAM arrival (ps)
     - SRAM clock slew (ps)
   * - a buffer at a tree driver chosen by arrival, a second beside the pin, two corrections
     - 424 to 456 (target 444)
     - 26 to 28

With the first buffer at the driver of the chosen net, that net only sees a short stub, so the
offset from the net to the SRAM pin stays near 70 ps and two corrections land every SRAM within
20 ps of the target. The registers stay at 169 to 533 ps (mean 480 ps), and the worst clock slew at
a register falls from 75 to 52 ps. This way is in the flow (``flow/sram_clock.tcl``).
