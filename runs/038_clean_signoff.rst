One make signoff with the q_snap_req budget from the pin
========================================================

This run is ``make signoff`` in a new clone at commit c346d81 with an empty ``build/``,
started without ``RUN=``. Against run 37 it carries the partition's ``q_snap_req`` budget
counted from the pin and the shift hold repairs that leave that port's cone alone (run
37's record, section Port budget of q_snap_req), and the ECO route rounds that hold
nothing (commit 6c5eb8e, run 37's record, section ECO route rounds).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Time
     - Result
   * - chan-build
     - c346d81
     - 12
     - 25 min 26 s
     - partition to global routing; setup -19.7 ps and TNS -38.0 ps on global-routing
       parasitics; the shift repairs left the six nets before ``q_snap_req`` alone and
       inserted 7 (SS) and 793 (FF) hold buffers
   * - top-build, first start
     - c346d81
     - 5
     - 43 min 46 s
     - failed in the global-route stage (DPL-0036, below)
   * - chan-route
     - c346d81
     - 10
     - 1 h 32 min 36 s
     - routed with 0 router violations (9,103 in the first pass); setup -15.9 ps and
       TNS -25.9 ps before the ECO
   * - top-build, second start
     - 946b12d
     - 5
     - 50 min 49 s
     - top to global routing; setup -34.6 ps on ``drn_data[115]`` (3 endpoints) after the
       repair, 1,885 hold buffers at the tree stage and 111 at global routing; core_clk
       at its registers 324.0 to 384.2 ps on global-routing parasitics
   * - chan-eco
     - c346d81
     - 5
     - running at this record
     - repair and the first route round that holds nothing (below)
   * - top-route
     - 946b12d
     - 10
     - running at this record
     - 12,398 violations after the first pass

Top legalisation after the global-route repair
----------------------------------------------

The top's global-route repair put 38 repeaters on 23 nets for slew, and two of them
(``wire5678`` and ``wire5679``, BUFx16f) on routes over ``u_ch0``, at y = 89.64 um, the
top row above the partition, inside its 2 um keep-out. The legaliser's stock reach is
500 sites and 100 rows (27 um), and the partition with its keep-outs is 43 um tall, so it
found no site:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 2 instances:
   [INFO DPL-0035]  wire5679
   [INFO DPL-0035]  wire5678
   [ERROR DPL-0036] Detailed placement failed.

Run 37's top had 13 such nets and no repeater there. Commit 946b12d gives the top's
global-route hook (``flow/scripts/top_grt.tcl``) a legalisation reach of 60 um
(``GRT_DPL_DISPLACEMENT``, 1,111 sites and 222 rows). Repeated on this run's tree-stage
database with its own output, the repair and legalisation then ended with both repeaters
in the channel below the partition at y = 47.79 um. The change reads only the top's
inputs, so the partition's stages were kept, and the top's build was started again
beside the partition's ECO.

Pictures
--------

``runs/reports/run38_cre_chan.png`` shows the partition routed before its ECO, and
``runs/reports/run38_cre_top.png`` the top routed before its ECO (made again from its
route stage's database), both by ``flow/scripts/place_image.tcl`` from this run's
databases.

Partition ECO
-------------

The repair ran against shift at SS and FF, func, and shift at SS and FF again. Each shift
repair left the six nets before ``q_snap_req`` alone. The routed partition read func
setup -302.2 ps (59 endpoints) once the two shift repairs had added 96 hold buffers, and
the func repair brought it to +4.1 ps, estimated; the last shift repair ended at +6.0 ps
at FF. In all 150 hold buffers were added and 558 cells are new, resized or moved, which
changes 1,053 nets.

The first route round removed those nets' wires and guides and routed them globally
(11,069 um, no overflow), then ran the detailed router over the whole block with every
other wire kept as ordinary routing. The global router skipped every net that had wires
and counted none of their usage (3.67% of the resources, the changed nets' demand only),
so the changed nets' guides ignore the kept wires' congestion. The detailed router's
passes at 5 threads, about 20 minutes each:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 2528.    (first pass, changed nets only)
   [INFO DRT-0199]   Number of violations = 916.     (second pass)

The third pass stood at 903 violations at 40% when the run was stopped, so the round,
the top's route and the later stages did not finish in this run's first part. The
stamped stages (chan-build, chan-route, top-build) are kept in the run's clone; chan-eco
and top-route start again when the run resumes.

Trial: kept wires detached for the global route
------------------------------------------------

On this run's repaired partition (copied beside the build, its own output folder, 5
threads beside the top's route), the route phase detached every non-special net's wire
before the global route and attached it again before the detailed route, so that the
global router routed every net and counted its demand:

.. code-block:: text

   eco: 26944 kept wires detached for the global route
   Total           656660        216491           32.97%             0 /  0 /  0
   [INFO GRT-0014] Routed nets: 27997

Every net then had a new guide. The first pass of the detailed route stood at 1,045
violations at 30% (850 in the round without the trial), 1,934 at 60% and 2,547 at 80%
after 32 minutes, against 1,596 at 60% after 17 minutes without it. The trial was stopped
in its first pass and the change was not kept: the changed nets' guides were not the
main source of the first pass's violations, and guides for every net made the pass
slower. The router's first passes after any change in this block take about 20 minutes
at 5 threads, since every worker of the block loads and checks its region whatever
number of nets it routes.

Second part
-----------

The run went on in the same clone at 946b12d in a new session: top-route started again
at 20:04 UTC (10 threads), and chan-eco at 20:46 UTC (5 threads, from its repair), each as a
single stage beside the other.

The top's route stage finished at 0 router violations (12,398, 1,950, 1,354, 50, 4, 4
and 0 over its passes; detailed route 1 h 3 min at 10 threads, stage 1 h 6 min 47 s).

Previews before the ECOs
------------------------

Three reads of the layouts as they stood before the ECOs, each with its own output
folder outside the build, none of them a record:

- ``signoff run signoff/cre_top.toml --only routing,antenna`` on the routed top, with the
  partition's routed views: routing passes (6 of 6 items; antenna not applicable in the
  kit), so the top's router count of 0 is also sign-off's.
- ``signoff run signoff/cre_top.toml --only slack,clocks,electrical`` on the same: clocks
  passes (13 of 13). Setup misses at SS on ``drn_data[120]`` (-44.9 ps) and one more
  ``drn_data`` output, whose port wires run 178 um from drivers at x = 363.5 um to the
  east edge with a 0.97 ns slew at the port; hold misses at FF by 2.7 ps on 6 ingress
  endpoints; 33 pins break the 320 ps slew limit at SS (worst ``wire827/A``, 372 ps).
  The top's ECO repairs these.
- ``flow/measure/run.sh`` (``make measure``'s script, own ``MEASURE_OUT``, the
  partition's views at routing) on the routed top and the partition before its ECO:

.. code-block:: text

   cre_chan      hold buffer area (% of standard cells)                      7.79%  under 8%         met
   cre_top       hold buffer area (% of standard cells)                      3.19%  under 8%         met
   cre_top       offset */u_ram/clk (core_clk)                            -94.6 ps  -100 +-20 ps     met
   cre_top       core_clk insertion delay                                 382.9 ps  at most 350 ps   MISSED
   cre_top       core_clk unscheduled skew                                 64.9 ps  at most 80 ps    met
   flat/func/SS  worst setup slack                                        -35.1 ps  at least 0 ps    MISSED
   flat/func/SS  worst hold slack                                         -38.8 ps  at least 0 ps    MISSED
             u_regs/ring_o_sop$_SDFF_PN0_/QN (ring_clk) -> ring_o_sop (ring_clk)
   flat/shift/SS worst hold slack                                         -53.3 ps  at least 0 ps    MISSED
   flat/shift/FF worst hold slack                                         -85.5 ps  at least 0 ps    MISSED
             u_ch3/u_xfifo/g_entry[4].word[49]$_DFF_P_/QN (scan_clk) -> u_ch3/u_xfifo/rd_data[49]$_SDFF_PN0_/D (scan_clk)

The routed top's core_clk insertion delay (382.9 ps) is the first routed figure of the
current trunk, over the 350 ps target. The flat func hold miss at the ``ring_o_*``
outputs comes from the output budget's reference: the SDC counts it from ring_clk's mean
register arrival, which in flat timing includes the partitions' 984 ring_clk registers
(about 500 ps) and at the top's own sign-off only the top's 194 (about 244 ps). This was
read and not changed. The flat shift misses are on the crossing paths of DR18; before
its ECO the partition itself missed shift hold at FF by 66.5 ps on the same paths (the
ECO's repair log), so the flat figure after the ECO is to be read at the run's end.

Hold buffers after the partition's ECO
--------------------------------------

The partition's ECO repair adds 512 hold buffers (the repair log's "Inserted" lines
count only the last stretch of each repair, 150 in all), nearly all HB4xp67 on the
``u_xfifo`` read data (255) and the shift lanes (59) against the shift budget at FF. On
the repaired database the hold-buffer share is 8.92% (380.9 of 4,269.5 um2), against
7.79% before the ECO and the target of under 8%. The repair and the route keep the
instance set, so the routed figure will equal it. The cause is the shift budget of
d6825bd (core_clk 215 ps after ech_clk at FF): each crossing from an ech_clk register to
a core_clk first stage needs about that much delay. The budget follows the top's
delivery, in which ech_clk_N reaches a partition's pin about 0.4 ps after the port and
core_clk about 270 ps after it (func, SS: 457.6 ps to the partitions' core_clk
registers, 187.2 ps of them inside the partition). A top that delays each ech_clk_N by
about the core_clk delivery before the partition's pin would let the partition's shift
budget fall to the difference and take most of these buffers out, at about 545 ps of
ech_clk insertion to the partitions' registers (limit 595 ps); it changes both levels
and is for a later run.

ECO route stop at DRT-1231
--------------------------

The partition's ECO started again at 20:46 UTC went through the same repair and first
passes (2,528 and 916 violations) and stopped at 40% of the third pass:

.. code-block:: text

   [ERROR DRT-1231] Pin u_shr_rx/g_lane\[15\].word\[5\]$_DFF_P_/SI does not have access point
   [ERROR FLW-0989] DRT-1231 names no pin of this block: DRT-1231

The route phase's retry read the pin names from the error's text, which holds only the
message code, so it found none and stopped the stage (1 h 17 min after its start). A
retry inside the session would not have worked either: a second detailed route in one
session stops with DRT-0218 (run 14's record). Commit ec94bbd brings back run 14's step
that routes again, in the first round, the kept M1 to M3 wires within two M2 pitches of
a new, resized or moved cell (on this run's repaired database, 66 of the hold buffers in
``u_xfifo`` have 395 such nets), and on DRT-1231 reads the pins from the route's own log,
lists their nets for the round and starts the round again in a new session, at most three
times. The parsing was tried on the logged line (one pin, found in the database by its
escaped name) and on a log without the line (no pin, which stops the stage with
FLW-0989). chan-eco was started again at ec94bbd at 23:27 UTC.

The top's ECO repair, tried ahead
---------------------------------

With 10 threads free while the partition's ECO routed, the top's ECO repair phase ran on
the routed top (func, then shift, hold margin 10 ps as in the stage) with its own output
folder. It stopped in its first step:

.. code-block:: text

   eco after the clock changes, the SDC read again: setup -44.9 ps, tns -44.9 ps at slow, hold 18.3 ps at slow, hold -7.9 ps at fast
   [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'drn_data[120]'

The long-wire step puts repeaters on wires of failing paths by ``insert_buffer
-load_pins``, which refuses an output port as the load. Commit 9c42aea builds such a
repeater in odb (the port takes the new net), as the step already did for block pins.
Tried again with that change:

.. code-block:: text

   eco: 1 repeaters on 179 um from drn_data_120_driver/Y to drn_data[120]
   eco after 1 repeaters on long wires: setup 1.0 ps, tns 0.0 ps at slow, hold 18.3 ps at slow, hold -7.9 ps at fast
   [INFO RSZ-0032] Inserted 587 hold buffers.
   eco after repair, estimated: setup 1.7 ps, tns 0.0 ps at slow, hold 18.3 ps at slow, hold 10.0 ps at fast
   eco after repair, estimated: setup 5030.6 ps, tns 0.0 ps at slow, hold 15.9 ps at slow, hold 10.0 ps at fast

Without the trial the run's top-eco stage would have stopped there after the partition's
ECO. The change is in ``flow/scripts/eco.tcl``, an input of both ECO stages, so the
partition's ECO was started once more at 9c42aea (00:02 UTC), and the top's ECO route
phase was tried on the repaired top in the same folder (594 cells changed, 1,179 nets
changed, 2,405 kept nets beside them routed again, no global-routing overflow).

At the end of the session's runs (01:02 UTC), read from the logs:

- The partition's ECO at 9c42aea, with 1,883 kept nets beside the changed cells routed
  again beside the 1,053 changed ones, ended its first detailed-route pass with 8,148
  violations (2,528 without those nets) after about 45 minutes at 5 threads from its
  start; the stage ended with the session and starts again from its repair.
- The top's ECO route phase on the repaired top (probe, 10 threads, own output), with
  1,179 changed and 2,405 nearby nets: 14,175 violations after the first pass and 1,020
  after the second, about the course of the top's own detailed route (12,398 and 1,950),
  so a plain ECO round at the top costs about as much as its first route (1 h 3 min).
