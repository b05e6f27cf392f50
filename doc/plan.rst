Tonasket-CRE design plan
========================

Tonasket-CRE is the checkpoint-and-replay capture engine of the emulator. Each of the
four quadrants feeds one channel partition (``cre_chan``), which turns shadow-chain bits
and input beats into CRC-protected records and hands them to ``core_clk`` through a flop
FIFO. The top level (``cre_top``) stages the records of all four channels in twelve SRAM
banks and drains them on one 128-bit port, with every snapshot ahead of the log records
stamped at or after it. The ports, records and registers are specified in the interface
specification.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Units
     - Instances
   * - ``cre_chan``
     - ``shr_rx``, ``idelta``, ``rpack``, ``snap_ctl``, ``xfifo``, ``ring_node``,
       ``chan_regs``, ``chan_reset``
     - ``u_ch0`` to ``u_ch3``, one hardened block placed four times
   * - ``cre_top``
     - ``ingress`` (4), ``bank_sched``, ``bank_slice`` (6), ``drain``, ``ring_node``,
       ``top_regs``, ``top_reset``, the staging store
     - one

The four partitions share one netlist and one layout. No parameter is overridden and no
logic differs between copies.

Channel partition
-----------------

Data path
^^^^^^^^^

``shr_rx`` shifts each of the 16 chains into a 64-bit lane register. When the 64th bit of
a row arrives, the 16 lane words move to a holding bank and leave one word per cycle in
lane order while the next row shifts in. The receiver tracks the shift length and counts
the discarded restarted shift. On a misplaced ``q_chain_first`` it aborts by shifting in
zero bits until the row count is complete.

``idelta`` assembles 16 beats into a vector, compares each beat with the same beat of the
previous vector, and writes the changed beats, packed, with the mask and the stamp into
one half of a double-buffered vector buffer. The key vector and the first vector after
reset are written whole. The 40-bit stamp counts complete vectors.

``rpack`` keeps two streams. Each has a residue register of up to seven 16-bit fields,
a merge of up to four new fields per cycle, and a CRC-32 that absorbs 16 to 64 bits per
cycle. A stream that fills a 128-bit word hands it to a one-word output register, and
the two output registers take turns into the FIFO. The log stream applies the admission
rule. It counts the fields it has committed and admits a vector only if the log queue,
read back through ``c_log_rptr``, has room for the vector and for closing its record.

``snap_ctl`` counts vectors since the last snapshot, checks the snapshot queue's room
through ``c_snap_rptr``, raises ``q_snap_req``, accepts ``q_beat_snap`` and keeps the
epoch.

``xfifo`` carries 133-bit words ``{data[127:0], kind[1:0], epoch[1:0], eos}`` from
``ech_clk`` to ``core_clk``. Its depth N (``FIFO_DEPTH``) can be 6 to 12 and is set to 6.
The pointers count through the 2N codes at the centre of a reflected Gray sequence of
``2^ceil(log2(2N))`` codes. In that sequence the codes at positions i and ``2^k-1-i``
differ only in the top bit, so every step, the wrap included, changes a single bit. The
read side holds the registered ``c_*`` outputs and registers ``c_rdy``.

Rates
^^^^^

At full rate every chain bit and every beat is valid, every group changes in every
vector, and snapshots are 256 bits long with an interval of 16 vectors. Each request then
falls due before the previous record is whole, so every request but the first is
deferred once and key vectors are 18 vectors apart. Nothing is lost. The bandwidth
figures that follow take 16 vectors between snapshots as a bound, so the drain's load
stays below them. A snapshot record is 4,192 bits per 256 ech cycles, or 4,224 bits
padded to whole words (16.5 bits a cycle). A full vector is 288 bits of log (tag and
stamp, mask and 16 beats). Between two snapshots the 16 vectors fill two records of 8,
each with its header, end tag and CRC, and the stream is padded at the snapshot, so they
take 4,864 bits, which is 304 bits a vector (19 bits a cycle against the 19.75 that the
plan of record budgets). Four channels at 800 MHz need at most 116 Gb/s, which is 0.91 of
the drain's 128 Gb/s. The FIFO write side takes one word per ech cycle and the read side
one per core cycle.

During a snapshot the log of its epoch waits in the log queue until the snapshot's last
word has left. That takes about 300 ech cycles, or 46 words of log, and with one vector
of room the log queue needs 49 of its 64 words.

Reset structure
^^^^^^^^^^^^^^^

``chan_reset`` holds one synchroniser of two ``DFFASRHQNx1`` cells for each domain. The
ech-domain synchroniser takes ``ech_rst_n & core_rst_n``, so either reset clears the
whole channel. The core-domain synchroniser takes the same inputs. Its output is also
held low by the ech-domain reset, brought to ``core_clk`` through a two-flop
synchroniser, so that the FIFO's read side cannot open before its write side has been
reset on a running ``ech_clk``. The ring domain takes ``ring_rst_n`` alone. Each
register handshake is reset from the ring and from its target domain. After a ring
reset the handshake raises its held data once more, marked as a no-op, and takes no
new access until the target has answered that round. A request that a stopped target
kept in its synchroniser through the reset therefore captures data that have not
changed since it rose.

In the top, ``top_reset`` gives the core-side state of channel N a reset of
``core_rst_n & ech_rst_n_N`` through a synchroniser, and the rest of the core domain a
reset of ``core_rst_n``.

Top level
---------

Queues and banks
^^^^^^^^^^^^^^^^

A 128-bit queue word is one access to a pair of banks at one address, with bits 63:0 in
the west bank of the pair. Snapshot pair SPN (two ``fakeram_256x64``) holds the 256-word
snapshot queue of channel N. Log pair LP0 (two ``fakeram7_128x64``) holds the 64-word log
queues of channels 0 (addresses 0 to 63) and 1 (64 to 127), and LP1 those of channels 2
and 3. Every queue is a circular buffer with 9-bit (snapshot) or 7-bit (log) write and
read pointers.

``ingress`` N registers the FIFO word of channel N, resolves its epoch and writes it to
its queue through a two-entry write buffer. It lowers ``c_rdy`` when the buffer cannot
take the words still in flight, and it keeps a full-width count of the snapshot last words
(``eos``) it has received. A log word's two-bit epoch e resolves to the full epoch E that
equals the eos count or the count plus one and agrees with e modulo 4. This works because
the partition sends every log word of epoch E after the last word of snapshot E-1 and
before that of snapshot E+1. The ingress records each eos write pointer in a table of 29
entries and tags each log queue entry with E modulo 64. With a snapshot's last word at
the head of a stalled queue, 28 more snapshots of 9 words fit in the other 255 words, so
29 last words can be queued at once.

An epoch that is neither the count nor the count plus one cannot arrive from a
partition that keeps its ordering rule. The ingress takes any epoch other than the
count's as the count plus one.

``drain`` counts, for each channel, the snapshot last words it has granted (modulo 64).
The count moves with the grant register, so a log word that waits for that snapshot can
be granted from the next cycle. A queue word is drainable from the cycle after its write
grant. A log queue is drainable when it is not empty and the epoch tag of its head word
is not ahead of that count. A snapshot queue is drainable when it is not empty. The
drain picks one drainable queue each cycle in round-robin order and can take a word only
if its skid buffer has room for every read in flight.

``bank_sched`` grants every pair in one cycle. Each pair alternates between the drain's
read and the pending writes when both want it, and the two writers of a log pair also
alternate. At most one read is granted in a cycle. When the drain's first choice loses
its pair to a write, the scheduler grants the next drainable queue in the drain's order
whose pair is free. The round-robin state updates in the grant cycle.

Drain pipeline
^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - grant, queue read pointer and drain counts
   * - 1
     - bank slice address and write data
   * - 2
     - SRAM
   * - 3
     - bank slice read data
   * - 4
     - repeater stage
   * - 5
     - drain output register, ``drn_valid``

``drn_ready`` is registered where it enters. The skid buffer holds every read that is in
flight when the fabric stops, so a read is granted only against a free skid entry.

Sizes
-----

The first synthesis (ASAP7, hierarchical, LVT, RVT and SLVT cells, scan flops not yet
swapped) gave these counts for one partition:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Estimate
   * - ``rpack``
     - 8,441
     - 900
     - 5,000
   * - ``shr_rx``
     - 5,612
     - 2,145
     - 4,500
   * - ``xfifo`` at depth 8
     - 3,733
     - 1,235
     - 2,500
   * - ``idelta``
     - 3,232
     - 1,256
     - 3,500
   * - ``chan_regs`` with ``ring_node``
     - 2,818
     - 618
     - 2,000
   * - ``snap_ctl`` and the rest
     - 514
     - 115
     -
   * - total
     - 24,350
     - 6,269
     - 18,000 before the tree and repair

The partition came out 35% above its estimate at depth 8. At depth 6 it has 23,508
cells (21,749 without buffers and ties), and at depth 12 it has 26,089. ``FIFO_DEPTH``
is therefore 6, the value nearest the planned 21,000 cells, and at that depth the FIFO
still sustains one word a cycle on both sides. ``rpack`` is the largest unit because each
CRC bit is computed as the parity of a constant mask for every field count, which keeps
its residue loop at 13 levels.

The top's own logic has 26,179 cells and 7,581 flops against the planned 15,000 cells.
Each ingress has 3,404 cells, most of them in the 64 epoch tags of 6 bits and the
29-entry eos table, and the drain has 4,954. All of these cells serve the ordering rule
or the drain's skid buffer, so no function was cut to meet the estimate.

Register ring
-------------

The ring runs west port, top stop, ch0, ch1, ch3, ch2, west port, and the top's
``ring_node`` also registers the return path before ``ring_o_*``. Every stop is a
store-and-forward ``ring_node`` of one packet. An access to a ``core_clk`` or ``ech_clk``
register goes through a four-phase request and acknowledge handshake with a 16-cycle
time-out on the ring side, so a stopped quadrant clock cannot stall the ring.

Clocks and test
---------------

Clock trees
^^^^^^^^^^^

``core_clk`` enters in the west channel and runs east on an M6 and M7 trunk to the inner
edges of the partitions, the bank slices and the drain. Each ``ech_clk_N`` enters on the
outer edge of its partition. Insertion delay is at most 350 ps within a level and 595 ps
from the top root to partition flops. Unscheduled skew is at most 80 ps within a level
and 100 ps from the top root to partition flops.

The partition's trees are built from ``BUFx12_ASAP7_75t_L`` and the top's from
``BUFx12_ASAP7_75t_SL``. The top's clock gates are swapped to SLVT before its tree is
built. Clock nets route on M4 and above, and a repeater is placed on each clock wire
longer than 100 um. Timing repair waits until the tree is built and the SDC has been
read again, so that port budgets count from the mean arrival of the tree. Repair keeps a
hold margin of 6 ps, which covers the 4 to 6 ps by which a partition's hold reads worse
in flat timing than alone.

The top's tree sees each partition's clock pins with the insertion delay of its timing
view. The SRAM clock pins are taken off the clock net before the tree is built and are
joined to the nearest register-tree leaf afterwards, because the builder would otherwise
give them a macro tree of their own. The core_clk and ring_clk pins of the partitions
also leave the top's tree. A buffer chain from the clock port feeds them, with repeaters
at most 45 um apart, so that the tree builder does not delay the top's registers to
match the latency inside the partitions.

Skew schedule
^^^^^^^^^^^^^

The skew schedule (``flow/skew_schedule.csv``) lists every intentional offset with its
pins, target, reason and the paths that need it. ``skew_schedule.tcl`` applies it after
the tree and before timing repair. It moves the clock pins of each group to the nearest
tree net whose arrival lies up to 20 ps before the target. Because the wire to a bank can
take 45 ps, the arrivals at the pins are then estimated and each late pin moves to an
earlier net, in up to three rounds, and the offset reached at the pins is reported.
Offsets are measured at SS by ``flow/measure``.

The SRAMs are clocked 100 ps before the mean of the top's core_clk registers. Their
inputs need 50 ps of hold (55 ps with the 10% derate), which the early clock covers, so
the address and data registers of the bank slices need no hold buffers in front of the
884 SRAM inputs. The read data leaves 100 ps earlier, and the read path gains that time.
The cost falls on two paths. The address and data setup into the SRAM is a local path
from the slice registers. The read path's hold into the read register of the slice keeps
about 100 ps of margin because the read takes 218 ps.

Scan
^^^^

Every flop except the reset synchronisers is a scan flop. The flops are stitched by
location into eight chains in each partition and eight in the top, each chain within one
clock tree. Each chain hop from QN to SI is a hold path, and these hops take most of the
hold buffers. Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``cre_clkgate`` (SLVT in the
top), with the test enable on ``scan_en``.

Floorplan
---------

The die is a 6:1 strip of 541.08 x 90.18 um. The partitions stand in two columns at the
ends of the strip. At the west end ch0 (north, N) stands above ch2 (south, MX), and at
the east end ch1 (north, MY) stands above ch3 (south, R180). Each partition is 173.232 x
38.88 um. The two partitions of a column stand 1.08 um (four rows) inside the north and
south edges, with a 10.26 um channel (38 rows) between them. Quadrant pins lie on the
outer edge of a partition, and its core-side and ring pins on the edge facing the middle.

The middle holds the twelve SRAMs, unrotated, with their M4 pins facing a 12 um channel
shared by the two banks of a pair (west bank MY, east bank N). The four snapshot pairs
stand back to back in one row along the north edge, in channel order 0, 2, 3, 1 from
the west. The two log pairs form a second row along the south edge. Both rows are
centred between the partitions and stand 1.08 um inside the edge. Every macro has a
2 um keep-out. The ingresses, the scheduler and the bank slices are placed in the pair
channels and between the two rows. The drain is placed in the east channel between ch1
and ch3, with the ``drn_*`` pins on the east edge. The ring node, ``core_clk``, the
resets and the scan pins are in the west channel between ch0 and ch2.

Outline
^^^^^^^

The partition height sets the die. With a partition height h, the die is 2h + 12.42 um
high (two partitions, the 38-row channel and two 1.08 um insets) and six times that wide.
The partition starts at 58% utilization. Synthesis at the default ``FIFO_DEPTH`` gives
3,773.8 um2 of cells with every flop counted as its scan version, so the partition core
is 6,506.6 um2. The partition width is that area over h - 1.08 um (two 0.54 um margins),
rounded up to four sites, plus the margins.

The middle, between the two partition columns and their insets, must hold the snapshot
row. Four pairs of 16.72 um banks with their 12 um channels take 181.76 um, and 4 um at
each end keep the keep-outs of the partition and the bank apart, 189.76 um in all. The
lowest height in whole rows (0.27 um) that leaves this room is 38.88 um (144 rows). It
gives the partition width and die size above and a 192.456 um middle.
``chan_floorplan.tcl`` repeats this search on the synthesised area, and
``top_floorplan.tcl`` stops if the middle is too narrow, so the outline follows the RTL
until it is frozen. The floorplan step removes the synthesis buffers, which leaves the
partition at 57.2% once its flops are scan flops.

The top's utilization is its own cells and the SRAMs over the die area outside the
partitions, and it starts at 52%. The inset sets it. Each micron of inset adds 2 um to
the die height and 12 um to its width but only 10 um to the middle, so a wider inset
needs a shorter partition to hold the bank row and leaves more free area. With 2.7 um
insets the die was 550.8 x 91.8 um and the top started at 48.7%. With 1.08 um insets the
die outside the partitions is 21,853.6 um2, of which the SRAMs take 7,062.5 um2, and the
top's 4,425.5 um2 of cells after the scan swap bring it to 52.6%. A 1.08 um inset leaves
two rows between the core edge and each partition or bank, inside their keep-outs.

``place_macro`` puts the pins of every macro on their routing tracks, which moves the
macro by up to 0.05 um from the planned origin. The channels between partitions
therefore come out at 10.30 um.

Routing and power
-----------------

Cell pins stand on M1. Partitions route signals on M2 to M5, with supply pins on M5. The
top routes signals on M2 to M7, with M6 and M7 straps over the die and M5 straps over the
SRAMs. Static IR drop is shared as
1.0% in a partition and 2.0% in the top.

In the top the straps of each rail stand 2.7 um apart on both M6 (0.288 um wide) and M7
(0.544 um, the widest that the layer allows). M5 straps 0.408 um wide cross the M4 supply
pins of the SRAMs. M7 carries 3.6% of the top's signal demand at global routing, so the
dense M7 costs little. Besides the slices, the ingresses and the drain, the middle of the
die holds the twelve SRAMs (42 mW at full rate). With the straps at 5.4 and 10.8 um it
dropped 8% (run 11).

The supply bumps stand in a checkerboard of VDD and VSS, 21.6 um apart along the die and
45 um across it, which puts a bump of each rail every 43.2 um in two rows. The 16 um pad
of a bump lands on the M7 straps of its rail beneath it, and the IR-drop check feeds each
of those straps there every 2 um. ``flow/scripts/bump_sources.py`` writes these points
into ``signoff/cre_top.toml`` from the final DEF. A partition is fed at its M5 supply
pins.
