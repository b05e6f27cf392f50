Partition trial
===============

The first run of ``cre_chan`` went from RTL to detailed placement in 12 min 18 s on six
threads, at ``FIFO_DEPTH`` 8, with scan flops swapped at floorplan and stitched by
location after global placement.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Flops
   * - ``rpack``
     - 8,441
     - 900
   * - ``shr_rx``
     - 5,612
     - 2,145
   * - ``xfifo``
     - 3,733
     - 1,235
   * - ``idelta``
     - 3,232
     - 1,256
   * - ``chan_regs``
     - 2,290
     - 526
   * - ``ring_node``
     - 528
     - 92
   * - ``snap_ctl``
     - 411
     - 70
   * - others
     - 103
     - 45
   * - total
     - 24,350
     - 6,269

At depth 6 synthesis gives 23,508 cells (21,749 without buffers and ties) and at depth
12 26,089, so depth 6 is nearest the planned 21,000 and became the RTL default.

After detailed placement::

    group           WNS ps     TNS ps   failing
    core_clk          48.1        0.0         0
    ech_clk          284.4        0.0         0
    path delay        63.4        0.0         0
    ring_clk        5498.4        0.0         0
    cells 23081, area 3797.8 um2, SLVT 18.0%

The worst paths start at ``scan_en``, whose func-mode budget is 450 ps. The worst
register-to-register paths had +464 ps (core_clk) and +375 ps (ech_clk, ``rpack`` head
to log operand, 10 levels), so no RTL path needed work.

The outline, 199.8 x 35.1 um at 58% with the height held at 35.1 um, is 40% wider than
the plan's 143 um, because the partition synthesised about 30% above its estimate. With
two such columns the top became 630.9 um wide (run 3), which breaks the 6:1 strip. The
next floorplan chooses the partition height so that the top is 6:1 again.

Not run: clock tree, hold repair, routing and shift-mode timing beyond the early checks.
