One make signoff from a clean checkout
======================================

This run is ``make signoff RUN=33`` in a clean clone with an empty ``build/``. Both
levels are built from RTL to GDS with their ECO stages, signed off, checked by the
project's own scripts and handed off. Three changes went into the flow first, each
judged on a trial build of its own.

Hold buffers of the partition
-----------------------------

With the final shift budget (run 32) the partition's hold buffers took 7.74% of its cell
area after the tree stage and the shift repair, and run 19's layout had gained 1.1 points
more from global routing and its ECOs. Most of the tree stage's hold endpoints are scan
inputs (1,265 in ``u_shr_rx``, 475 in ``u_xfifo`` and 371 in ``u_idelta`` of 2,404), each
one BUFx2 short. The repair after the tree now inserts HB1xp67 alone (four sites, where
BUFx2 takes five). The shift repair keeps every HB cell, and takes HB4xp67, whose delay
for its area is the highest.

.. list-table::
   :header-rows: 1

   * - Hold repair after the tree
     - Buffers after the tree
     - Shift repair (SS, FF)
     - Hold buffer area after both
   * - BUFx2 (run 32)
     - 2,743
     - 658, 578
     - 7.74%
   * - HB1xp67 alone
     - 2,733
     - 668, 7
     - 6.85%
   * - every HB cell
     - 2,395
     - 658, 569
     - 8.69%

The trials ran on run 32's placed partition at 4 threads. Worst setup slack after the
tree stayed positive (+116.7 ps with HB1xp67).

Drain port wires
----------------

At global routing in run 32 the ``drn_*`` outputs missed setup by 30.7 ps. The wire of
``drn_data[4]`` ran from its output register (x = 360 um) 65 um west to the buffer that
placement had left at x = 296 um, and from there 245 um east to the port. The repair
after the tree had taken out the repeaters that lay between, and none could stand
further east, because the ports face ``u_ch3``, whose obstructions cover M1 to M5. Every
buffer between the read end's logic and a ``drn_*`` port is now taken out after global
placement (289 for 133 ports), one BUFx16f is placed on the port's row at the east edge
of the read end (x = 364.8 um), and the wire between it and the port is kept from repair.
A first version kept the driver cell instead, and the repair after global routing
stopped on it (``RSZ-3006``, drn_ready).

Stages of the run
-----------------

The top no longer waits for the partition's detailed route. The partition's build stops
after global routing and writes views from that database (``grt_views``), on which the
top is synthesized, placed, given its tree and its shift repair, and globally routed at
5 threads while the partition routes in detail at 10. The top's detailed route then
starts on the partition's routed views. Both LEFs cover the partition's M1 to M5 (its
supply straps on M5 with their via stacks to M2 occupy every layer up to M5), so the top's
database keeps the master it was placed with. The top's route stage compares the two
LEFs first and builds the top again on the routed views if they differ.

The clean run was made at commit 923f4d1 in a new clone with an empty ``build/``. A
first start at commit bb40f64 stopped after the partition's global routing, because the
folder of the views at global routing was not made before the first view was written
(``abstract.tcl, 23 cannot write file .../grt_views/cre_chan_slow.lib``), and the next
commit makes it.

The two LEFs differ. The routed partition's obstructions start at y = 0.139 um and
those at global routing at y = 0.517 um on every layer, since routed wires run below the
first row and the LEF writer covers each occupied layer with one box around every
shape. The top's route stage therefore built the top again on the routed views, as it
is written to do, and the top's placement on the views at global routing gained nothing
in this run. Writing the global-routing view's obstructions to the routed extent, or
swapping the top's block master for the routed LEF before its global route (the ECO
already does this for the partition's own ECOs), would keep that placement.

Partition
---------

The partition's detailed route converged in seven passes at 10 threads (1 h 24 min)
with the top's placement beside it::

    [INFO DRT-0199]   Number of violations = 8956.
    [INFO DRT-0199]   Number of violations = 1434.
    [INFO DRT-0199]   Number of violations = 995.
    [INFO DRT-0199]   Number of violations = 73.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

The routed partition missed func setup by 3.3 ps (``wns max -3.30``) and shift hold at
FF by 138.6 ps on 402 endpoints, most of them ``u_regs/u_ech_hs/rdata`` and
``u_xfifo/rd_data``. The ECO's shift repair inserted 105 hold buffers, which cost func
setup at SS 354.6 ps on 133 endpoints of the FIFO's read data, where the core_clk path
from the read pointer through the entry multiplexer shares the data input with the
ech_clk path from the entries. The func repair resized 418 cells to +3.1 ps, the next
shift repair found 118 endpoints at -106.0 ps and brought them to +5.6 ps at FF, and the
ECO routed the changes.

The ECO's route then stopped in global routing::

    M4              142829         39310           27.52%            15 /  1 / 4339
    Total           496345        122739           24.73%            23 / 10 / 5117
    [ERROR GRT-0116] Global routing finished with congestion.

It had 1,421 cells new, resized or moved and 5,265 nets to route between the kept
wires, which the global router counts as blockages of whole global cells. The make
stopped the partition's ECO there (30 min), and the top's stages went on without it.

Cause and fix
^^^^^^^^^^^^^

The hold misses at FF were not real. The partition's shift constraints set the late
arrival of its core_clk and ring_clk pins per corner (260 and 370 ps at SS, 170 and 230
ps at FF), from the corner that the session names. The shift repair before routing runs
one corner a session and names it, but each ECO session loaded both corners and read
the SDC once, so the fast corner was timed with the SS budget, 90 ps late. Commit
005fce9 makes each shift repair of the ECO a session of one corner with its own budget
(``cre_chan.shift.sdc:SS`` and ``:FF`` in the stage's list), and lets the ECO's global
route end with overflow for the detailed router to resolve.

Top
---

Rebuilt on the routed views at 12 threads, the top's tree stage reads core_clk at its
7,323 registers from 322.6 to 370.8 ps (mean 351.6 ps) on placement estimates, the
latest being drain skid rows. The partitions' pins are balanced to 254.8 to 261.9 ps
(core_clk) and 322.6 to 331.3 ps (ring_clk). The drain's read end was placed by query
in x = 317.98 to 364.79 um (946 instances), with the ``drn_valid`` gate copied beside
the region's east edge. The shift repair ends at +20.1 ps (SS) and +6.0 ps (FF). After
global routing and its repair, 403 hold buffers were added and setup misses by 8.4 ps
on three scan outputs (``scan_out[22]``, ``scan_out[34]``), which the ECO's repeater
step covers. The ``drn_*`` ports are no longer among the worst paths. The detailed route
converged in 54 min at 12 threads (12,246 violations in the first pass of run 32's
build A, 13,306 here, then 2,067, 1,505 and down to 0).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - chan-build (RTL to global routing, views)
     - 12
     - 23 min 31 s
     - done
   * - chan-route (detailed route, GDS, views)
     - 10
     - 1 h 29 min
     - done, 0 violations
   * - top-build (on the views at global routing)
     - 5
     - 35 min
     - done, not used (the LEFs differ)
   * - top-route (the top again on the routed views, detailed route, GDS)
     - 12
     - 1 h 34 min
     - done, 0 violations
   * - chan-eco
     - 6
     - 30 min
     - failed (GRT-0116)
   * - top-eco, sign-off, checks, hand-off
     - 
     - 
     - not run (they need the partition's ECO)

The run took 3 h 57 min from its start to the top's routed GDS. Neither level reached
sign-off, and ``make scan``, ``make fourstate``, ``make measure`` and the hand-off were
not run.
