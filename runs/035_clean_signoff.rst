One make signoff to the release layouts
=======================================

This run is ``make signoff`` in a new clone at commit d49bdd7 with an empty ``build/``,
started without ``RUN=`` (it took the number 35 from ``runs/``). Five changes went into
the flow first.

Changes before the run
----------------------

Equal partition views
^^^^^^^^^^^^^^^^^^^^^

In run 33 the partition's LEF at global routing and its routed LEF differed only in the
obstructions, which started at y = 0.517 um and 0.139 um, so the top placed on the one
was built again on the other. ``abstract.tcl`` now widens every obstruction of the LEF
to the whole outline (0 0 173.232 38.88 um on M1 to M5 and the threshold layers). The
partition's signal pins lie on its east edge (M4) and its north edge (M5), inside the box
that the writer already gave, so the top's access to them is unchanged. Written from run
33's two databases, the two LEFs are identical, and the top's route stage now keeps the
top that was placed on the views at global routing.

ECO route rounds
^^^^^^^^^^^^^^^^

Run 34's first-round database was overwritten by its second round, so the markers of
the first round were judged from its reports and from the second round's database. On
that database the router's checker, run bare in the ECO, reported 253 markers (68 on
nets that the ECO had routed), and sign-off's own routing check, run with its own
``--out``, counted 34 (6 corner spacing on M2 and 2 on M4, 2 cut spacing, 11 end-of-line
keep-out, 2 end-of-line spacing, 2 metal spacing and 9 shorts). The other markers were
the checker's false markers at its tile edges, which sign-off leaves out.

Each ECO route is now checked by sign-off's routing check (``flow/eco_check.sh``), and a
further round routes again only the nets of the markers that it counts. The checker's
markers, with the trace's shorts and opens, give the round's count. The best round's
database is kept, and the rounds stop after one that does not improve, with at most two
after the first. Tried on run 34's second-round database at 3 threads, a round on the
31 nets of those 34 markers took 38 minutes and left 13 (7 corner spacing, 3 shorts of a
clock tree net to the supply straps on M4, once routed without its non-default rule, and
the trace's 2 shorts of the same net), and a further check of the same database stopped
the rounds as no better. A check that wrote no report (a wrong level name) stops the
stage.

Other changes
^^^^^^^^^^^^^

- ``make signoff`` runs without ``RUN=`` and keeps the number in ``build/flow/run``, so
  that a resumed run keeps it after its record lands.
- The top's stages digest only the scripts that they read, and its ECO stage the ECO's
  scripts as well, so that a change of the ECO no longer rebuilds the top.
- Stages that run side by side use 15 threads at most: the partition's route (10) with
  the top's build (5), the partition's ECO (5) with the top's route (10), the top's ECO
  (11) with the partition's sign-off (``-j 4``), and the top's sign-off (``-j 8``) with
  the checks (2) and the partition's sign-off.
- ``stages.csv`` names the commit of each stage.

Stages of the run
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Time
     - Result
   * - chan-build (RTL to global routing, views)
     - d49bdd7
     - 12
     - 23 min 44 s
     - done
   * - top-build (on the views at global routing)
     - d49bdd7
     - 5
     - 41 min 28 s
     - done
   * - chan-route (detailed route, GDS, views)
     - d49bdd7
     - 10
     - 1 h 33 min 54 s
     - done, 0 violations
   * - top-route (detailed route on the top placed at global routing)
     - fe827f6
     - 10
     - 1 h 1 min 4 s
     - done, 0 violations
   * - chan-eco, first start
     - fe827f6
     - 5
     - 1 h 38 min
     - stopped in the third round, for the fix below
   * - top-build, second start (for the fixes below)
     - 0e56351
     - 5
     - 38 min 14 s
     - done
   * - top-route, second start
     - 44f9470
     - 10
     - 1 h 17 min 33 s
     - done, 0 violations (12,692 in the first pass, 0 in the seventh)
   * - chan-eco, second start
     - 0e56351
     - 5
     - 2 h 16 min 51 s
     - done, best round 3 with 15 markers counted by sign-off
   * - chan-eco-fix, four starts (below)
     - 9a6fc86, 1412f5b, b190d73, df8cd19
     - 14, 14, 4, 4
     - 43 min 13 s (second start), 49 min 15 s (fourth)
     - done, best round 4 with 7 markers
   * - top-eco
     - b190d73
     - 11
     - 1 h 9 min 41 s
     - failed in its second route round (the layer script's empty list)

Commit fe827f6 of the clone is d49bdd7 with the routing check's count of commit 89825f9
(the trace's shorts and opens count with the checker's markers), and 0e56351 adds the
top's fixes of commit c596dfc and the ECO's marker rule of commit d2b9c3d below. The names
stage of commit d42bfd1 came in between (f46812e). Commits 9a6fc86 to df8cd19 of the
clone add the ECO fix stage and its changes from main (06f0699 to the commit before
d6825bd). No stage was built from the comment-only commits of main.

Partition and top to routing
----------------------------

The partition's build and detailed route repeated run 33 to the violation count (8,956
in the first pass, 0 in the seventh). The two LEFs were equal, so the top's route stage
kept the top that was placed on the views at global routing. At the top's tree stage
core_clk reaches the SRAM clock pins from 158.4 ps and the latest register
(``u_drain/drn_data[82]``) at 370.7 ps, and the partitions' pins at 261.0 to 264.8 ps
(core_clk) and 315.0 to 335.6 ps (ring_clk). After global routing and its repair the
top missed setup by 8.9 ps on ``scan_out[19]`` (one endpoint) and took 328 hold
buffers. Its detailed route converged in 61 minutes at 10 threads (13,061 violations in
the first pass, 0 in the eighth).

Partition ECO
-------------

The ECO's repair repeated run 34's (223 cells changed, func setup -3.3 to +4.3 ps, shift
hold at FF -4.3 to +6.0 ps with 35 buffers, estimated). Its first route ended at 0 router
violations after seven passes, and sign-off's routing check then counted 97 markers
against the wires that the ECO had held, none of them a short:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router's last count
     - Markers counted by sign-off
   * - 1
     - 444 changed, 1,044 beside the changed cells
     - 0
     - 97 (61 corner spacing, 30 end-of-line keep-out, 6 end-of-line spacing)
   * - 2
     - 116 of those markers
     - 26
     - 55, with 11 shorts
   * - 3
     - 37
     - 
     - stopped

The shorts of the second round are tree nets (``clknet_0_u_shr_rx/g_lane[12].hold_clk``
and its neighbours) that were routed again between held wires and crossed the supply
via stacks on M4, as in run 34's second round. A later round now routes again the signal
nets of each marker, and a tree net only where a marker names no signal net (commit
d2b9c3d). The ECO was stopped in its third round and started again with that rule.

Top before its ECO
------------------

While the partition's ECO ran, the whole sign-off ran on the top's routed database
before its ECO, on the partition's routed views, with its own ``--out`` (a preview, not
a record). It found three faults of the flow that no ECO repairs:

- ``structure``: ``drn_valid`` has drivers that can fight. The drain's region step moves
  the port to a copy of its gate, and the original net keeps the name ``drn_valid``, so
  the written netlist drives the port from both gates.
- ``parasitics``, ``power`` and ``ir``: 260 nets partly annotated, and ``net
  drn_data\[84\]_driver not found``. The port drivers are named ``drn_data[84]_driver``,
  which the timer cannot match in an extracted SPEF. Renamed on a copy of the routed top,
  the timer found no driver partly annotated.
- ``electrical``: ``drn_ready_driver/A`` at 0.48 ns of slew at SS for 0.32 ns. The input
  port beside ``u_ch3`` reaches its driver at the read end by a route of about 290 um
  (south along the die edge on M5, over ``u_ch3`` on M6 and M7, and along the channel
  between the east partitions on M2 to M6), driven by the port's BUFx4.

Commit c596dfc names the drivers and port nets without the bus index's brackets, gives
the original ``drn_valid`` net a name of its own, and places the input port's driver at
the east end of the channel between the east partitions, 25 um from the port (tried on
the top's placement: (538.3, 42.1) um after legalisation). Commit d42bfd1 adds a names
stage after the top's ECO, which renames what a layout built before these fixes still
holds. These change the top's build, which therefore ran again.

The preview passed lock, placement, size, design, equiv, corners, crossings, bench,
clocks, constrained, exceptions, sdc, coverage, rtl, lvs, macros (on the LEF widened to
the outline), routing and gatesim; grid failed on 18 supply pins of the partition
feed's buffers, which the ECO connects, and slack on four items by at most 7.2 ps
(``scan_out[38]`` setup, hold at FF in both modes), which the ECO repairs. DRC passed
(1,981 s on 110 of the die's 550 windows) and so did mutants. ``levels`` failed because
no sign-off of the partition had judged its GDS yet, so the top's sign-off stage now
waits for the partition's (commit dc5cad5), and ``record`` because the figures differ
from the recorded ones of runs 19 and 29, which a recorded sign-off renews. The verdict
was SIGNOFF FAIL with 21 checks passing.

Top built again
---------------

With the fixes the top's build placed ``drn_ready_driver`` at x = 538.4 um and took out
285 buffers for 133 port drivers, as before. Its tree stage reads core_clk from 156.1 ps
at the SRAM clock pins to 374.9 ps at the latest register (``u_drain/drn_data[48]``),
and the partitions' pins at 257.3 to 263.0 ps (core_clk) and 315.9 to 342.9 ps
(ring_clk). After global routing and its repair setup misses by 23.3 ps on one scan
output (``scan_out[22]``), which the ECO's repeater step is to repair, and 336 hold
buffers were added. Its detailed route started beside the partition's second ECO.

Partition ECO, second start
---------------------------

The repair and the first round repeated the first start's to the count (0 router
violations, 97 markers counted by sign-off). With the new rule the second round routed
109 nets where the first start's routed 116, ended at 4 router markers where it had 26,
and left 29 markers counted by sign-off where it had left 55: 8 corner spacing on M2, 15
end-of-line keep-out, 4 end-of-line spacing and one short of
``clknet_0_u_shr_rx/g_lane[14].shift_clk`` to VSS on M4, counted both as a marker and by
the trace. The third round was running when the session's runs were stopped, so the
partition's ECO, the top's ECO, both sign-offs, the checks and the hand-off were not
run in this session. The top, built again, routed to 0 violations in 1 h 17 min beside
the partition's ECO, and its stage is stamped.

The third round finished before the stop, and the stage ended at 2 h 17 min: it routed
the 22 nets of those markers, ended at 8 router markers, and left 15 counted by sign-off
(5 corner spacing on M2 and 2 on M4, 3 end-of-line keep-out on M2, 1 cut spacing on V3
and 2 shorts on M4, of ``clknet_0_u_shr_rx/g_lane[15].shift_clk`` to VDD and to a
signal net, both counted again by the trace). The stage finished round 3 as the best.

Partition ECO fix
-----------------

Sign-off allows no marker, so a further stage (``chan-eco-fix``, ``flow/eco_fix.sh``)
takes the ECO's best database and its markers, routes again in the ECO's own route
phase the nets that ``flow/scripts/eco_nearby.tcl`` lists, checks each round with the
same routing check, keeps the best round and finishes it (fill, extraction, GDS,
views). Each start of the stage began again from the ECO's three rounds. The top's ECO
ran beside it, on the partition's views after its ECO, and the top's GDS is merged again
with the partition's final GDS before the names stage.

.. list-table::
   :header-rows: 1

   * - Commit (clone)
     - Nets routed again in round 4
     - Router's last count
     - Markers counted by sign-off
   * - 9a6fc86
     - 230: every net with a wire within 0.5 um of a marker, tree roots among them
     - 49 (tree roots shorted to the supply on M4)
     - 79
   * - 1412f5b
     - 191: signal nets within 0.5 um, and the markers' own nets
     - 1
     - 29, along the new paths of long nets (``u_shr_rx/net1333`` at three places)
   * - b190d73
     - 18: the markers' own nets
     - 1
     - 6: the same 3 end-of-line keep-outs on M2 as in rounds 2 and 3, 3 corner
       spacing on M2
   * - df8cd19
     - the markers' own nets, 3 cells moved by one site with 25 nets over their places
     - 1
     - 7 (the end-of-line keep-outs at ``u_shr_rx/_6701_`` gone)

The three end-of-line keep-outs that stayed through rounds 2 to 4 lie between the input
and output vias of ``u_shr_rx/_6701_`` (INVx1), 72 nm apart on M2: the router's access
to the pins placed them there whatever the route, so routing the nets again could not
clear them. From commit df8cd19 a marker that an earlier check reported at the same
place moves a cell on its nets by one or two sites to a free place in its row (none of
the tree's cells), and the signal nets over that place are routed again with its own.

With that rule the fourth round routed the markers' 18 nets with 25 nets over the places
of three moved cells and left 7 markers; a fifth round on those (one more cell moved)
left 8, and the stage stopped the rounds and finished round 4. The partition of run 35
therefore ends with 7 markers counted by sign-off: 3 end-of-line keep-outs and one
end-of-line spacing on M4 between ``u_rpack/u_snap_stream/_0780_`` and ``_1691_``, and
corner spacing on M2 and M3 beside the long nets ``u_rpack/u_snap_stream/net1239``,
``net1244`` and ``u_shr_rx/net1465``. In every round the router's own count ended at
0 to 8, and sign-off's check found markers between a net that was routed again and a
wire that the round held as special wiring; the long nets, routed again in several
rounds (``net1239`` and ``net1465`` eight times), made new ones at each new path.

Top ECO
-------

The top's ECO ran beside the fix stage at 11 threads. The skew step set the SRAM clock
pins at -96.1 ps for -100 ps without a buffer change. The repair against the func
constraints went from setup -9.3 ps and hold -13.3 ps at FF (after the schedule) to
+10.9 ps and +10.0 ps on estimates, with a buffer at ``u_ch1/scan_out[2]``, 19 nets on
M4 and above and 598 hold buffers; the shift repair added 5 hold buffers. 611 cells
were new, resized or moved. The first route round (1,217 changed nets and 2,357 beside
them) ended at 0 router violations, and sign-off's routing check counted 212 markers (66
corner spacing on M2, 19 on M4, 81 end-of-line keep-out on M4 and M5, 15 on M2, 23
end-of-line spacing and 2 metal spacing). The second round, on 112 nets, stopped in the
global-route layer script: the first round had written the tree nets as signal nets
(the script turns them into signals for the global route, and nothing in the ECO turned
them back), so the second round found none to turn and read a list that did not exist.
Commit d6825bd starts that list empty, gives the tree nets back their type after the
ECO's global route, and leaves the ECO's upper-layer nets as clock nets; the fix changes
a script that the partition's build reads, so it takes effect in the next run.

Where the run stopped
---------------------

Neither level is signed off: the partition keeps 7 markers, and the top's ECO stopped in
its second round. A sign-off of the partition as it stands (``signoff run signoff/cre_chan.toml -j 3``
with its own ``--out``, a preview, not a record) gave SIGNOFF FAIL with 25 checks
passing. It failed three:

- ``routing``: the 7 markers above.
- ``slack``: setup in func at SS -11.8 ps on one endpoint of 11,866,
  ``u_xfifo/rd_addr[0]`` to ``u_xfifo/rd_data[53]``. Hold passed in both modes at SS
  and FF, shift at FF with the corner's own budget.
- ``electrical``: slew on 64 pins of ``u_shr_rx/_2291_`` (an INVx6 driving 82 pins),
  worst 0.398 ns at FF for 0.32 ns at ``u_shr_rx/place1339/A``; the ECO's rounds routed
  that net again three times.

Grid, IR, power, DRC, LVS, equivalence, crossings, clocks, bench, coverage and gate
simulation passed. The sign-off stages, the checks (``make scan``, ``make fourstate``, ``make
measure``) and the hand-off did not run. The shift budget of the partition was found
short of what the top delivers (from the notes of this run's top before its ECO:
core_clk 261.1, 221.4 and 200.3 ps after ech_clk at SS, TT and FF against 260, 210 and
170 ps; ring_clk 231.5 ps at FF against 230 ps), which flat timing in shift would fail
by up to 39.2 ps at FF. Commit d6825bd raises the budget to 275, 235 and 215 ps
(core_clk) and 370, 290 and 245 ps (ring_clk), at least 13 ps above the delivery, which
rebuilds both levels. Run 36 starts from that commit.

Two things this run showed for the next ECO:

- Routing rounds that hold every other wire as special wiring do not reach sign-off's
  count of zero at either level: 97, 29, 15 and 7 markers at the partition in rounds 1
  to 4, 212 at the top after its first. The markers lie between a wire routed again and
  a held wire, where the router's own count is clean, so the router does not apply those
  rules (corner spacing, end-of-line keep-out and spacing) against the wires that it
  holds.
- The rounds repair what is left only at the price of new markers along the nets that
  they route again, and a repeated marker may come from the access to a cell's pins,
  which only a move of the cell changes.

The sign-off command's notes on closing describe an ECO round that holds nothing: an
incremental global route around the edits, the wires of the changed nets destroyed, and
a detailed route of the whole block, which also moves neighbouring wires; holding wires
as special wiring is given there for patches that must keep other masks. The next ECO
route follows that round, tried first on this run's repaired partition with its own
output. One probe ran the router over the whole partition from the fourth round's
database at 3 threads, without held wires but with the guides that the rounds had
cleared: it passed pin access in about 18 minutes and stood at 1,067 markers at 60% of its
first pass after 33 minutes more, and was stopped for the partition's sign-off preview,
so it decides nothing.
