Tonasket-CRE design plan
========================

Tonasket-CRE is the checkpoint-and-replay capture engine of the emulator. Each of the
four quadrants feeds one channel partition (``cre_chan``), which turns shadow-chain bits
and input beats into CRC-protected records and hands them to ``core_clk`` through a flop
FIFO. The top level (``cre_top``) stages the records of all four channels in twelve SRAM
banks and drains them on one 128-bit port, with every snapshot ahead of the log records
stamped at or after it. The ports, records and registers are specified in the interface
specification. This plan gives the units, the clocking, the floorplan and the sizes.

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

The four partitions share one netlist and one layout, with no parameter override and no
logic that differs between copies.

Channel partition
-----------------

Data path
^^^^^^^^^

``shr_rx`` shifts each of the 16 chains into a 64-bit lane register. When the 64th bit of
a row arrives, the 16 lane words move to a holding bank and leave one word per cycle in
lane order, while the next row shifts in. It tracks the shift length, aborts on a
misplaced ``q_chain_first`` by shifting in zero bits until the row count is complete, and
counts the discarded restarted shift.

``idelta`` assembles 16 beats into a vector, compares each beat with the same beat of the
previous vector, and writes the changed beats, packed, with the mask and the stamp into
one half of a double-buffered vector buffer. The key vector and the first vector after
reset are written whole. The 40-bit stamp counts complete vectors.

``rpack`` keeps two streams. Each has a residue register of up to seven 16-bit fields,
a merge of up to four new fields per cycle, and a CRC-32 that absorbs 16 to 64 bits per
cycle. A stream that fills a 128-bit word hands it to a one-word output register, and
the two output registers take turns into the FIFO. The log stream applies the admission
rule: it counts the fields it has committed and admits a vector only if the log queue,
read back through ``c_log_rptr``, has room for it and for closing its record.

``snap_ctl`` counts vectors since the last snapshot, checks the snapshot queue's room
through ``c_snap_rptr``, raises ``q_snap_req``, accepts ``q_beat_snap`` and keeps the
epoch.

``xfifo`` carries 133-bit words ``{data[127:0], kind[1:0], epoch[1:0], eos}`` from
``ech_clk`` to ``core_clk``. Its depth ``FIFO_DEPTH`` (6 to 12, set to 8) counts through
the 2N codes at the centre of a reflected Gray sequence of ``2^ceil(log2(2N))`` codes.
In that sequence the codes at positions i and ``2^k-1-i`` differ only in the top bit, so
every step, the wrap included, changes exactly one bit. The read side holds the
registered ``c_*`` outputs and registers ``c_rdy``.

Rates
^^^^^

At full rate every chain bit and every beat is valid, every group changes in every
vector, and snapshots of 256 bits run back to back with an interval of 16 vectors. A
channel then needs 4,192 bits of snapshot per 256 ech cycles (16.4 bits a cycle) and 304
bits of log per 16-cycle vector (19 bits a cycle, 19.75 with headers and CRCs). Four
channels at 800 MHz need 116 Gb/s, 0.91 of the drain's 128 Gb/s. The FIFO write side
takes one word per ech cycle and the read side one per core cycle.

During a snapshot the log of its epoch waits in the log queue until the snapshot's last
word has left, for about 300 ech cycles, which is 46 words of log plus one vector of room
(49 of 64).

Reset structure
^^^^^^^^^^^^^^^

``chan_reset`` holds one synchroniser of two ``DFFASRHQNx1`` cells for each domain. The
ech-domain synchroniser takes ``ech_rst_n & core_rst_n``, so either reset clears the
whole channel. The core-domain synchroniser takes the same inputs, and its output is
also held low by the ech-domain reset brought to ``core_clk`` through a two-flop
synchroniser, so the FIFO's read side cannot open before its write side has been reset
on a running ``ech_clk``. The ring domain takes ``ring_rst_n`` alone. Each register
handshake is reset from the ring and from its target domain.

The top's ``top_reset`` gives channel N's core-side state a reset of
``core_rst_n & ech_rst_n_N`` through a synchroniser, and the rest of the core domain a
reset of ``core_rst_n``.

Top level
---------

Queues and banks
^^^^^^^^^^^^^^^^

A 128-bit queue word is one access to a pair of banks at one address, bits 63:0 in the
pair's west bank. Snapshot pair SPN (two ``fakeram_256x64``) holds the 256-word snapshot
queue of channel N. Log pair LP0 (two ``fakeram7_128x64``) holds the 64-word log queues
of channels 0 (addresses 0 to 63) and 1 (64 to 127), and LP1 those of channels 2 and 3.
Every queue is a circular buffer with 9-bit (snapshot) or 7-bit (log) write and read
pointers.

``ingress`` N registers channel N's FIFO word, resolves its epoch and writes it to its
queue through a two-entry write buffer. It lowers ``c_rdy`` when the buffer cannot take
the words still in flight. It counts the snapshot last words (``eos``) it has received
in full. A log word's two-bit epoch e resolves to the full epoch E that equals the eos
count, or the count plus one, and agrees with e modulo 4, because the partition sends
every log word of epoch E after snapshot E-1's last word and before snapshot E+1's. The
ingress records each eos write pointer in a table of 29 entries and tags each log queue
entry with E modulo 64. With a snapshot's last word at the head of a stalled queue, 28
more snapshots of 9 words fit in the other 255 words, so 29 last words can be queued at
once.

An epoch that is neither the count nor the count plus one cannot arrive from a
partition that keeps its ordering rule. The ingress takes any epoch other than the
count's as the count plus one.

``drain`` counts, for each channel, the snapshot last words it has granted (modulo 64).
The count moves with the grant register, so a log word that waits for that snapshot can
be granted from the next cycle. A queue word is drainable from the cycle after its
write grant. A
log queue is drainable when it is not empty and the epoch tag of its head word is not
ahead of that count. A snapshot queue is drainable when it is not empty. The drain picks
one drainable queue each cycle in round-robin order and can take a word only if its skid
buffer has room for every read in flight.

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

Register ring
-------------

The ring runs west port, top stop, ch0, ch1, ch3, ch2, west port, with the top's
``ring_node`` also registering the return path before ``ring_o_*``. Every stop is a
store-and-forward ``ring_node`` of one packet. An access to a ``core_clk`` or ``ech_clk``
register goes through a four-phase request and acknowledge handshake with a 16-cycle
time-out on the ring side, so a stopped quadrant clock never stalls the ring.

Clocks and test
---------------

``core_clk`` enters in the west channel and runs east on an M6 and M7 trunk to the
partitions' inner edges, the bank slices and the drain. Each ``ech_clk_N`` enters on its
partition's outer edge. Insertion delay is at most 350 ps within a level and 595 ps from
the top root to partition flops. Unscheduled skew is at most 80 ps within a level and
100 ps from the top root to partition flops.

Every flop except the reset synchronisers is a scan flop, stitched by location into eight
chains in each partition and eight in the top, each within one clock tree. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``cre_clkgate``, with the test enable on ``scan_en``.

Floorplan
---------

The die is a 6:1 strip of about 480 x 80 um. The partitions stand as two columns at the
ends: ch0 (north, N) above ch2 (south, MX) at the west end, ch1 (north, MY) above ch3
(south, R180) at the east end, each about 143 x 35 um with a 10 um channel between the
two of a column. Quadrant pins lie on a partition's outer edge, and its core-side and
ring pins on the edge facing the middle.

The middle holds the twelve SRAMs, unrotated, with their M4 pins facing a 12 um channel
shared by the two banks of a pair (west bank MY, east bank N). The four snapshot pairs
form one row and the two log pairs a second. The ingresses, the scheduler and the bank
slices sit in the pair channels and beside the partitions' core-side edges. The drain
sits in the east channel between ch1 and ch3 with the ``drn_*`` pins on the east edge.
The ring node, ``core_clk``, the resets and the scan pins sit in the west channel
between ch0 and ch2.

Partitions route on M1 to M5 with supply pins on M5. The top routes on M1 to M7, with M6
and M7 straps over the die and M5 straps over the SRAMs. Static IR drop is shared as
1.0% in a partition and 2.0% in the top.
