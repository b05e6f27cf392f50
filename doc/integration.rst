Tonasket-CRE integration notes
==============================

``cre_top`` is a 541.08 x 90.18 um strip that stands between two rows of emulation
quadrants. It holds four copies of the channel partition ``cre_chan`` (173.232 x
38.88 um), two at each end of the strip, and twelve SRAM macros in the middle. Each
quadrant connects on the die edge beside its partition, the drain port leaves on the
east edge, and the core clock, the ring, the resets and the test ports enter on the west
edge. The block is handed over from the signed-off layouts of run 19 (``cre_chan``) and
run 29 (``cre_top``, built on run 19's partition). Both runs gave SIGNOFF PASS. Two
targets of the top remain open, as described under Open items.

Timing is given at SS (0.63 V, 100 C) with 5% OCV unless another corner is named. The
top's timing rests on the partition's timing views and on the SRAMs' typical-only model,
so its figures are estimates. Flat figures use the netlists of both levels but the same
SRAM model. Figures marked "flow extraction" were read on the layout of the named run
with the parasitics of the flow. Sign-off extracts afresh and can differ from them by a
few ps.

Floorplan and pins
------------------

The partitions stand 1.08 um inside the north and south edges, with a 10.3 um channel
between the two of a column. Their orientations turn every partition's quadrant edge
towards the die edge and its core-side edge towards the middle.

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

The eight ``fakeram_256x64`` snapshot banks form a row along the north edge from
x = 179.66 to 361.42 um, and the four ``fakeram7_128x64`` log banks a row along the south
edge from x = 225.10 to 315.98 um. The west channel (y = 39.96 to 50.26 um) holds the
west-edge pins. In the built layout the drain's 131 output registers (``drn_data``,
``drn_chan``, ``drn_kind``) stand in the east channel, nearly all of them within 66 um of
the east edge. Its output-valid register and the register that takes ``drn_ready`` stand
in the middle region at x = 325 um, about 216 um from the east-edge pins.

Top-level pins
^^^^^^^^^^^^^^

``top_pins.tcl`` confines each group of pins to a region, and the pin placer chooses the
positions within it. Pins stand at least two routing tracks apart, which is 0.096 um on
M4 and M5 and 0.128 um on M6 and M7. A pin is 0.024 x 0.084 um on M4 and M5 and 0.032 x
0.069 um on M6 and M7. The positions below are those of run 29.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge and extent
     - Layers
   * - quadrant 0
     - ``ch0_*`` (38), ``ech_clk_0``, ``ech_rst_n_0``
     - north, x = 35.2 to 150.9 um, above ``u_ch0``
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
     - east, y = 28.4 to 44.8 um
     - M4 (46), M6 (87)
   * - core clock and reset
     - ``core_clk`` (y = 50.22 um), ``core_rst_n``
     - west
     - M4
   * - ring
     - ``ring_i_*``, ``ring_o_*``, ``ring_clk`` (y = 50.03 um), ``ring_rst_n`` (22)
     - west, y = 40.0 to 50.0 um
     - M4
   * - test
     - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]`` (81)
     - west, y = 41.9 to 50.2 um
     - M4 (47), M6 (34)

Each ``ech_clk_N`` pin stands on the die edge directly over its partition's ``ech_clk``
pin (x = 150.9 um for quadrant 0, 150.8 um for quadrant 2 and 390.3 um for quadrants 1
and 3). Sign-off
found a buffer behind every port that switches (run 29).

Partition pins
^^^^^^^^^^^^^^

``chan_pins.tcl`` puts the quadrant pins on the partition's north edge and every other
pin on its east edge, in the partition's own frame. The positions are those of run 19.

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
     - every clock port
     - 10.0 ns
     - 300 ps, 8 ps
     - shift

The functional clocks are asynchronous to each other. The constraints assume a
``BUFx8_ASAP7_75t_R`` driving each clock port.

Source latency and budget reference
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Neither level sets a source latency. Each clock is defined at its port with the port's
edge at time zero. The port budgets, however, count from the mean arrival of the clock
at the registers of the level, which the SDC finds on the built tree
(``at_mean_arrival``, a procedure that sign-off provides to the SDC). The neighbour's
launch or capture edge is therefore assumed to coincide with that mean arrival, not with
the edge at the port. For the top's budgets to hold as written, the chip's clock network
must deliver the block's clock ports earlier than the neighbour's registers by the top's
figures below. The partition's figures are the references of its budgets, which the
top meets.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Mean arrival, SS
     - TT
     - FF
     - Source
   * - ``cre_top``
     - ``core_clk``
     - 420.8 ps
     - 330.4 ps
     - 282.1 ps
     - run 29, sign-off
   * - ``cre_top``
     - ``ring_clk``
     - 173.6 ps
     - 138.2 ps
     - 119.5 ps
     - run 29, sign-off
   * - ``cre_top``
     - ``scan_clk`` (shift)
     - 414.4 ps
     - 325.4 ps
     - 277.9 ps
     - run 29, sign-off
   * - ``cre_top``
     - ``ech_clk_N``
     - 0 (port edge)
     - 0
     - 0
     - no register of the top
   * - ``cre_chan``
     - ``core_clk``
     - 167.6 ps
     - not read
     - 98.3 ps
     - run 19, flow extraction
   * - ``cre_chan``
     - ``ech_clk``
     - 242.1 ps
     - not read
     - 144.6 ps
     - run 19, flow extraction
   * - ``cre_chan``
     - ``ring_clk``
     - 155.5 ps
     - not read
     - 91.7 ps
     - run 19, flow extraction

The top has no register on ``ech_clk_N``, so the quadrant budgets count from the edge at
the ``ech_clk_N`` port. The latency inside the partition enters those paths through the
setup, hold and clock-to-output arcs of its timing view. A delay added in front of the
partition's ``ech_clk`` pin therefore moves the timing of every quadrant port of that
channel by the same amount.

Distribution in the top
^^^^^^^^^^^^^^^^^^^^^^^

``core_clk`` is built by the flow's tree builder from the west port, with
``BUFx12_ASAP7_75t_SL`` buffers and SLVT clock gates. The SRAM clock pins are held out
of the tree and joined to the nearest ungated leaf afterwards (``top_pre_cts.tcl``,
``top_post_cts.tcl``). The partitions' ``core_clk`` and ``ring_clk`` pins are also held
out, and ``partition_feed.tcl`` feeds them from the port through a separate buffer
chain, with repeaters at most 45 um apart. Each ``ech_clk_N`` runs from its port
straight to its partition's pin. ``ring_clk`` is built by the tree builder.

The late arrival at each partition clock pin is given below (run 29, flow extraction,
SS / FF). In shift every port carries ``scan_clk`` and the arrivals are the same.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``u_ch0``
     - ``u_ch1``
     - ``u_ch2``
     - ``u_ch3``
   * - ``core_clk``
     - 293.1 / 183.4 ps
     - 354.7 / 239.6 ps
     - 292.4 / 182.4 ps
     - 356.1 / 240.9 ps
   * - ``ring_clk``
     - 294.1 / 181.3 ps
     - 360.5 / 242.4 ps
     - 293.0 / 180.3 ps
     - 361.9 / 243.6 ps
   * - ``ech_clk``
     - 13.3 / 6.5 ps
     - 12.9 / 6.1 ps
     - 13.4 / 6.6 ps
     - 12.9 / 6.1 ps

The partition's constraints define its three clocks at its pins with no latency, so they
assume that all three pins arrive together. In func this does not matter, because every
path between two of its clocks is a crossing bounded by ``set_max_delay
-ignore_clock_latency`` with no hold check. In shift it does, as described under Open
items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Result
     - Run
   * - insertion delay within ``cre_chan`` (core, ech, ring)
     - 350 ps
     - 186.0, 284.9, 172.9 ps
     - 19
   * - skew within ``cre_chan`` (core, ech, ring)
     - 80 ps
     - 15.3, 40.4, 11.2 ps
     - 19
   * - insertion delay within ``cre_top`` (core, ring)
     - 350 ps
     - 474.5 ps (missed), 193.7 ps
     - 29
   * - skew within ``cre_top`` (core, ring)
     - 80 ps
     - 55.5, 16.0 ps
     - 29
   * - top port to partition flops, insertion (core, ech, ring)
     - 595 ps
     - 537.5, 285.9, 524.2 ps
     - 29 with 19, flat
   * - top port to partition flops, skew (core, ech, ring)
     - 100 ps
     - 74.1, 40.4, 72.8 ps
     - 29 with 19, flat

The top's ``core_clk`` sinks see 344.9 to 474.5 ps (run 29, flow extraction for the
earliest).

Skew schedule
^^^^^^^^^^^^^

The only intentional offset is at the top. The clock pins of the twelve SRAMs
(``*/u_ram/clk``) are scheduled 100 ps before the mean of the top's ``core_clk``
registers, which covers the SRAM input hold and gives the read path its time. The
offset reached is -88.5 ps (run 29). ``flow/skew_schedule.csv`` holds the row with its
reason and paths, and the partition has none.

Resets
------

Each clock domain has an active-low reset port. A reset asserts at once through a
two-flop ``DFFASRHQNx1`` synchroniser, with the domain clock running or stopped. It is
released on the domain clock two edges after the port rises. The clock need not run
while the port is low.

.. list-table::
   :header-rows: 1

   * - Top port
     - Partition port
     - Domain
     - Shortest low time
     - Clears
   * - ``core_rst_n``
     - ``core_rst_n`` of every partition
     - ``core_clk``
     - 2 ns
     - every channel whole, the scheduler, the bank slices, the drain and its port, the
       top's registers
   * - ``ech_rst_n_N``
     - ``ech_rst_n`` of ``u_chN``
     - ``ech_clk_N``
     - 2.5 ns
     - channel N whole, in the partition and in the top
   * - ``ring_rst_n``
     - ``ring_rst_n`` of every partition
     - ``ring_clk``
     - 20 ns
     - every ring stop, the packets in flight, the ring side of every register handshake

The resets need no order. Each can be asserted and released alone, at any time, and the
testbench runs each alone in mid-traffic and all of them together. A channel leaves
reset only when both its quadrant side and its core side have left it. The partition's
core side also waits for the ``ech_clk`` reset release, carried to ``core_clk`` through
a synchroniser, so after a core reset with a stopped quadrant clock the channel's FIFO
stays closed until that clock has run. While the core reset is low, ring accesses to
every core and quadrant register return ``NOCLK``. The behaviour at the ports is
specified in the interface specification, sections Clocks and resets and Resets in
traffic.

The reset ports are bounded by ``set_max_delay -ignore_clock_latency`` of 1.0 ns
(``core_rst_n``, ``ech_rst_n_N``) and 10 ns (``ring_rst_n``) from the port, with no hold
check. The worst recovery slack is +569.6 ps, from ``core_rst_n`` into a channel's
core-side synchroniser (run 29).

Port budgets
------------

Top level
^^^^^^^^^

These budgets are what the top assumes of the chip. Inputs are driven by a
``BUFx4_ASAP7_75t_R`` and outputs load 10 fF. Every minimum delay is 0. The slack
columns are run 29's worst at SS (setup) and FF (hold), flow extraction.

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
     - +464.4 ps
     - +15.9 ps
   * - ``chN_snap_req`` out
     - ``ech_clk_N``
     - 500 ps
     - port edge
     - +89.6 ps
     - +287.5 ps
   * - ``drn_data``, ``drn_chan``, ``drn_kind`` out
     - ``core_clk``
     - 550 ps
     - mean arrival
     - +140.0 ps
     - +52.3 ps
   * - ``drn_valid`` out
     - ``core_clk``
     - 550 ps
     - mean arrival
     - +16.0 ps
     - +254.5 ps
   * - ``drn_ready`` in
     - ``core_clk``
     - 500 ps
     - mean arrival
     - +94.8 ps
     - +136.0 ps
   * - ``ring_i_*`` in
     - ``ring_clk``
     - 4.0 ns
     - mean arrival
     - +5504.8 ps
     - +23.4 ps
   * - ``ring_o_*`` out
     - ``ring_clk``
     - 4.0 ns
     - mean arrival
     - +5312.4 ps
     - +153.9 ps
   * - ``scan_in`` in, func
     - the chain's clock
     - 500 ps (4.0 ns on ``ring_clk``)
     - mean arrival or port edge
     - +67.6 ps
     - +12.6 ps
   * - ``scan_out`` out, func
     - the chain's clock
     - 500 ps (4.0 ns on ``ring_clk``)
     - mean arrival or port edge
     - +6.3 ps
     - +130.4 ps

``drn_valid`` is not driven by a register of its own. It is the AND of the output-valid
register and the registered ``drn_ready``, and the same net feeds the drain's credit and
output logic. Both registers stand in the middle region, so the port's wire runs about
216 um to the east edge. The drain data and the valid follow the ready latency of one
cycle given in the interface specification, section Drain port.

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
   * - ``q_chain*``, ``q_beat*`` in, ``q_snap_req`` out
     - ``ech_clk``
     - 560 ps
     - the quadrant's 500 ps and 60 ps for the top's port buffer and route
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

In shift every data and scan port has 4.0 ns outside on ``scan_clk``. The top does not
check these budgets as such, because it times the partitions through their views. Flat
timing of both levels together (``make measure``) meets func setup (+16.1 ps at SS) and
hold (+18.8 ps at SS, +4.9 ps at FF) with run 29 and run 19. The core-side handshake
(``c_rdy`` acting two cycles later, Gray read pointers) is specified in the interface
specification, section Partition core-side interface.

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
straps every 2 um along the pad (999 points of each rail). ``bump_sources.py`` writes
these points into the top's sign-off configuration from the final DEF. A different bump
map needs the check to be run again with its positions. A partition is fed at its M5
supply pins.

The 3% static drop of each rail is shared out between the levels, since their drops
add. The check runs at TT, with 4.0 mW for each ``fakeram_256x64``, 2.5 mW for each
``fakeram7_128x64`` and the power of each partition.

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

The 40 chains hold 31,037 flops, and the longest has 1,045. In shift the test
controller drives ``scan_clk`` onto every clock port at once and holds
``scan_en`` at 1, which selects ``SI`` in every scan flop and opens every clock gate
through its ``SE`` pin. ``scan_en`` changes only while the clocks are stopped, and it is
held at 0 in func. The shift simulation (``make scan``) holds every reset port high,
shifts 1,173 cycles through all 40 chains of the run 29 and run 19 netlists, and
passes. Shift timing at sign-off meets setup and hold at SS and FF at both levels (run
19, run 29).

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
     - M1 to M5 obstructed except a 0.54 um margin at its west end and 0.21 um along its
       south edge (own frame)
     - ``abstract.tcl``
   * - SRAMs
     - M1 to M4 obstructed by their LEF
     - the kit
   * - ``cre_top`` abstract
     - M1 to M7 obstructed over the whole outline
     - ``abstract.tcl``

The partition's abstract leaves a 0.21 um strip along its own south edge open, and for
``u_ch2`` and ``u_ch3`` that edge faces the channel. In run 11 the top's router ran M2
wires there that shorted to those of the partition, so the top obstructs M1 to M3 over
each whole partition. The top routes over a partition only on M6 and M7, and over the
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
``README.txt`` repeats the verdicts, the estimates and the open items.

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
     - ``write_abstract_lef -bloat_occupied_layers`` on the final layout
       (``abstract.tcl``)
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
   * - SDC, func and shift
     - written by the timer (``handoff_sdc.tcl``) from the committed constraints on the
       final layout with its SPEF, as sign-off reads them (``scan_en`` held, clocks
       propagated), then read back and compared (``handoff_readback.tcl``). Port delays
       count from a register clock pin near the mean arrival (``-reference_pin``).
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

The top's ``core_clk`` insertion delay is 474.5 ps against 350 ps (run 29). Three
attempts (the stock tree, the separate partition feed, SLVT buffers and clock gates) and
edits of the routed tree (run 28, 475.1 ps from 511.6 ps in run 26) left it above the
limit. A hand-built trunk was judged at the tree stage (run 30) and at global routing
(run 31, 353.1 to 482.2 ps on global-routing parasitics). It was not routed in detail,
and the flow keeps the tree builder. The drain stands 510 um from the west-edge root.
The insertion from the top's port to the partitions' flops (537.5 ps against 595 ps) is
met, and the drain budgets count from the mean arrival of 420.8 ps.

Flat hold in shift misses by -232.3 ps at SS and -180.6 ps at FF (run 29 with run 19).
Every failing path runs from a partition's ``ech_clk`` register into the data input of
one of its ``core_clk`` or ``ring_clk`` synchroniser first stages (worst
``u_ch3/u_xfifo/wr_gray[1]`` into ``u_ch3/u_xfifo/u_wr_gray_sync/meta[1]``). In shift
every clock port carries ``scan_clk``, and the top delivers the partitions' ``core_clk``
and ``ring_clk`` pins 280 to 350 ps after their ``ech_clk`` pins. The shift constraints
with which these partition layouts were built put no latency on the partition's clock
pins, so its hold repair does not see the difference. The committed shift constraints
now clock the partition's ``core_clk`` and ``ring_clk`` pins with separate clocks whose
source latencies are 260 and 370 ps at SS, so that its hold repair delays those inputs
(run 32). The top must keep these latencies as a budget. No layout has been built with
them yet. The scan paths themselves hold (+18.8 ps at SS, +5.4 ps at FF), so shifting is
not affected. The failing paths count in a capture cycle that pulses the quadrant clock
together with the core or ring clock. Until this is closed, pattern generation can mask
the captured values of those first stages, or pulse the ``ech_clk_N`` ports in a
separate capture cycle. Flat timing in func is met.

The signed-off layouts come from ECOs guided by hand (runs 15 to 19 for the partition,
runs 17 and 20 to 29 for the top), some of which name cells of that layout. The flow
now takes over each of those fixes and revises the floorplan and the clock tree (run
32), so ``make signoff`` gives a new layout, which replaces the one handed over only
once it passes sign-off.

Two margins are thin. The partition's func setup is +0.46 ps, on the ``c_log_rptr``
synchroniser inputs (run 19), and the top's is +6.0 ps at ``scan_out[38]`` (run 29).
