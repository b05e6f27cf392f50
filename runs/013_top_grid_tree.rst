Top supply grid, SLVT tree and constant-free bank slices
========================================================

Run 11 left the top with eight kinds of sign-off miss. This run takes the top from
synthesis again with a fix for each cause that could be found, on the partition's views
of run 10 (commits da701a7 and da90dd6).

Bank slices
-----------

The snapshot slices tied ``rsel`` and ``wsel`` low, and the slice's boundary, which
hierarchical synthesis keeps, left their 128-bit write-data and 8-bit address
multiplexers behind a tie cell and one inverter. Sign-off counted 600 pins of those nets
over the slew limit. ``bank_slice`` now takes ``SHARED``, set only for the two log
pairs, and a snapshot slice fell from 887 to 558 cells. The top's cells at placement fell
from 26,717 to 24,911. ``make unit`` and ``make fourstate`` pass on the new RTL.

Supply grid
-----------

Read on run 11's IR-drop results, the drop was regional: 5 to 7 mV over the partitions
and 20 to 56 mV between the SRAM rows, where the twelve banks draw 42 mW. The grid was
rebuilt on a copy of run 11's routed database, and ``signoff run --only ir`` judged
each candidate with the supply bumps of ``bump_sources.py``:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst place
   * - run 11 (M6 0.288 um at 5.4 um, M7 0.544 um at 10.8 um), 26 points a rail
     - 8.01%
     - 7.08%
     - between the SRAM rows
   * - run 11's grid, 16 um pads
     - 5.91%
     - 4.41%
     - the same
   * - M6 0.544 um at 5.4 um, M7 at 2.7 um, SRAM M5 0.408 um, 16 um pads
     - 4.08%
     - under 2%
     - one row under the snapshot banks (270.9, 45.1 um)
   * - M6 0.288 um and M7 0.544 um, both at 2.7 um, SRAM grid halo 1 um
     - 0.84%
     - 1.19%
     - at the log banks' supply pins

The hot row of the third grid lay under the snapshot banks' 2 um grid halo. The core
grid's VDD M5 straps ended at y = 44.57 um there, below the row's VDD rail at 45.09 um,
so the rail was fed only along M1 and M2. With a 1 um halo the straps reach 45.77 um.
The fourth grid is the one built in this run. M7 carried 3.6% of the signal demand in
run 11, so its straps every 2.7 um cost little routing.

Clock tree
----------

The tree's buffers and the top's 413 clock gates are now SLVT, every clock wire over
100 um gets a repeater (run 11 left two ring_clk leaves with their buffer 140 um from
their registers), the partition feed has repeaters at most 45 um apart, and the skew
schedule estimates the arrival at each SRAM pin and moves late pins to an earlier net::

    skew schedule */u_ram/clk round 0: offset -52.2 ps at the pins (estimate), 11 pins late
    skew schedule */u_ram/clk round 1: offset -88.3 ps at the pins (estimate), 8 pins late
    skew schedule */u_ram/clk round 2: offset -98.3 ps at the pins (estimate), 3 pins late

Read at global routing with placement parasitics at SS, core_clk reaches the top's
registers between 372.4 and 495.0 ps (run 11 after routing: up to 510.4 ps). SLVT took
about a quarter off each stage, but the tree builder's latency balancer adds more delay
buffers for it: the latest register sits behind six delay buffers (190 ps) on a gated
branch, and the ungated registers behind seven. Without them the latest register would
be near 336 ps and the earliest near 213 ps, which would meet the insertion target and
miss the skew target by more. ``-delay_buffer_derate 0`` was tried in a copy of the run
and left the same 53 delay buffers, so the balancer is not under that option's control.

Hold across clocks in the flow
------------------------------

In shift every clock port carries scan_clk, so the ring handshake's crossings meet on one
clock, and run 11 missed hold there by 210.5 ps. The func SDC now keeps the hold checks
of its crossings when the flow reads it (``CRE_FLOW``), at the same edge as in shift,
and the flow repairs them. Sign-off reads it without ``CRE_FLOW`` and keeps its false
paths.

Placement to global routing
---------------------------

The routing obstructions over the partitions on M1 to M3 came in at the floorplan, with
the partition's final LEF. After the tree, repair inserted 3,474 hold buffers and left
setup at +1.0 ps and hold at +2.3 ps. Global routing had no overflow (23.6% of all
resources, M7 at 6.6%); its repair inserted 1,084 more hold buffers and ended at
+3.9 ps setup and +6.0 ps hold. The hold repair reported -87.4 ps on
``u_ch1/scan_in[7]`` (a scan input wired straight across the die) from its 50th to its
810th round, and from round 610 it added about 170 buffers while the total negative
slack stood at -164.2 ps, before that endpoint cleared in round 820.

Detailed routing
----------------

Detailed routing from that database took 4 h 19 min (15,545 s) on ten threads, beside
four-thread runs and a CI run, with markers of 10,354, 2,036, 1,474, 43, 6, 5, 5 and 0
after its passes (run 11: 14,356, 2,135, 1,519, 74, 5, 4, 4 and 0 in 2 h 38 min);
354.4 mm of wire and 352,143 vias. Fill, extraction and the GDS merge followed, with the
partition's GDS of run 14.

Own scripts on the routed top (``make measure``, ``make scan``)::

    cre_top       hold buffer area (% of standard cells)                      6.41%  under 8%         met
    cre_top       SLVT cells (% of standard cells)                           21.85%  at most 32%      met
    cre_top       final utilization                                           56.5%  -                reported
    cre_top       offset */u_ram/clk (core_clk)                           -167.6 ps  -100 +-20 ps     MISSED
    cre_top       core_clk insertion delay                                 517.5 ps  at most 350 ps   MISSED
    cre_top       core_clk unscheduled skew                                129.1 ps  at most 80 ps    MISSED
    cre_top       ring_clk insertion delay                                 182.2 ps  at most 350 ps   met
    cre_top       ring_clk unscheduled skew                                 16.5 ps  at most 80 ps    met
    PASS cre_top: 40 chains, 31037 scan flops, longest 1045, 1173 cycles, 15883 bits compared

Flat timing (``make measure``, both levels' final netlists and SPEF, the partitions of
run 14)::

    flat/func/SS  worst setup slack                                        -30.1 ps  at least 0 ps    MISSED
    flat/func/SS  worst hold slack                                         -16.6 ps  at least 0 ps    MISSED
    flat/func/SS  core_clk insertion delay to partitions                   534.1 ps  at most 595 ps   met
    flat/func/SS  core_clk unscheduled skew in partitions                  151.0 ps  at most 100 ps   MISSED
    flat/func/SS  ring_clk insertion delay to partitions                   522.2 ps  at most 595 ps   met
    flat/func/SS  ring_clk unscheduled skew in partitions                  140.7 ps  at most 100 ps   MISSED
    flat/func/FF  worst hold slack                                         -16.6 ps  at least 0 ps    MISSED
    flat/shift/SS worst hold slack                                        -229.0 ps  at least 0 ps    MISSED
    flat/shift/FF worst hold slack                                        -179.3 ps  at least 0 ps    MISSED

SLVT buffers did not shorten the routed tree: core_clk reaches the top's registers at
517.5 ps (510.4 ps in run 11). The skew schedule overshot: the pins' arrivals estimated
on placement parasitics came out about 70 ps earlier once routed, so the banks are
clocked 167.6 ps early, beyond both the 20 ps tolerance and the 150 ps ceiling. The
run 11 schedule, aimed at the drivers, had landed 30 ps late; the correction needs the
routed wire, not the estimate.

Sign-off
--------

``signoff run signoff/cre_top.toml -j 10 --record`` on the routed top, with the feed
points written by ``make -C flow top-sources`` and the partition of run 14 (39 min;
excerpt in ``runs/reports/cre_top_final.txt``)::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst u_drain/_4767_/B1 0.3371 ns (at most 0.32), place3637/Y 0.3359 ns
    OPEN  slack        36 of 42 items passed
            fail output_setup/func/SS: -0.034987 ns, u_ch3/scan_out[6] to scan_out[38]; 2 of 186 endpoints miss
            fail hold/func/FF: -0.011059 ns, scan_in[15] to u_ch0/scan_in[7]; 17 of 16526 endpoints miss
            fail output_hold/shift/SS: -0.061398 ns, u_regs/u_hs/u_ack_sync/q$_DFF_P_/QN to scan_out[7]; 10 of 186 endpoints miss
            fail hold/shift/FF: -0.008374 ns, u_regs/u_node/out_dat[1]$_SDFFE_PN0P_/QN to u_ch0/ring_i_dat[1]; 12 of 16601 endpoints miss
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    ir    drop/VDD pass 0.92371 %, drop/VSS pass 1.195 % (at most 2)
    SIGNOFF FAIL cre_top (not signed off): 22 passed; failed: macros, ir, lvs, clocks, levels; open: slack, electrical

Macros, IR, LVS and clocks fail only because their rows in ``signoff/pending`` no longer
fail (the partition LEF, the drop, the shorts and the clock slew), and those rows are
removed. ``levels`` fails because the partition's own run 14 says FAIL. Power is
111.5 mW; bench, coverage (97.5% lines, 95.3% branches), mutants (86.7%, 90.0%),
equivalence, crossings and gate-level simulation pass.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 11
     - Run 13
   * - IR drop, VDD / VSS
     - 8.01% / 7.08%
     - 0.92% / 1.20%
   * - slew misses
     - 600 pins, worst 652 ps
     - 5 pins, worst 337 ps
   * - clock slew, TT
     - 176.6 ps on 14 pins
     - within 60 ps
   * - LVS shorts
     - 2
     - 0
   * - setup, scan outputs
     - -89.3 ps
     - -35.0 ps
   * - hold func SS / FF
     - -41.2 / -37.9 ps
     - met / -11.1 ps
   * - hold shift SS / FF
     - -210.5 / -136.1 ps
     - met / -8.4 ps
   * - output hold shift
     - -21.2 ps
     - -61.4 ps
   * - core_clk insertion, skew
     - 510.4, 121.2 ps
     - 517.5, 129.1 ps
   * - hold buffers, SLVT
     - 5.99%, 14.9%
     - 6.41%, 21.9%

The shift-mode output hold grew because the top's ring_clk tree is now 182 ps long
(284.5 ps in run 11) while the scan clock's mean arrival, from which the output budgets
count, stays with the core_clk registers near 450 ps.
