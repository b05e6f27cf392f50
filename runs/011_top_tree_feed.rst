Top chain order, partition clock feed and routing
=================================================

Three changes to the top between placement and global routing, each judged at global
routing (SS, placement or global-route parasitics, the partition's views from run 10),
then the top's detailed routing from the last of them.

Chain order by clock group (commit 64ea613)
-------------------------------------------

Run 9 left 8,326 hold buffers in the top, most in delay chains on scan hops. Read on its
tree database, the worst hops joined registers on different clock nets: a flop behind a
clock gate and an ungated flop, or flops behind two different gates, whose clocks arrive
up to about 100 ps apart. The chains had been stitched by location alone within one
clock tree, so such hops were the rule.

``scan_stitch.tcl`` now orders the top's flops by clock group (``SCAN_ORDER =
clock_group``): every flop behind one clock gate in one run, the ungated flops in 20 um
columns, runs from west to east in nearest-neighbour order, and the sequence cut into
chains of equal length. Read on the placement of run 9, hops between different clock
nets fell from 4,469 to 426 of about 7,400, for 30% more scan wire (18.7 to 24.3 mm).

The top placed again with this order. Repair after the tree found 1,394 hold endpoints
(3,853 in run 9) and inserted 4,080 buffers (7,409), and global routing 426 more. But
setup at global routing missed by 44.3 ps into ``u_ch3/scan_in[6]``: the tree builder
had put the partitions' core_clk pins on a macro tree and delayed the top's registers
by eight buffers (216 ps) to match the latency inside the partitions, so the registers'
mean arrival, from which the port budgets count, stood at 598 ps while the partition's
pin stood at 294 ps. ``-balance_levels`` on the tree of run 9 changed little (3,431 hold
endpoints, 7,328 buffers) and was not kept.

Partition clock feed (commit 832bcf3)
-------------------------------------

The partitions' core_clk and ring_clk pins now leave the clock nets before the tree and
are fed after it by six BUFx12 a clock from the port (``partition_feed.tcl``). With the
feed, the partitions' core_clk pins arrive at 245 ps (west column) and 302 ps (east
column) at SS on the placement estimate, and global routing met setup (+1.2 ps) and hold
(+6.0 ps) with 4,225 hold buffers, 5.82% of the top's standard-cell area.

The tree still reaches 541 ps at the top's registers. The tree builder treats the 411
clock-gate inputs as macro sinks, gives each gated branch four levels, and puts a chain
of seven delay buffers (about 170 ps) in front of the ungated registers to match them.

SRAM clock leaves (commit 77f25de)
----------------------------------

With the partitions off the tree, the leaf nearest to several banks was a net into clock
gates or inside that delay chain, some 300 ps ahead of the registers, and the skew
schedule counted its offset from there (one bank's clock at 215 ps against registers at
477 to 541 ps). The banks now join leaves that clock registers only. On this tree::

    skew schedule */u_ram/clk: 12 pins, offset -114.2 ps at their drivers for -100.0 ps planned

Repair after the tree inserted 3,569 hold buffers and global routing 787 more; global
routing had no overflow (19.3% of all resources), and its repair left setup at +4.7 ps
after one resize and hold at +6.0 ps. The global-route database holds 4,356 hold
buffers, 5.99% of the top's 5,305.0 um2 of standard cells (14.9% SLVT cells).

Detailed routing, GDS and sign-off
----------------------------------

Detailed routing from that database took 2 h 38 min on ten threads (beside other
runs), with markers at the end of each pass of 14,356, 2,135, 1,519, 74, 5, 4, 4 and 0;
345.9 mm of wire and 354,633 vias. Fill, extraction and the GDS merge followed
(``make -C flow top-steps STEPS="do-5_2_route ... do-finish do-gds"``). The first pass
of run 9 had met 16,117 markers after about an hour on the denser database.

Own scripts on the routed top (``make measure``, ``make scan``)::

    cre_top       hold buffer area (% of standard cells)                      5.99%  under 8%         met
    cre_top       SLVT cells (% of standard cells)                           14.92%  at most 32%      met
    cre_top       final utilization                                           57.0%  -                reported
    cre_top       offset */u_ram/clk (core_clk)                            -69.8 ps  -100 +-20 ps     MISSED
    cre_top       core_clk insertion delay                                 510.4 ps  at most 350 ps   MISSED
    cre_top       core_clk unscheduled skew                                121.2 ps  at most 80 ps    MISSED
    cre_top       ring_clk insertion delay                                 284.5 ps  at most 350 ps   met
    cre_top       ring_clk unscheduled skew                                 66.9 ps  at most 80 ps    met
    flat/func/SS  core_clk insertion delay to partitions                   548.2 ps  at most 595 ps   met
    flat/func/SS  core_clk unscheduled skew in partitions                  114.5 ps  at most 100 ps   MISSED
    flat/func/SS  ech_clk_0 insertion delay to partitions                  281.7 ps  at most 595 ps   met
    flat/func/SS  ring_clk insertion delay to partitions                   527.0 ps  at most 595 ps   met
    flat/func/SS  ring_clk unscheduled skew in partitions                  102.9 ps  at most 100 ps   MISSED
    flat/func/SS  worst setup slack                                        -85.8 ps  at least 0 ps    MISSED
    flat/func/SS  worst hold slack                                         -24.9 ps  at least 0 ps    MISSED
    flat/func/FF  worst hold slack                                         -44.0 ps  at least 0 ps    MISSED
    flat/shift/SS worst hold slack                                        -244.0 ps  at least 0 ps    MISSED
    PASS cre_top: 40 chains, 31037 scan flops, longest 1045, 1173 cycles, 15883 bits compared

The schedule's offset is set at the drivers (-114.2 ps there) and the wire to banks up to
75 um from their leaf takes part of it back at the pins. The flat shift-mode hold miss
lies inside a partition (``u_ch1/u_xfifo/wr_gray[1]`` into its pointer synchroniser) and
is seen only with the top's feed in front of both clocks of that crossing.

``signoff run signoff/cre_top.toml --record`` on the routed top (the partition's views of
run 10), excerpt in ``runs/reports/cre_top_final.txt``::

    SIGNOFF FAIL cre_top (not signed off): 22 passed; failed: macros, ir, lvs, slack, clocks, electrical; open: levels

DRC (110 of 550 windows), routing, grid, equivalence, crossings, gate-level simulation,
bench, coverage and mutants pass; power is 110.5 mW. ``levels`` is open because the
partition's own run says OPEN. Setup between registers is met (+48.1 ps at SS), and
fails on two scan-port outputs (-89.3 ps into ``scan_out[22]``); hold misses on
scan-port and ring paths in func (-41.2 ps at SS, -37.9 ps at FF) and on the ring
handshake in shift (-210.5 ps); 600 data pins over the slew limit behind constant
logic in the bank slices; 14 ring_clk pins over the clock slew limit at TT; and LVS finds
two shorts between top wires and the inside of ``u_ch2`` and ``u_ch3``: read in the DEF,
the three nets run on M2 along y = 39.61 to 39.65 um, inside the partitions' top edge at
39.96 um, where the partition's abstract leaves M2 open. Static IR drop
is 8.01% on VDD and 7.08% on VSS against 2%, worst in the middle of the die between the
SRAM rows. The partition's LEF in the top's database differs from its final LEF in
eleven obstruction layers, because the top restarted from run 7's floorplan, which read
the placement-stage views. Each stands in ``signoff/pending``.
