Trial placement at 941 ps
=========================

Run: ``make place`` on commit 5b0188d (``LANES = 8``), eight threads, about 12.5 minutes from
synthesis to detailed placement. Results in the flow's ``3_place.odb``.

Cell count
----------

The first synthesis gave 63,760 cells with the ten SRAMs (59,669 logic cells without buffers and
ties, 7,942 flops). The RTL of 5b0188d gives 71,175 cells (65,688 logic cells, 8,976 flops), and
placement holds 68,935 cells plus 5,372 taps. A synthesis of the same RTL at ``LANES = 16`` gave
85,733 cells (79,603 logic cells), so about 83,000 placed. Eight lanes come nearest 50,000 placed
cells and are kept. Both counts lie above the plan's 50,000 because the selection unit alone maps
to about 33,000 cells (nine 16-bit multipliers and the carry-save accumulators).

Floorplan
---------

``make check-floorplan`` passed every item::

    PASS  starting utilization 54.21% (target 54%, cells after the scan swap and SRAMs)
    PASS  die 215.946 x 133.920 um, aspect 1.6125 (target 1.6, long west to east)
    PASS  clk chains balanced, lengths 579 579 580 579 579 580 579 579 580 579 579 580 579 579 580
    PASS  ring_clk chains balanced, lengths 286
    Floorplan and scan targets met

The coefficient-store pair sits at the west end of the south edge, next to the selection unit that
reads it in every MAC cycle, and not at the east end as the plan drew it. The Gram-store pairs
follow to the east. The early sign-off run (``signoff run --early``) passed lock, placement,
constrained, exceptions and sdc.

Timing
------

Without repair before detailed placement the worst slack was -118.4 ps (TNS -10.29 ns, 132
endpoints), all from ``res_ready`` through about nine logic levels into the index FIFO::

    res_ready -> u_sel.u_fifo.entry_data[*]   -118.4 ps (105 endpoints)
    res_ready -> u_sel.u_fifo.head_data[*]    -107.7 ps

A setup repair step before detailed placement (``flow/place_repair.tcl``) resized 91 cells and gave
+2.8 ps, TNS 0. The next worst paths, all with more than 40 ps of slack, were the argmax index into
the reciprocal square root and coefficient address, the coefficient SRAM read into the lanes, and
the lane issue phase into the candidate registers. The ``res_ready`` path was expected to fail once
the tree is built, and it did (see the clock-tree trial).

Congestion
----------

The placer's estimate had 1.05% of tiles over capacity, with one hotspot at the south-east corner
where the norm registers and the argmax sit (``trial_place_congestion.png``, red is high). No
global route was run in this trial.

Not checked
-----------

Hold, the fast corner, routed congestion, DRC of the grid and IR drop were not run at this stage.
