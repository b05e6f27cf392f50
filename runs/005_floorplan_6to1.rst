Floorplan at 6:1
================

Runs 2 and 3 gave a 7.3:1 top, because the partition synthesised 30% above its
estimate and kept the plan's 35.1 um height. This run derives the partition height from
the strip instead. With the die height H = 2 h + 10.26 + 5.4 (two partitions, a 38-row
channel and two 2.7 um insets), the width 6H, and each partition's core at 58% of its
synthesised area with scan flops (6,506.6 um2 at ``FIFO_DEPTH`` 6), the smallest
whole-row height that leaves the middle 189.76 um for the snapshot SRAM row and its
keep-outs is 38.07 um (141 rows). One row less leaves 185.33 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 and 3
     - This run
   * - partition outline
     - 199.8 x 35.1 um
     - 177.12 x 38.07 um
   * - top outline
     - 630.9 x 85.9 um (7.3:1)
     - 550.8 x 91.8 um (6.000:1)
   * - channel between partitions
     - 10.3 um
     - 10.3 um
   * - partition utilisation at the start, placed
     - 58%, 56.5%
     - 57.2%, 56.1%
   * - top utilisation at the start (cells and SRAMs over the die outside the
       partitions)
     - 43%
     - 48.7%
   * - cre_chan core_clk, ech_clk WNS
     - +48.1, +284.4 ps
     - +140.0, +343.9 ps
   * - cre_top core_clk WNS
     - +13.8 ps
     - -1.4 ps (``u_drain/out_vld`` to ``drn_valid``)
   * - cre_top ech_clk_0 to 3 WNS
     - +269.0 ps and more
     - +316.2 ps and more
   * - cells, SLVT share
     - 23,081 (chan), 15.6% to 18%
     - 22,239 (chan) 15.6%, 26,832 (top) 17.7%

The top misses its 52% starting utilisation. At 6:1 the die outside the partitions is
23,591.6 um2 and the SRAMs take 7,062.5 um2 of it, so the top's 4,425.5 um2 of cells give
48.7%. Reaching 52% needs at most 22,092 um2 outside the partitions, a partition height
of about 37.4 um and a middle of about 176 um, which is narrower than the bare
181.76 um SRAM row. The miss stays listed in ``signoff/pending``.

The only negative path at the top is the drain's valid output, which is the AND of the
output register and the registered ``drn_ready`` that the ready latency of one needs. It
has 550 ps of output delay to meet. The placer's congestion estimate at the top is 1.09,
which global routing must confirm before detailed routing. Not run: clock trees,
routing and the full sign-off.
