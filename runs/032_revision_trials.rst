Revised floorplan and clock, judged at the tree stage and global routing
=========================================================================

This run takes the plan's revision after the first full pass into the flow and judges it
before any detailed route: the drain's read end at the east end of the middle region,
a ``drn_valid`` gate of its own, the drain's large clock gates split, the core_clk trunk
with only its stage nets held to M6 and M7, and the partition's shift budget at its
core_clk and ring_clk pins. Each level was built in a folder of its own from the
working tree of this run's commit, at 4 to 8 threads, beside the others. Run 29's and
run 19's layouts stay the signed-off ones.

Flow changes
------------

- ``top_drain_region.tcl`` finds the region by query: from the bottom SRAM row's east
  edge to the east partitions' west edge, under the channel-1 snapshot pair, 2 um clear
  of each (x = 317.98 to 364.79 um, y = 0.54 to 45.14 um). Its 946 instances (read mux
  register, skid rows, output register, registered ready, credits and their gates) are
  placed there ahead of global placement, one row of seven registers for each bit from
  the read mux register at the west edge to the output register at the east edge, and
  held while the global placer runs. The placer's own regions diverged on this
  floorplan (GPL-0302 and GPL-0304 with the macros' placement blockages, and no
  convergence of the region in 3,000 iterations without them).
- The same script copies the logic that drives ``drn_valid`` (an OR2 of the two
  registers' inverted outputs and an inverter) to the region's east edge, so that the
  copy drives the port wire alone and the original keeps its four other loads.
- ``gate_split.tcl`` copies every clock gate of more than 16 registers once for each
  group of at most 16 registers within 30 um, and places each copy among its group: 33
  gates, 322 copies.
- The trunk (``CORE_CLOCK_TREE=trunk``, now the default) drives each gate's registers
  through one leaf buffer under the gate in place of a branch buffer and leaves. Its
  SRAM chains are spread along the way from their trunk stage and trimmed from the far
  end while they land late. Only the stage and express nets take
  ``CLOCK_ROUTING_LAYERS``; the other clock nets route as signals for that stage.
- ``partition_balance.tcl`` gives a partition clock pin delay buffers while its flops,
  at the pin's arrival plus the view's clock tree path, stay more than 10 ps before the
  mean of the top's registers.
- ``mode_hold.tcl`` repairs shift hold on the tree stage's database, in one session a
  corner, so that one detailed route serves both modes. Shift hold repair may use the
  HB delay cells.

Drain and ``drn_valid`` at placement
------------------------------------

Placement of builds B and C (``runs/reports/cre_top_place.txt``) reads 52.4%
utilization, 25,310 cells and a worst core_clk slack of -1.8 ps at the output
``drn_data[12]`` with ideal clocks (build A: 52.3%, 25,015 cells, -1.4 ps). The
``drn_valid`` port path is not among the five worst, so it has more than 18 ps.

Tree stage
----------

.. list-table::
   :header-rows: 1

   * - Tree
     - Registers (estimate)
     - Hold buffers after the tree
     - Note
   * - tree builder, gates split
     - mean 371.6 ps, east partitions' flops at 456.6 ps
     - 9,155
     - detailed placement failed (DPL-0036)
   * - trunk, balanced on M7 wires (build A)
     - 292.9 to 323.1 ps at the balance, latest 398.7 ps with M5 wires
     - 1,756
     - setup -55.4 ps after repair
   * - trunk, balanced on M5 wires, port wires repeated, east partitions on the express chain (build B)
     - 342.4 to 394.7 ps, mean 366.3 ps
     - 1,903
     - setup -43.6 ps after repair
   * - build B with ribs of at most 8 taps (build C)
     - 320.5 to 366.4 ps, mean 349.1 ps
     - 3,274
     - setup -62.6 ps after repair

With the gates split, the tree builder put the gated registers far apart in time, and
hold repair filled the die with buffers. The trunk keeps one buffer level under each
gate. Balanced on M7 estimates, its branches spread again once routed, so the balance
now reads the flow's M5 clock wires. In build A one rib buffer drove 32 taps (91 fF) in
57 ps and slowed each of its taps to 55 ps (global-routing parasitics, the latest
register's clock path), so build C gives a rib to every 8 taps. The east partitions'
flops stay about 60 to 80 ps after the top's registers, since the trunk reaches the east
column near 230 ps and the partition adds 155 ps of its own, so the partition balance
delays the west column to the east one rather than to the top's registers.

Global routing
--------------

Each build's tree-stage database was routed globally by the flow's stage, with its
repair, and read by ``clock_report.tcl`` in the stage's own session (SS, the top's
core_clk registers without SRAMs or partitions).

.. list-table::
   :header-rows: 1

   * - Build
     - Trunk nets
     - Overflow
     - Registers
     - Setup after repair
   * - A
     - M4 to M7 with every other clock net
     - 0
     - 337.5 to 450.2 ps, mean 396.5 ps
     - -72.1 ps (``drn_data[4]``, 5 endpoints)
   * - A
     - M6 and M7, the other clock nets as signals
     - 0
     - 326.1 to 443.1 ps, mean 387.4 ps
     - -81.3 ps (``drn_data[4]``, 7 endpoints)
   * - B
     - M6 and M7
     - 0
     - 336.4 to 404.1 ps, mean 370.2 ps
     - -46.0 ps (``drn_data[2]``, 3 endpoints)
   * - C
     - M6 and M7
     - 0
     - 309.1 to 368.5 ps, mean 345.1 ps
     - -30.7 ps (``drn_data[4]``, 4 endpoints); hold -7.5 ps at an SRAM data input

Held alone on M6 and M7, the nine stage and express nets route without overflow (run
31 did not converge with every clock net that reaches no register held there), and
take about 7 ps off the latest register. The latest register's clock path in build A
(``g_ingress[1].u_ingress/in_data[10]``, early latency at SS) reads 22.6, 42.6, 55.7 and
60.0 ps for the root and the first three stages, 56.6 ps for the rib, 55.4 ps for the
tap, 18.6 ps for the clock gate and 29.5 ps for the leaf and its wire.

The drain's output paths miss setup after the stage's repair: the output registers are
clocked at the latest branch, 23 to 40 ps after the mean from which the 420 ps budget
counts, and drive 180 um of wire. With repeaters every 45 um on the ``drn_*`` wires
and the balance on M5 wires (build B) they read -46.0 ps, and with the ribs (build C)
-30.7 ps. In build C the timing-driven placement had already buffered the remaining
wires into segments under 90 um. An earlier clock at the output registers, within the
5% that the sign-off allows port registers, is the next step. The ``drn_valid`` path
was read at placement only (more than 18 ps of slack).

At global routing the partitions' core_clk pins arrive 233 to 257 ps after their ech_clk
pins in build B and 229 to 240 ps in build C, within the partition's shift budget of 260
ps, and their ring_clk pins 303 to 326 ps and 301 to 335 ps after, within 370 ps.

Build C's latest register reads 368.5 ps on global-routing parasitics, 18.5 ps over the
target. Run 13's routed extraction read about 50 ps below the same estimate for the tree
builder, so the target may be met once routed, which this run does not show. Its hold
repair left -7.5 ps at the data inputs of a log SRAM, whose clock chain from the trunk
stage at x = 286 um lands about 30 ps later than the schedule's -100 ps; the ECO's skew
step corrects such pins on extracted wires.

Partition shift budget
----------------------

In shift the top delivers a partition's core_clk and ring_clk pins later than its ech_clk
pin. The partition's shift constraints now clock those two pins by ``scan_clk_core`` and
``scan_clk_ring``, the same scan clock with a source latency that is the top's budget at
each corner, and time the core-side and ring ports on the clock of their own pin.
Sign-off accepts a source latency only on a clock, not on a pin ("set a source latency
on the clock, not on a pin or port"), hence the two clocks, which
``signoff/cre_chan.toml`` gives scan_clk's limits. Read with these constraints on run
19's routed partition, sign-off passes its sdc, clocks, exceptions and constrained
checks and reads the misses that flat timing read at the top: 203 endpoints at SS
(the write-pointer synchronisers, the FIFO's read register, the ech reset into
core_clk, the ech handshake's acknowledge and read data, and the core handshake into
ring_clk), -248.8 ps at worst.

The partition's hold repair before routing (``mode_hold.tcl``), on this run's partition
placement with one late clock for both pins:

.. list-table::
   :header-rows: 1

   * - Budget at SS, TT, FF
     - Hold cells (SS, then FF)
     - Worst hold before repair
   * - 380, 330, 260 ps, BUFx2 only
     - 2,927 and 1,389
     - -244.4 ps at SS
   * - 380, 330, 260 ps, HB cells allowed
     - 1,259 and 596
     - -244.4 ps at SS
   * - 220, 180, 150 ps, HB cells allowed
     - 439 and 455
     - -84.4 ps at SS

A budget of 380 ps would cover run 29's top (349 ps at SS), but the partition already
has 6.0% of its cell area in hold buffers (run 19), and that repair would take it over
8%. The budgets are set from build B's global routing with some margin: 260, 210 and
170 ps at core_clk and 370, 290 and 230 ps at ring_clk. The partition has not been built
to the end with them. Built with them to the tree stage (commit ca8c5f1, 6 threads),
the partition took 2,743 hold buffers in the tree stage's func repair (4.89% of its
cell area), and the shift repair before routing 658 cells at SS and 578 at FF, 1,236 HB
cells in all, which brings the hold-buffer share to 7.74% before global routing and the
ECO add theirs (run 19 ended at 6.00%). The share is at risk of passing 8%, and the
top's flat timing in shift is still to be read; the core_clk budget has 20 ps over
build C's latest pins.

Closure classes
---------------

Runs 15 to 29 closed both levels through ECOs guided by hand from each sign-off. Each
class of violation they fixed is listed below with the step of the flow that now
prevents it or the general ECO step that fixes it. No setting of ``make signoff`` names
an instance or net of one layout; the ECO options that do (``ECO_PIN_REPEATERS``,
``ECO_MOVE_CELLS``, ``ECO_REMOVE_BUFFERS``, ``ECO_REROUTE_FROM`` and ``ECO_VT_PORTS``)
stay for work by hand and are no longer set by ``all-levels``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 40

   * - Class
     - Runs
     - Cause
     - Flow step
   * - Partition shift hold on gated endpoints
     - 14, 15
     - The shift SDC held ``scan_en`` at 1, and OpenSTA passes no clock edge through a
       clock gate whose test enable is held, so the repair saw the gated registers
       unclocked.
     - The flow's SDCs leave ``scan_en`` free (``CRE_FLOW``), and ``mode_hold.tcl``
       repairs shift hold at each corner before routing; the ECO repairs shift,
       func and shift again.
   * - Func setup behind shift hold buffers at the synchronisers
     - 15, 16, 18, 19
     - Shift hold buffers on ``c_log_rptr[5]`` and ``[6]`` took the func budget of a
       path into a synchroniser. In shift those inputs counted from the mean of all
       registers, which the ech_clk registers set.
     - The shift SDC times the core-side and ring ports on the scan clock of their
       own pins (``scan_clk_core``, ``scan_clk_ring``), which the top drives from
       registers on those trees, so no hold buffer goes there. The ECO repairs func
       setup after shift hold.
   * - Router markers after an ECO route
     - 15 to 29
     - The router does not judge end-of-line and corner rules against the wires it
       holds as fixed special wiring.
     - The ECO's marker rounds (``ECO_ROUNDS``, 4): a check of the layout with the
       router's checker after each route, and the nets of each marker that touches a
       net the ECO routed are routed again.
   * - Short of a clock net that carries the tree's non-default rule
     - 20, 21
     - A double-spaced clock net routed through a via stack of the supply.
     - The marker rounds route the nets of shorts again without their rule.
   * - Partition views in the top out of date
     - 17, 20, 21
     - The top held an older partition LEF after the partition's ECOs.
     - The top's ECO stage starts after the partition's and reads its final views,
       and ``refresh_block_lefs`` swaps a changed block master.
   * - Slew pins over the limit
     - 17, 20, 21, 28, 29
     - Buffers that ``repair_design`` left driving long nets, such as the ring reset
       across the die.
     - The ECO sizes up the driver of each slow-corner slew violator on the
       extracted wires and routes its net on M4 and above.
   * - Partition scan outputs driving top wire
     - 17, 21, 24
     - A partition output is sized for the 4 fF of its own constraints.
     - The ECO buffers each block output on a failing setup path.
   * - Long wires into output ports
     - 17, 20 to 24
     - Repair on estimated parasitics leaves long extracted wires as they are.
     - The ECO's repeater step on wires of failing setup paths longer than 100 um, and
       M4 and above for long wires of paths within 20 ps.
   * - Far drain port register
     - 21 to 25
     - An output register of the drain stood 136 um from its gated clock's leaf, in
       the east channel.
     - ``top_drain_region.tcl`` places the drain's read end, output registers
       included, in rows by bit at the east end of the middle region, and
       ``gate_split.tcl`` puts a gate copy among every 16 registers.
   * - Short between a moved cell and a held wire
     - 24, 25
     - A cell moved by name under a held wire.
     - No cell is moved by name; the ECO routes again the nets over and beside new,
       resized and moved cells.
   * - Top hold at FF after the route
     - 17, 20
     - Extracted clock leaves came out later than estimated, and the shift output
       budget counted from the core_clk registers' mean.
     - The top's ECO repairs func and shift on extracted parasitics with a 10 ps hold
       margin (``ECO_HOLD_MARGIN``), a setting of ``all-levels``.
   * - SRAM clock offsets on extracted wires
     - 17 to 29
     - The offsets were built on placement estimates.
     - The trunk builds them with its SRAM chains and trims them on the tree stage's
       timing, and the ECO's skew step corrects them on extracted wires.
   * - Skew from the top root to partition flops
     - 26
     - The feed reached the west column about 137 ps before the east one.
     - ``partition_balance.tcl`` after the tree gives each partition pin delay
       buffers from its view's clock tree path and its measured arrival, towards the
       later of the top's registers and the latest partition; the trunk feeds the
       east column from its express chain.
   * - Flat func hold at FF at a partition's ring inputs
     - 27, 28
     - Flat timing reads hold inside a partition a few ps worse than its view.
     - The top's 10 ps hold margin in the ECO, and flat timing in ``make signoff``
       confirms it.
   * - core_clk skew within the top
     - 28, 29
     - The tree builder's delay buffers on the latest branches and its early branches.
     - The trunk's balance (``top_trunk_balance.tcl``) finds the early branches by
       query and delays them to the latest.

Not run
-------

Neither level was routed in detail to the end with this flow. As a measure of the
route's length, build A's top and this run's partition (built with the first budget of
220, 180 and 150 ps) were started in detailed routing at 6 threads each, beside the
other builds, and stopped. The top's passes read 12,246 markers (33 min) and 1,699
markers (41 min), against 15,379 (46 min) and 2,482 (69 min) in run 29. The partition's
read 9,385 (33 min), 1,496 (44 min) and 1,097 markers (41 min). The ECO stage,
sign-off, ``make measure`` and one clean ``make signoff`` were not run, and the stage
times of ``make signoff`` are not yet recorded.
