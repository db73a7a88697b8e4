Clock-tree trial
================

Run: the flow's clock-tree stage (``do-cts``) on a copy of the trial placement (commit 5b0188d),
with the clock-tree settings of ``flow/cts.mk``: coarse gates moved next to the clk pin, the tree
estimated on M5, the SDC read again after the tree, then setup and hold repair with a 15 ps hold
margin. Eight threads, seven minutes.

What was seen
-------------

The first attempt timed the scan shift paths at 941 ps, because the flow frees ``scan_en``::

    0* | ... | -364.355 | ... | 3671 | u_cg_sel.u_icg/SE

Scan shifts at 10 ns, where sign-off times its setup in shift mode, so the flow's own SDC now keeps
those paths for hold only (setup false paths from ``scan_en``, ``scan_mode`` and through SI pins).
The second attempt then showed the real paths::

    worst slack max -165.64
    worst slack min 12.08
    u_chw.skid_valid -> u_cs3.u_ram/wd_in[56]   -165.6 ps (through the skid select and hold buffers)
    res_ready -> u_sel.u_fifo.head_data[5]       -31.3 ps (before hold repair)

Of 209 failing endpoints, 118 were in the index FIFO, 59 at channel-store SRAM inputs and 30 in the
channel write unit. Hold repair inserted 10,889 buffers (+6.2% area), nearly all on shift paths
between flops of different gated branches that the chains joined in placement order.

Fixes that followed
-------------------

- RTL (commit 743a670): the index FIFO keeps its head and second entries in registers, so
  ``res_ready`` only selects between registers; the channel write unit drives the SRAM inputs
  straight from a head register.
- Flow (commit 2f93f87): scan chains group the flops of each strip by their clock net, and the hold
  margin is 10 ps.

The full run after these changes is recorded in the table.
