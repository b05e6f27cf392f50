Tonasket-CRE integration notes
==============================

``cre_top`` is a 541.08 x 90.18 um strip that stands between two rows of emulation
quadrants. It contains four copies of the channel partition ``cre_chan`` (173.232 x
38.88 um), two at each end of the strip, and twelve SRAM macros in the middle. Each
quadrant connects on the die edge beside its partition, the drain port leaves on the
east edge, and the core clock, the ring, the resets and the test ports enter on the west
edge.

The figures in these notes come from run 35, one ``make signoff`` from a clean checkout.
Pins, floorplan, keep-outs, power grid, scan chains and resets were read on its routed
databases, which the timing ECOs leave as they are. Clock arrivals, timing, IR and power
change with the ECO and sign-off. Where run 35 has given such a figure only on a layout
before its ECO, the figure is marked "run 35, before its ECO" (or "at the tree stage"
or "at global routing"), and sign-off will replace it. The design is not signed off
until run 35 passes sign-off at both levels. The open targets and faults are described
under Open items.

Timing is given at SS (0.63 V, 100 C) with 5% OCV unless another corner is named. The
top's timing rests on the partition's timing views and on the SRAMs' typical-only model,
so its figures are estimates. Flat figures use the netlists of both levels but the same
SRAM model. Figures marked "flow extraction" were read on the named layout with the
parasitics of the flow. Sign-off extracts afresh and can differ from them by a few ps.
``make measure`` has not yet run on run 35. Its scripts (``flow/measure``) were run on
the layouts before their ECOs, and the level and flat figures below come from them. The
mean arrivals, the arrivals at the partition pins and the top's port slacks were read
with the timer on the same layouts and the committed constraints.

Floorplan and pins
------------------

The partitions stand 1.08 um inside the south edge and 1.04 um inside the north edge,
with a 10.3 um channel between the two of a column. Their orientations turn every
partition's quadrant edge towards the die edge and its core-side edge towards the
middle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Quadrant
     - Origin (um)
     - Orientation
   * - ``u_ch0``
     - 0, north-west
     - 1.104, 50.256
     - N
   * - ``u_ch1``
     - 1, north-east
     - 366.792, 50.256
     - MY
   * - ``u_ch2``
     - 2, south-west
     - 1.104, 1.080
     - MX
   * - ``u_ch3``
     - 3, south-east
     - 366.792, 1.080
     - R180

The eight ``fakeram_256x64`` snapshot banks form a row along the north edge from x =
179.66 to 361.42 um, and the four ``fakeram7_128x64`` log banks a row along the south
edge from x = 225.10 to 315.98 um. The west channel (y = 39.96 to 50.26 um) holds the
west-edge pins.

The drain's read end is placed in a region at the east end of the middle, x = 317.98 to
364.79 um and y = 0.54 to 45.14 um, between the log banks and ``u_ch3`` and below the
snapshot banks (``top_drain_region.tcl``). Its 131 output registers (``drn_data``,
``drn_chan``, ``drn_kind``) stand at x = 360.1 to 362.1 um, with its output-valid
register and the register that takes ``drn_ready`` beside them at x = 359.8 and 359.0
um. Each ``drn_*`` output is driven by its own ``BUFx16f_ASAP7_75t_SL`` at the region's
east edge, about 175 um from the east-edge pins, and ``drn_ready`` drives one at the
east end of the channel between ``u_ch1`` and ``u_ch3``, about 25 um from its pin. The
wire between each port and its driver is kept from repair.

Top-level pins
^^^^^^^^^^^^^^

``top_pins.tcl`` confines each group of pins to a region, and the pin placer chooses the
positions within it. Pins stand at least two routing tracks apart, which is 0.096 um on
M4 and M5 and 0.128 um on M6 and M7. A pin is 0.024 x 0.084 um on M4 and M5 and 0.032 x
0.069 um on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and extent
     - Layers
   * - quadrant 0
     - ``ch0_*`` (38), ``ech_clk_0``, ``ech_rst_n_0``
     - north, x = 35.2 to 173.6 um, above ``u_ch0``
     - M5 (20), M7 (20)
   * - quadrant 1
     - ``ch1_*``, ``ech_clk_1``, ``ech_rst_n_1``
     - north, x = 390.3 to 506.0 um, above ``u_ch1``
     - M5 (12), M7 (28)
   * - quadrant 2
     - ``ch2_*``, ``ech_clk_2``, ``ech_rst_n_2``
     - south, x = 35.2 to 150.8 um, below ``u_ch2``
     - M5 (12), M7 (28)
   * - quadrant 3
     - ``ch3_*``, ``ech_clk_3``, ``ech_rst_n_3``
     - south, x = 366.8 to 506.0 um, below ``u_ch3``
     - M5 (20), M7 (20)
   * - drain
     - ``drn_*`` (133)
     - east, y = 1.1 to 45.0 um
     - M4 (74), M6 (59)
   * - core clock and reset
     - ``core_clk`` (y = 50.22 um), ``core_rst_n`` (y = 50.12 um)
     - west
     - M4
   * - ring
     - ``ring_i_*``, ``ring_o_*``, ``ring_clk`` (y = 50.03 um), ``ring_rst_n`` (22)
     - west, y = 40.0 to 50.0 um
     - M4
   * - test
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]`` (81)
     - west, y = 40.9 to 50.2 um
     - M4 (48), M6 (33)

Each ``ech_clk_N`` pin stands on the die edge within 0.05 um of the x position of its
partition's ``ech_clk`` pin. That pin lies at x = 150.876 um in quadrants 0 and 2 and
390.252 um in quadrants 1 and 3, and the top's pins, on the nearest track of each edge, at
150.924 um (``ech_clk_0``), 150.828 um (``ech_clk_2``) and 390.252 um (``ech_clk_1``,
``ech_clk_3``), as read from run 38's top. Every other port of both levels meets a buffer first,
and ``ech_clk_N`` runs straight to the partition pin.

Partition pins
^^^^^^^^^^^^^^

``chan_pins.tcl`` puts the quadrant pins on the partition's north edge and every other
pin on its east edge, in the partition's own frame.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and extent
     - Layer
   * - quadrant
     - ``q_*`` (38), ``ech_clk``, ``ech_rst_n``
     - north, x = 34.1 to 149.8 um
     - M5
   * - core side
     - ``c_*`` (151)
     - east, y = 1.3 to 38.0 um
     - M4
   * - core clock and reset
     - ``core_clk`` (y = 4.62 um), ``core_rst_n`` (y = 11.82 um)
     - east
     - M4
   * - ring
     - ``ring_i_*``, ``ring_o_*``, ``ring_clk``, ``ring_rst_n`` (22)
     - east, y = 0.8 to 4.4 um
     - M4
   * - test
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]`` (17)
     - east, y = 4.3 to 35.9 um
     - M4

The supply pins are the partition's M5 straps, described under Power.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Top port
     - Partition port
     - Period
     - Setup, hold uncertainty
     - Mode
   * - ``core_clk``
     - ``core_clk``
     - ``core_clk``
     - 1.000 ns
     - 30 ps, 8 ps
     - func
   * - ``ech_clk_0`` to ``ech_clk_3``
     - ``ech_clk_N``
     - ``ech_clk`` (SDC name ``ech_clk``)
     - 1.250 ns
     - 40 ps, 8 ps
     - func
   * - ``ring_clk``
     - ``ring_clk``
     - ``ring_clk``
     - 10.0 ns
     - 300 ps, 8 ps
     - func
   * - ``scan_clk``
     - every clock port
     - every clock port (SDC names ``scan_clk`` on ``ech_clk``, ``scan_clk_core`` and
       ``scan_clk_ring``)
     - 10.0 ns
     - 300 ps, 8 ps
     - shift

The functional clocks are asynchronous to each other. The constraints assume a
``BUFx8_ASAP7_75t_R`` driving each clock port.

Source latency and budget reference
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each clock is defined at its port with the port's edge at time zero, and in func neither
level sets a source latency. The port budgets, however, count from the mean arrival of
the clock at the registers of the level, which the SDC finds on the built tree
(``at_mean_arrival``, a procedure that sign-off provides to the SDC). The neighbour's
launch or capture edge is therefore assumed to coincide with that mean arrival, not with
the edge at the port. For the top's budgets to hold as written, the chip's clock network
must deliver the block's clock ports earlier than the neighbour's registers by the top's
figures below. The partition's figures are the references of its own budgets. All of
them are run 35, before its ECO, flow extraction.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mean arrival, SS
     - TT
     - FF
   * - ``cre_top``
     - ``core_clk``
     - 329.0 ps
     - 270.6 ps
     - 240.4 ps
   * - ``cre_top``
     - ``ring_clk``
     - 194.7 ps
     - 152.7 ps
     - 129.9 ps
   * - ``cre_top``
     - ``scan_clk`` (shift)
     - 307.7 ps
     - 251.5 ps
     - 222.2 ps
   * - ``cre_top``
     - ``ech_clk_N``
     - 0 (port edge)
     - 0
     - 0
   * - ``cre_chan``
     - ``core_clk``
     - 165.2 ps
     - 121.6 ps
     - 97.2 ps
   * - ``cre_chan``
     - ``ech_clk``
     - 237.6 ps
     - 176.2 ps
     - 142.0 ps
   * - ``cre_chan``
     - ``ring_clk``
     - 148.2 ps
     - 109.6 ps
     - 88.5 ps

The mean is taken midway between the early and the late arrival of each register. In
shift the timer passes no clock through a clock gate whose test enable is held at 1, so
the top's ``scan_clk`` mean counts only the registers that no clock gate drives.

The top has no register on ``ech_clk_N``, so the quadrant budgets count from the edge at
the ``ech_clk_N`` port. The latency inside the partition enters those paths through the
setup, hold and clock-to-output arcs of its timing view. A delay added in front of the
partition's ``ech_clk`` pin therefore moves the timing of every quadrant port of that
channel by the same amount.

Distribution in the top
^^^^^^^^^^^^^^^^^^^^^^^

``core_clk`` is distributed by a trunk that the flow builds itself (``top_trunk.tcl``)
in place of the tree builder. Stages of ``BUFx24_ASAP7_75t_SL`` stand every 95 um along
the middle of the die from the west port to x = 381.1 um, and an express chain beside
them takes no load before the drain's column. Taps (``BUFx16f_ASAP7_75t_SL``) hang from
the stages through ribs of at most eight taps. Each clock gate drives its registers
through ``BUFx12_ASAP7_75t_SL`` leaves, and the ungated registers hang from the taps in
leaves of at most 12. The clock gates are split to at most 16 registers
(``gate_split.tcl``) and are SLVT like the buffers. ``top_trunk_balance.tcl`` then adds
``BUFx12_ASAP7_75t_SL`` delay stages until every branch reaches the latest, and gives
each SRAM clock pin a chain of the same buffers from a trunk stage.

The partitions' ``core_clk`` pins tap the trunk stage nearest each column of partitions
through one buffer. Their ``ring_clk`` pins are fed from the port by a separate chain
(``partition_feed.tcl``) with repeaters at most 45 um apart, while the top's own
``ring_clk`` registers get a tree from the tree builder. ``partition_balance.tcl`` then
puts ``BUFx2_ASAP7_75t_R`` delays in front of any partition clock pin whose flops would
arrive more than 10 ps before the latest partition's flops or the top's mean, which in
run 35 are the pins of the west partitions. Each ``ech_clk_N`` runs from its port
straight to its partition's pin.

In run 35 at the tree stage, the trunk has 5 stages, 72 taps on 10 ribs and 730 leaves
under the clock gates. Balancing added 499 delay buffers and left the branches at 325.4
to 355.5 ps on placement estimates, and the partition balance added 9 buffers.

The late arrival at each partition clock pin is given below (run 35, before its ECO,
flow extraction, SS / FF). In shift every port carries ``scan_clk`` through the same
buffers, and the arrivals are the same.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
   * - ``core_clk``
     - 239.2 / 156.4 ps
     - 272.9 / 205.8 ps
     - 238.2 / 156.3 ps
     - 273.4 / 206.2 ps
   * - ``ring_clk``
     - 308.4 / 182.1 ps
     - 355.5 / 237.0 ps
     - 338.5 / 196.8 ps
     - 356.0 / 237.4 ps
   * - ``ech_clk``
     - 12.6 / 6.2 ps
     - 12.3 / 5.8 ps
     - 12.7 / 6.3 ps
     - 12.3 / 5.9 ps

Shift arrival budget
^^^^^^^^^^^^^^^^^^^^

The partition's func constraints define its three clocks at its pins with no latency. In
func this does not matter, because every path between two of its clocks is a crossing
bounded by ``set_max_delay -ignore_clock_latency`` with no hold check. In shift all
three pins carry ``scan_clk``, and the paths between the partition's ``ech_clk``
registers and its ``core_clk`` and ``ring_clk`` registers are timed for hold. The
partition's shift constraints therefore clock its ``core_clk`` and ``ring_clk`` pins
with ``scan_clk_core`` and ``scan_clk_ring``, whose source latencies state how much
later than ``ech_clk`` the top delivers those pins, and the partition's hold repair
works against them. The top must keep these latencies as a budget. The table gives the
budget and run 35's difference between the late arrivals at the two pins (before its
ECO, flow extraction).

.. list-table::
   :header-rows: 1

   * - Pin later than ``ech_clk``
     - Corner
     - Budget
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
   * - ``core_clk``
     - SS
     - 260 ps
     - 226.6 ps
     - 260.6 ps
     - 225.5 ps
     - 261.1 ps
   * - ``core_clk``
     - TT
     - 210 ps
     - 176.6 ps
     - 221.1 ps
     - 176.1 ps
     - 221.4 ps
   * - ``core_clk``
     - FF
     - 170 ps
     - 150.2 ps
     - 200.0 ps
     - 150.0 ps
     - 200.3 ps
   * - ``ring_clk``
     - SS
     - 370 ps
     - 295.8 ps
     - 343.2 ps
     - 325.8 ps
     - 343.7 ps
   * - ``ring_clk``
     - TT
     - 290 ps
     - 218.5 ps
     - 270.9 ps
     - 238.8 ps
     - 271.2 ps
   * - ``ring_clk``
     - FF
     - 230 ps
     - 175.9 ps
     - 231.2 ps
     - 190.5 ps
     - 231.5 ps

The east partitions' pins arrive over the budget at every corner but SS for
``ring_clk``, by up to 30.3 ps at FF, because the trunk's wires slow down less than its
cells from FF to SS. From commit d6825bd the budget is 275, 235 and 215 ps for
``core_clk`` and 370, 290 and 245 ps for ``ring_clk`` at SS, TT and FF, at least 13 ps
above run 35's delivery; run 35's partition was built with the budget in the table,
and the next run builds both levels with the new one.

A pin that arrives later than its budget takes the difference from the hold margin of
the paths from the ``ech_clk`` registers into that domain, and a pin that arrives
earlier takes it from the paths in the other direction. Flat timing in shift judges the
result, as described under Open items.

Insertion delay and skew
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - insertion delay within ``cre_chan`` (core, ech, ring)
     - 350 ps
     - 183.8, 274.9, 173.6 ps
     - 35, before its ECO
   * - skew within ``cre_chan`` (core, ech, ring)
     - 80 ps
     - 15.3, 35.4, 23.6 ps
     - 35, before its ECO
   * - insertion delay within ``cre_top`` (core, ring)
     - 350 ps
     - 382.6 ps (missed), 242.3 ps
     - 35, before its ECO
   * - skew within ``cre_top`` (core, ring)
     - 80 ps
     - 65.5, 40.8 ps
     - 35, before its ECO
   * - top port to partition flops, insertion (core, ech, ring)
     - 595 ps
     - 453.1, 275.8, 519.7 ps
     - 35, before its ECO, flat
   * - top port to partition flops, skew (core, ech, ring)
     - 100 ps
     - 41.0, 35.4, 59.1 ps
     - 35, before its ECO, flat

All of these are flow extraction. The top's ``core_clk`` registers see 317.1 to 382.6 ps
(run 35, before its ECO), 329.1 to 377.0 ps at the tree stage on placement estimates and
326.5 to 381.8 ps at global routing.

Skew schedule
^^^^^^^^^^^^^

The only intentional offset is at the top. The clock pins of the twelve SRAMs
(``*/u_ram/clk``) are scheduled 100 ps before the mean of the top's ``core_clk``
registers, which covers the SRAM input hold and gives the read path its time. The
trunk's balance step builds this offset with the SRAM chains, so the flow's separate
schedule step is skipped. The offset reached is -97.0 ps (run 35, before its ECO, flow
extraction). ``flow/skew_schedule.csv`` holds the row with its reason and paths, and the
partition has none.

Resets
------

Each clock domain has an active-low reset port, which reaches its domain through a
two-flop ``DFFASRHQNx1`` synchroniser.

.. list-table::
   :header-rows: 1

   * - Top port
     - Partition port
     - Domain
   * - ``core_rst_n``
     - ``core_rst_n`` of every partition
     - ``core_clk``
   * - ``ech_rst_n_N``
     - ``ech_rst_n`` of ``u_chN``
     - ``ech_clk_N``
   * - ``ring_rst_n``
     - ``ring_rst_n`` of every partition
     - ``ring_clk``

Each reset's shortest low time, what it clears, the order in which a channel leaves
reset and the behaviour at the ports are specified in the interface specification,
sections Clocks and resets and Resets in traffic. The testbench runs each reset alone in
mid-traffic and all of them together.

The reset ports are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
(``core_rst_n``, ``ech_rst_n_N``) and 10 ns (``ring_rst_n``) from the port, with no hold
check. The worst recovery slack is +552.1 ps, from ``core_rst_n`` into the top's
``core_clk`` synchroniser of channel 1 (``u_reset/g_chan[1].u_sync``, run 35, before its
ECO, flow extraction).

Port budgets
------------

Top level
^^^^^^^^^

These budgets are what the top assumes of the chip. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. Every minimum delay is 0. The slack
columns are run 35's worst before its ECO at SS (setup) and FF (hold), flow extraction,
timed on the partition's routed views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside
     - Counted from
     - Setup slack
     - Hold slack
   * - ``chN_chain*``, ``chN_beat*`` in
     - ``ech_clk_N``
     - 500 ps
     - port edge
     - +465.1 ps
     - +8.0 ps
   * - ``chN_snap_req`` out
     - ``ech_clk_N``
     - 500 ps
     - port edge
     - +31.9 ps
     - +324.6 ps
   * - ``drn_data``, ``drn_chan``, ``drn_kind`` out
     - ``core_clk``
     - 550 ps
     - mean arrival
     - +23.5 ps
     - +86.5 ps
   * - ``drn_valid`` out
     - ``core_clk``
     - 550 ps
     - mean arrival
     - +131.7 ps
     - +168.8 ps
   * - ``drn_ready`` in
     - ``core_clk``
     - 500 ps
     - mean arrival
     - +131.2 ps
     - +119.6 ps
   * - ``ring_i_*`` in
     - ``ring_clk``
     - 4.0 ns
     - mean arrival
     - +5496.3 ps
     - +36.9 ps
   * - ``ring_o_*`` out
     - ``ring_clk``
     - 4.0 ns
     - mean arrival
     - +5358.0 ps
     - +102.9 ps
   * - ``scan_in`` in, func
     - the chain's clock
     - 500 ps (4.0 ns on ``ring_clk``)
     - mean arrival or port edge
     - +72.4 ps
     - -12.3 ps
   * - ``scan_out`` out, func
     - the chain's clock
     - 500 ps (4.0 ns on ``ring_clk``)
     - mean arrival or port edge
     - +8.6 ps
     - +111.2 ps

``drn_valid`` is not driven by a register of its own. It is the AND of the output-valid
register and the registered ``drn_ready``. A copy of that gate beside the region's east
edge drives the port alone, while the original gate feeds the drain's credit and output
logic. The drain data and the valid follow the ready latency of one cycle given in the
interface specification, section Drain port.

``scan_en`` has 100 ps outside on every functional clock. Its setup is not timed,
because it changes only while the clocks are stopped, and sign-off holds it at 0 in func
and at 1 in shift. In shift every data and scan port has 4.0 ns outside on ``scan_clk``.

Partition
^^^^^^^^^

The partition's budgets are what it assumes of the top around it. They count from the
partition's mean arrival (see above). Its inputs are driven by a
``BUFx4_ASAP7_75t_R``, and its outputs load 4 fF (``q_snap_req``, ``scan_out``) or 10 fF
(``c_*``, ``ring_o_*``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside
     - Basis
   * - ``q_chain*``, ``q_beat*`` in
     - ``ech_clk``
     - 560 ps
     - the quadrant's 500 ps and 60 ps for the top's port buffer and route
   * - ``q_snap_req`` out
     - ``ech_clk``
     - 560 ps and the partition's mean ``ech_clk`` arrival (250.7 ps at SS, run 37)
     - as above, counted from the partition pin, because the top clocks ``ech_clk_N``
       straight to that pin and times its port from there
   * - ``c_data``, ``c_kind``, ``c_epoch``, ``c_eos``, ``c_vld`` out
     - ``core_clk``
     - 650 ps
     - the top's wires to the ingress and the scheduler
   * - ``c_rdy``, ``c_snap_rptr``, ``c_log_rptr`` in
     - ``core_clk``
     - 650 ps
     - as above, and the read pointers meet only ``ech_clk`` synchronisers, bounded at
       1.0 ns
   * - ``ring_i_*`` in, ``ring_o_*`` out
     - ``ring_clk``
     - 4.0 ns
     - the ring budget of every stop
   * - ``scan_en`` in
     - every functional clock
     - 450 ps
     - the top's 100 ps and 350 ps for its buffered route to the far partitions
   * - ``scan_in[5:0]``, ``scan_out[5:0]``
     - ``ech_clk``
     - 500 ps
     - the top's scan port budget
   * - ``scan_in[6]``, ``scan_out[6]``
     - ``core_clk``
     - 500 ps
     - the top's scan port budget
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``ring_clk``
     - 4.0 ns
     - the top's scan port budget

In shift every data and scan port has 4.0 ns outside, on the scan clock of its side
(``scan_clk`` for the quadrant side and ``scan_in[5:0]``, ``scan_clk_core`` for the core
side and bit 6, ``scan_clk_ring`` for the ring and bit 7). The top does not check these
budgets as such, because it times the partitions through their views. Flat timing of
both levels checks them together, with the results given under Open items. The
core-side handshake (``c_rdy`` acting two cycles later, Gray read pointers) is specified
in the interface specification, section Partition core-side interface.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The partition's supply pins are its M5
straps, which the top reaches from its M6 straps. The top's supply pins are its M7
straps, which cover the whole die.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch of each rail
     - Use
   * - both
     - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the rows
   * - ``cre_chan``
     - M5
     - 0.12 um
     - 2.976 um
     - straps over the whole outline, which are also the supply pins
   * - ``cre_top``
     - M5
     - 0.12 um
     - 2.976 um
     - straps between the macros, joining the rails to M6
   * - ``cre_top``
     - M5 over the SRAMs
     - 0.408 um
     - 2.976 um
     - straps across the SRAMs' M4 supply pins
   * - ``cre_top``
     - M6
     - 0.288 um
     - 2.7 um
     - straps over the whole die, joined to the partitions' M5 pins
   * - ``cre_top``
     - M7
     - 0.544 um
     - 2.7 um
     - straps over the whole die, which are also the supply pins

The IR-drop check assumes supply bumps in a checkerboard of ``VDD`` and ``VSS``, 21.6 um
apart along the die in two rows at y = 22.5 and 67.5 um. Each rail has a bump every
43.2 um, 25 in all. The first ``VDD`` bump of the south row is at x = 10.8 um and the
first ``VSS`` bump at x = 32.4 um, and the north row is shifted by 21.6 um. Each bump's
16 um pad lands on the M7 straps of its rail beneath it, and the check feeds those
straps every 2 um along the pad (1,000 points of each rail). ``bump_sources.py`` writes
these points into the top's sign-off configuration from the final DEF, and run 35's DEF
gives the points that the configuration holds. A different bump map needs the check to
be run again with its positions. A partition is fed at its M5 supply pins.

The 3% static drop of each rail is shared out between the levels, since their drops
add. The check runs at TT, with 4.0 mW for each ``fakeram_256x64``, 2.5 mW for each
``fakeram7_128x64`` and the power of each partition. Run 35 has not measured the drop
yet, because the check runs at sign-off after the ECOs. The figures below are therefore
those of the last layouts that sign-off judged (runs 19 and 29), and run 35's will
replace them.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - ``VDD``
     - ``VSS``
     - Power at TT
     - Run
   * - ``cre_chan``
     - 1.0%
     - 0.09%
     - 0.09%
     - 6.56 mW
     - 19
   * - ``cre_top``
     - 2.0%
     - 0.92% (6.47 mV, snapshot pair 3)
     - 1.20% (8.37 mV, log pair 0)
     - 111.7 mW, partitions and SRAMs included
     - 29

Test
----

Every flop is a scan flop except the reset synchronisers. The flops are stitched after
global placement (``scan_stitch.tcl``) by location, each chain within one clock domain,
and the chains are cut to equal lengths within a domain. The top's chains take the flops
behind one clock gate at a time, in runs from west to east. Each partition chain runs
out from the partition's east edge and back, so both of its ends lie near the scan pins.
A synchroniser's first stage never ends a chain. Each hop runs from ``QN`` to ``SI``, so
a chain of odd length delivers the complement of its input at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Top chain (``scan_in``, ``scan_out`` bit)
     - Level
     - Domain in func
     - Flops in each
     - Odd length
   * - 0 to 6
     - ``cre_top``
     - ``core_clk``
     - 1,044 or 1,045
     - 1, 2, 4, 5, 6
   * - 7
     - ``cre_top``
     - ``ring_clk``
     - 192
     -
   * - 8N+8 to 8N+13
     - ``u_chN`` chains 0 to 5
     - ``ech_clk_N``
     - 902 or 903
     - 8N+10, 8N+13
   * - 8N+14
     - ``u_chN`` chain 6
     - ``core_clk``
     - 225
     - 8N+14
   * - 8N+15
     - ``u_chN`` chain 7
     - ``ring_clk``
     - 244
     -

The 40 chains hold 31,037 flops, and the longest has 1,045. In shift the test controller
drives ``scan_clk`` onto every clock port at once and holds ``scan_en`` at 1, which
selects ``SI`` in every scan flop and opens every clock gate through its ``SE`` pin.
``scan_en`` changes only while the clocks are stopped, and it is held at 0 in func. The
shift simulation (``make scan``) holds every reset port high and shifts every chain. Its
script, run on run 35's routed netlists before their ECOs, shifts 1,173 cycles through
all 40 chains of the top and 1,031 through the 8 chains of the partition alone, and both
pass.
At the top's own level, on the partition's views, shift timing meets setup and hold at
SS and FF (worst hold +2.5 ps at FF, run 35, before its ECO, flow extraction). The
partition's own shift timing has not been read on run 35, and flat shift timing is given
under Open items.

Obstructions and keep-outs
--------------------------

.. list-table::
   :header-rows: 1

   * - Object
     - Rule
     - Set by
   * - every SRAM and every partition in the top
     - 2 um placement keep-out around the macro
     - ``top_keepouts.tcl``, ``MACRO_ROWS_HALO_X/Y``
   * - every partition in the top
     - routing obstructions on M1, M2 and M3 over the whole outline
     - ``top_keepouts.tcl``
   * - ``cre_chan`` abstract
     - M1 to M5 obstructed over the whole outline (0 0 173.232 38.88 um)
     - ``abstract.tcl``
   * - SRAMs
     - M1 to M4 obstructed by their LEF
     - the kit
   * - ``cre_top`` abstract
     - M1 to M7 obstructed over the whole outline
     - ``abstract.tcl``

The abstract writer's own obstructions follow the routed wires, so they differ between
global and detailed routing. ``abstract.tcl`` therefore widens every obstruction of a
LEF to the whole outline, so that the partition's LEF at global routing and after
detailed routing is the same (as it is in run 35) and the top placed on the first is
routed on the second. The partition's signal pins lie inside that box on its east edge
(M4) and north edge (M5). The top's own M1 to M3 obstructions over each partition
repeat part of this. The top routes over a partition only on M6 and M7, and over the
SRAMs on M5 to M7. The partition routes on M2 to M5 and the top on M2 to M7. The chip
can route over the block only above M7.

Hand-off views
--------------

``make -C flow handoff RUN=N`` writes the hand-off of run N into ``build/flow/handoff/``
from the final layouts and from the outputs of sign-off and ``make measure``
(``flow/handoff.mk``). It stops unless the databases and GDS are those that sign-off
judged, and unless the partition views in the hand-off are those with which the top was
signed off. The folder is written whole beside the old one and then replaces it.
``MANIFEST.tsv`` lists every file with its size, SHA-256, run and commit, and
``README.txt`` repeats the verdicts, the estimates and the open items. Before the top's
sign-off, a names step (``port_names.tcl``) renames any net that still carries a port's
name without being that port's net, and any port driver or port net named with a bus
index in brackets, and then writes the top's DEF, netlist and SPEF again, because the
netlist writer would give such a port two drivers and the timer cannot find such names
in a SPEF.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
     - What it leaves out
   * - GDS
     - the flow's final stream of each level. The top's GDS holds the partition's layout
       for its four instances.
     - the SRAMs, whose kit models have no layout, so the GDS refers to
       ``fakeram_256x64`` and ``fakeram7_128x64`` by name only
   * - LEF
     - ``write_abstract_lef -bloat_occupied_layers`` on the final layout, with every
       obstruction then widened to the outline (``abstract.tcl``)
     - everything inside the outline, which is obstructed as given above
   * - netlist
     - the final Verilog of each level, with the scan chains stitched. The top's netlist
       instantiates ``cre_chan`` and the SRAMs as cells.
     - the partition's contents (a separate netlist) and the SRAM models
   * - SPEF
     - the flow's extraction of each final layout
     - the partition's parasitics, which are in a separate file and go under each instance
       for flat timing (``read_spef -path``)
   * - Liberty slow, typical, fast
     - ``write_timing_model`` on the final layout with its SPEF and the level's func
       constraints, one corner to a session (``abstract.tcl``), because with several
       corners loaded every view would get the slow clock-to-output. The top's views are
       written against the partition's views in the hand-off.
     - internal paths and clock crossings, the shift mode, and any dependence of setup
       and hold on the input slew (single values). The SRAM arcs in the top's views rest
       on the one typical SRAM view with a 10% derate. For ``ech_clk_N`` the top's
       clock-tree figures end at the partition pin (about 12 ps at SS), so the
       figures inside the partition must be added.
   * - SDC, func, and shift at SS, TT and FF
     - written by the timer (``handoff_sdc.tcl``) from the committed constraints on the
       final layout with its SPEF, as sign-off reads them (``scan_en`` held, clocks
       propagated), then read back and compared (``handoff_readback.tcl``). Port delays
       count from a register clock pin near the mean arrival (``-reference_pin``). The
       shift constraints come in one file per corner (``LEVEL.shift.SS.sdc``,
       ``LEVEL.shift.TT.sdc``, ``LEVEL.shift.FF.sdc``), each written with that corner
       selected, because the partition's shift budgets for ``core_clk`` and ``ring_clk``
       after ``ech_clk`` differ by corner (275 and 370 ps at SS, 235 and 290 ps at TT, 215
       and 245 ps at FF). The top's delivery of those clocks at each corner must stay
       within that corner's file.
     - nothing of the level itself, but each file needs its level's netlist. The top's
       SDC sees the partitions' internal crossings only through their views, and flat
       timing adds them for each copy (``flow/measure/partition_crossings.sdc``).
   * - ``skew_schedule.csv``
     - the committed table with the offset reached at SS on the final layout and the
       worst hold slack at the inputs that it moves, in both modes at SS and FF
     -
   * - ``timing/``, ``flat_timing.txt``
     - sign-off's worst setup and hold paths of each mode and corner with a summary, and
       the flat timing of both levels from ``make measure``
     -
   * - ``ir.txt``, ``power.txt``
     - sign-off's static drop of each rail with its feed points, and the power on the
       bench's workload with the SRAM figures that were added
     -

Open items
----------

The top's ``core_clk`` insertion delay is 382.6 ps against 350 ps (run 35, before its
ECO, flow extraction). The drain's read end, at the east end of the middle region,
stands about 360 um from the west-edge root. The insertion from the top's port to the
partitions' flops (453.1 ps against 595 ps) is met, and the drain budgets count from the
mean arrival of 329.0 ps.

Flat timing in shift misses hold at FF by up to 39.2 ps on 252 endpoints (run 35, before
its ECO, flat). Of these, 242 lie in ``u_ch1`` and ``u_ch3`` on paths from ``ech_clk``
registers into ``core_clk`` and ``ring_clk`` registers, most of them (226) from the FIFO
entries into the read data register (worst ``u_ch3/u_xfifo/g_entry[5].word[47]`` into
``u_ch3/u_xfifo/rd_data[47]``). The ``core_clk`` pins of these two partitions arrive
200.0 and 200.3 ps after their ``ech_clk`` pins at FF, which is 30 ps over the shift
budget of 170 ps, and 0.6 and 1.1 ps over the budget at SS. Their ``ring_clk`` pins are
1.2 and 1.5 ps over the budget at FF. The budget of commit d6825bd covers these arrivals.
The scan paths themselves hold at FF (+2.1 ps into the scan inputs), and at SS every
register path holds (+11.0 ps), so shifting is not affected. The failing paths count in
a capture cycle that pulses the quadrant clock together with the core clock. Until this
is closed, pattern generation can mask the values captured in those registers, or pulse
the ``ech_clk_N`` ports in a separate capture cycle. The other 10 endpoints miss by at
most 5.6 ps on the top's own paths and from its ring stop into that of ``u_ch0``, except
``scan_in[0]`` (22.1 ps), whose flat budget counts from a mean arrival over the
partitions' registers as well.

Flat timing in func misses setup by 4.8 ps inside ``u_ch2`` (``u_xfifo/rd_addr[1]`` into
``u_xfifo/rd_data[51]``), a path of the partition's layout before its ECO. It misses
hold at the ``ring_o_*`` outputs by 36.4 ps at SS and 20.3 ps at FF (run 35, before its
ECO, flat). In flat timing the ``ring_clk`` mean arrival counts the partitions' ring
registers as well, which arrive up to 519.7 ps after the port, so the outputs' hold
reference moves later. At the top's own level these outputs hold by +102.9 ps at FF.

Before its ECO, the top misses hold at FF by 12.3 ps at ``scan_in[31]`` (into
``u_ch2/scan_in[7]``), and its thinnest setup margins are +8.6 ps at ``scan_out[18]``,
+23.5 ps at ``drn_data[22]`` and +31.9 ps at ``ch3_snap_req`` (run 35, flow extraction).

Run 35 has not yet measured the static IR drop or the power, so the Power section gives
those of runs 19 and 29.
