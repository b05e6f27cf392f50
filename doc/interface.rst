Tonasket-CRE interface specification
====================================

Tonasket-CRE records the shadow-chain state and the primary inputs of four emulation
quadrants and delivers them as CRC-protected records on one 128-bit drain port. What is
seen at the ports and registers of ``cre_top`` and of the channel partition ``cre_chan``
is specified here, as the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port at the top
     - Port in the partition
     - Width
     - Dir
     - Function
   * - ``core_clk``
     - ``core_clk``
     - 1
     - in
     - core clock, 1.000 ns, for ``drn_*`` and the partition core side (``c_*``)
   * - ``ech_clk_0`` to ``ech_clk_3``
     - ``ech_clk``
     - 1
     - in
     - quadrant clock, 1.250 ns, for ``chN_*`` (``q_*`` in the partition)
   * - ``ring_clk``
     - ``ring_clk``
     - 1
     - in
     - register ring clock, 10.0 ns, for ``ring_i_*`` and ``ring_o_*``
   * - ``core_rst_n``
     - ``core_rst_n``
     - 1
     - in
     - core-domain reset, active low
   * - ``ech_rst_n_0`` to ``ech_rst_n_3``
     - ``ech_rst_n``
     - 1
     - in
     - reset of quadrant N's domain, active low
   * - ``ring_rst_n``
     - ``ring_rst_n``
     - 1
     - in
     - ring-domain reset, active low

The functional clocks are asynchronous to each other. A quadrant clock may stop at any
time and restart later. ``core_clk`` and ``ring_clk`` run whenever the block is in use.
In shift mode the test controller drives ``scan_clk`` (10.0 ns) onto every clock port.

A reset asserts at once, with the domain clock running or stopped. An input port takes
no transfer on the first edge of its clock after the assertion or later. An output whose
valid is high when the reset asserts still delivers its word on that edge, and none
follows until the port leaves reset. The logic behind a port leaves reset on the second
edge of its clock after the last reset that holds it rises, and the port takes its
first transfer on the third. A reset must be held low for at least two periods of its
clock, which is 2 ns for ``core_rst_n``, 2.5 ns for ``ech_rst_n_N`` and 20 ns for
``ring_rst_n``. The clock need not run during the reset, and logic whose clock is
stopped stays in reset until that clock has given the two edges.

A channel is the partition of quadrant N together with its queues, tables and counts in
the top. Its quadrant side is held in reset by ``ech_rst_n_N`` and by ``core_rst_n``. Its
core side in the partition leaves reset only after its quadrant side has left reset and
that has been brought to ``core_clk`` through two flops, so a core reset during a stopped
quadrant clock keeps the channel's FIFO closed until that clock has run. Its core side
in the top leaves reset on the second ``core_clk`` edge after both resets rise, which
is not later than the core side in the partition.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Does not touch
   * - ``ech_rst_n_N``
     - channel N whole: receiver, encoder, packer, FIFO, its ech and core registers,
       its two queues, its tables and its drain counts
     - other channels, the drain pipeline and port, the ring, ``SNAPQ_HIGH_N``,
       ``LOGQ_HIGH_N`` and ``DRAIN_WORDS``
   * - ``core_rst_n``
     - every channel whole, its ech registers included, the scheduler, the bank slices,
       the drain pipeline and port, the top's registers
     - the ring stops and ``RING_ERR`` at each stop
   * - ``ring_rst_n``
     - every ring stop and packet in flight, the ring side of every register handshake,
       ``RING_ERR`` at each stop
     - capture and drain, every ech and core register

What each reset does to transfers in progress is given under Contention.

Quadrant interface
------------------

Each channel has the ports below. They are timed on the quadrant's clock, ``ech_clk_N``
at the top and ``ech_clk`` in the partition.

.. list-table::
   :header-rows: 1

   * - Port at the top
     - Port in the partition
     - Width
     - Dir
     - In reset
     - Function
   * - ``chN_chain[15:0]``
     - ``q_chain[15:0]``
     - 16
     - in
     - ignored
     - one bit of each of the 16 shadow chains, chain l on bit l
   * - ``chN_chain_vld``
     - ``q_chain_vld``
     - 1
     - in
     - ignored
     - the chain bits are valid in this cycle
   * - ``chN_chain_first``
     - ``q_chain_first``
     - 1
     - in
     - ignored
     - the first bit of a snapshot shift (with ``chain_vld``)
   * - ``chN_beat[15:0]``
     - ``q_beat[15:0]``
     - 16
     - in
     - ignored
     - one 16-bit beat of the primary inputs
   * - ``chN_beat_vld``
     - ``q_beat_vld``
     - 1
     - in
     - ignored
     - the beat is valid in this cycle
   * - ``chN_beat_first``
     - ``q_beat_first``
     - 1
     - in
     - ignored
     - the first beat of a vector (with ``beat_vld``)
   * - ``chN_beat_snap``
     - ``q_beat_snap``
     - 1
     - in
     - ignored
     - the vector that starts here is the captured one (with ``beat_first``)
   * - ``chN_snap_req``
     - ``q_snap_req``
     - 1
     - out
     - 0 at once
     - a snapshot is requested

Every input is registered before it meets logic. ``snap_req`` is a register gated by the
channel's quadrant-side reset, so it falls as soon as the reset asserts, even with the
clock stopped.

Vectors
^^^^^^^

A vector is 256 primary inputs sent as 16 beats, beat 0 first and marked with
``beat_first``. Beat ``g`` carries inputs ``16g`` to ``16g+15``, input ``16g`` in bit 0.
Beats may be separated by idle cycles. The channel counts complete vectors from reset in
a 40-bit stamp, and the first complete vector after reset has stamp 0. A ``beat_first`` in
the middle of a vector discards the partial vector and starts a new one. A beat without
``beat_first`` after reset or after a complete vector is discarded, and so are the beats
after it until the next ``beat_first``. Both set ``BEAT_FRAMING`` in ``ERR``. Discarded
beats do not advance the stamp.

Snapshots
^^^^^^^^^

The channel raises ``snap_req`` once ``SNAP_INTERVAL`` complete vectors have passed since
the stamp of the last snapshot (since stamp 0 for the first, so the first key vector has
a stamp of at least 16 by default), provided that all of these hold:

* ``SNAP_EN`` is set,
* the previous snapshot record has been written whole into the FIFO,
* the snapshot queue has room for a whole record at the current ``SNAP_LEN``.

A request that is due while ``SNAP_EN`` is set and one of the last two conditions
fails, or while a discarded shift is still being counted (below), is deferred and
counted once in ``SNAP_DEFER``. It is raised as soon as the conditions hold. The request
stays high until the quadrant answers it.

The quadrant answers by setting ``beat_snap`` together with ``beat_first`` on the first
beat of a later vector. A ``beat_snap`` sampled on the edge on which ``snap_req`` rises
answers the request. That vector's stamp S is the snapshot's stamp, and the
``SNAP_LEN`` in force when the request was raised is the snapshot's length. ``snap_req``
falls on the edge after the one that samples ``beat_snap``, so it is still high in the
cycle after the answer. A request stays high if ``SNAP_EN`` is cleared after it was
raised. A ``beat_snap`` while no request is pending, or without ``beat_first``, is
ignored and sets ``SNAP_UNREQUESTED``.

After ``beat_snap`` (in the same cycle or later), the quadrant shifts ``SNAP_LEN`` bits on
every chain in cycles marked with ``chain_vld``, and marks the first with
``chain_first``. Chain bits outside such a shift are ignored. A ``chain_first`` with no
snapshot pending is ignored and sets ``CHAIN_UNEXPECTED``.

A ``chain_first`` in the same cycle as ``beat_snap`` or later starts the shift. A
``chain_first`` in the middle of a shift aborts the snapshot. The record is completed
with zero bits, one per ech cycle, in place of the missing chain bits and closed with the
bit-wise inverse of its CRC, and ``CHAIN_FIRST_MID`` is set. The restarted shift is
discarded. The channel counts as many valid chain bits as the aborted snapshot's length
from the misplaced ``chain_first`` (a further ``chain_first`` restarts this count and
sets no ``ERR`` bit) and raises no new request before the count ends.
Each accepted ``beat_snap`` therefore gives exactly one snapshot record.

Epochs
^^^^^^

The epoch of a channel counts accepted snapshots. It is 0 from reset and becomes k at
the k-th accepted ``beat_snap``. The vector marked by ``beat_snap`` and every later vector
belong to the new epoch. The vector of stamp S is the key vector of its snapshot, and is
logged whole.

Drain port
----------

The drain port is timed on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - In reset
     - Function
   * - ``drn_data[127:0]``
     - 128
     - out
     - unknown
     - one queue word
   * - ``drn_chan[1:0]``
     - 2
     - out
     - unknown
     - the channel of the word
   * - ``drn_kind``
     - 1
     - out
     - unknown
     - 1 for a snapshot-stream word, 0 for a log-stream word
   * - ``drn_valid``
     - 1
     - out
     - 0
     - a word is delivered in this cycle
   * - ``drn_ready``
     - 1
     - in
     - ignored
     - the fabric can take a word in the next cycle

``drn_data``, ``drn_chan`` and ``drn_kind`` have no reset. They are valid only in a cycle
with ``drn_valid`` high, and are unknown or may change in any other cycle.

The port has a ready latency of one cycle. The fabric drives ``drn_ready`` high in a
cycle to allow a word in the next cycle. The block raises ``drn_valid`` only in a cycle
that follows a cycle with ``drn_ready`` high, and every cycle with ``drn_valid`` high
delivers one word, which the fabric must take. With ``drn_ready`` held high and words
queued, the port delivers one word in every core cycle, except six cycles after a cycle
in which a write takes the pair of every drainable queue (see Contention).

A read takes six core cycles from its grant to ``drn_valid`` when the port is free. A
queue word can be granted from the cycle after its bank write is granted, which is at
the earliest two cycles after its ``c_vld`` cycle, so a word reaches the port at the
earliest nine core cycles after it leaves its partition.

Each channel has two streams, snapshot and log, and the words of one stream leave in the
order in which they were written. The streams of one channel and of different channels
interleave in the order of the drain's grants, which keeps the ordering rule.

Ordering rule
^^^^^^^^^^^^^

A log-stream word of epoch E of channel N leaves the drain port only after the last word
of snapshot E of channel N. Words of epoch 0 leave freely. The rule holds across
deferred snapshots, dropped vectors, aborted snapshots and any number of epochs queued.

Records
-------

Each stream is a sequence of 16-bit fields. Field k of a stream goes to bits
``16*(k mod 8)+15`` to ``16*(k mod 8)`` of its word ``floor(k/8)``. Records follow each
other without gaps, except that padding fills a word to its end. A record starts with a
64-bit header. A header field whose kind is 0 marks padding, and the rest of that word is
zero.

Header
^^^^^^

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - kind: 0 pad, 1 log, 2 snapshot, 3 loss
   * - 7:4
     - 0
   * - 15:8
     - flags: bit 8 key (log record), bit 9 log loss (loss record), others 0
   * - 55:16
     - stamp
   * - 63:56
     - length: ``SNAP_LEN/64`` for a snapshot, 0 otherwise

Log record
^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Fields
     - Content
   * - 4
     - header, kind 1, stamp of its first vector, flag key when the first vector is a
       key vector
   * - per vector
     - tag ``0xA5`` in bits 15:8 and the stamp's bits 7:0 in bits 7:0, then the 16-bit
       change mask (bit g for beat g), then the changed beats in ascending g
   * - 1
     - end tag ``0xE0`` in bits 15:8, the number of vectors (1 to 8) in bits 3:0
   * - 2
     - CRC-32, low half first

A log record holds 1 to 8 vectors with consecutive stamps. The change mask compares each
beat with the same beat of the previous complete vector. The first vector after reset
and every key vector carry mask ``0xFFFF`` and all 16 beats.

A record's fields go into the stream lowest bits first. The header field that holds the
kind comes first, and a lane word fills one 64-bit half of a queue word. Reserved bits
and padding are zero. The first vector after reset is logged whole but does not carry
the key flag.

A log record is closed after its eighth vector. The log stream is closed and padded to
a word boundary at each snapshot start (before the key vector), when ``FLUSH`` is
written, and after 64 ech cycles without a valid beat. As a result no word holds log
data of two epochs. A log word carries the epoch of the vectors in it.

A vector enters the log stream only if the log queue has room for every word up to and
including the vector and the close of its record. The partly filled word in the packer
counts as a word, and so do words in the FIFO. Otherwise the vector is dropped and
counted in ``VEC_DROP``, and the open record is closed at once. Dropped vectors are
reported by one loss record for each run of consecutive drops, written as soon as the
log queue has room for it and always before the next vector. A loss record carries the
epoch in force when it is written. It is not followed by padding, so its last fields
share a word with the next record and leave with it, or at the next close.

The packer holds two complete vectors. While the core side holds ``c_rdy`` low and the
FIFO is full, a vector that completes with both held is also dropped, counted in
``VEC_DROP`` and reported by a loss record in the same way. A close request (snapshot
start, ``FLUSH`` or the idle time-out) takes effect after the newest vector that had
completed when it was made, even while the packer waits for the FIFO.

The change mask of a vector compares it with the previous complete vector, whether that
vector was logged or dropped. After a drop, a beat that has not changed since the
dropped vectors cannot be rebuilt from the log until the next key vector.

Snapshot record
^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Fields
     - Content
   * - 4
     - header, kind 2, stamp S, length ``SNAP_LEN/64``
   * - ``SNAP_LEN``
     - for row r (0 to ``SNAP_LEN/64``-1) and, within it, lane l (0 to 15), the chain
       bits ``64r`` to ``64r+63`` of lane l as one 64-bit lane word, the first bit in
       bit 0
   * - 2
     - CRC-32, low half first

The snapshot stream is padded to a word boundary after every CRC. The word that holds
the CRC is the snapshot's last word. A snapshot of ``SNAP_LEN`` bits takes
``ceil((64 + 16*SNAP_LEN + 32)/128)`` words, which is 9, 17, 25 or 33.

Loss record
^^^^^^^^^^^

A loss record holds a header (kind 3, flag log loss, stamp of the first dropped
vector), the number of vectors dropped as 32 bits, low half first, and the CRC-32. It is
8 fields long.

CRC
^^^

The CRC is the CRC-32 of IEEE 802.3 (reflected, polynomial ``0x04C11DB7``, initial value
and final exclusive-or ``0xFFFFFFFF``). It is computed over every field of the record
before the CRC, each field taken as two bytes, low byte first. This is the value of
``zlib.crc32`` over the record's bytes in stream order. An aborted snapshot carries the
bit-wise inverse of its CRC.

Register ring
-------------

The ring ports have the same names at both levels and are timed on ``ring_clk``. In the
partition, ``ring_i_*`` comes from the stop before it and ``ring_o_*`` goes to the stop
after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - In reset
     - Function
   * - ``ring_i_dat[7:0]``
     - 8
     - in
     - ignored
     - a flit from the ring master
   * - ``ring_i_vld``
     - 1
     - in
     - ignored
     - the flit is valid in this cycle
   * - ``ring_i_sop``
     - 1
     - in
     - ignored
     - the flit is the first of a packet
   * - ``ring_o_dat[7:0]``
     - 8
     - out
     - 0
     - a flit returned to the ring master
   * - ``ring_o_vld``
     - 1
     - out
     - 0
     - the flit is valid in this cycle
   * - ``ring_o_sop``
     - 1
     - out
     - 0
     - the flit is the first of a packet

A packet is eight flits, each in a cycle with ``vld`` high, the first with ``sop``.
Cycles with ``vld`` low may separate the flits of a packet.

.. list-table::
   :header-rows: 1

   * - Flit
     - Content
   * - 0
     - hop count
   * - 1
     - command: 1 read, 2 write
   * - 2
     - register address
   * - 3 to 6
     - data, bits 7:0 first
   * - 7
     - status, 0 from the master

The stops are, in ring order: the top (0), ch0 (1), ch1 (2), ch3 (3) and ch2 (4). Each
stop takes in a whole packet and then sends it on in eight consecutive cycles with the
hop count decremented by one (modulo 256). The stop that receives a hop count of 0
executes the packet before sending it on, so each packet is executed at most once and
always returns. A packet with a hop count of 5 or more returns with status 0.

The executing stop writes the status flit, and for a read also the data flits.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - ``0x01`` OK
     - done
   * - ``0x02`` NOCLK
     - The register's domain did not answer within 16 ``ring_clk`` cycles, or was in
       reset when the request reached it. A read returns data 0, and a write may or may
       not take effect. A write that takes effect late does so whole and before any later
       access to the same domain.
   * - ``0x03`` REFUSED
     - a write to a read-only register, or of a value that ``SNAP_LEN`` or
       ``SNAP_INTERVAL`` does not accept, in any state of the register's domain.
       Nothing changes.
   * - ``0x04`` BADADDR
     - no such register, or an unknown command. Nothing changes. A read returns data 0.

The master sends a packet only after the previous one has returned. A packet returns
within 150 ``ring_clk`` cycles.

Registers belong to their clock domain, and its reset returns them to their reset
values. Counters saturate at their largest value. REFUSED sets ``RING_ERR`` bit 0 and
BADADDR sets bit 1. Bits of a write outside a register's field are ignored, except at
``SNAP_LEN`` and ``SNAP_INTERVAL``. In the Access columns, R is read-only, RW is
read and write, RW1C clears the bits written as 1, and RWC clears the whole register on
a write of any value.

Partition registers
^^^^^^^^^^^^^^^^^^^

The ech-domain registers are also cleared by ``core_rst_n``, and ``WORDS_OUT`` by
``ech_rst_n``.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - 31:0
     - ring
     - R
     - ``0x43524543``
     - channel stop
   * - 0x01
     - ``SNAP_LEN``
     - 8:0
     - ech
     - RW
     - 256
     - snapshot length in chain bits. A write of other than 64, 128, 192 or 256 is
       REFUSED.
   * - 0x02
     - ``SNAP_INTERVAL``
     - 15:0
     - ech
     - RW
     - 16
     - vectors between snapshots. A write of less than 16 or of more than 16 bits is
       REFUSED.
   * - 0x03
     - ``CTRL``
     - 1:0
     - ech
     - RW
     - 1
     - bit 0 ``SNAP_EN``, bit 1 ``FLUSH``. A write of 1 to ``FLUSH`` closes and pads
       the log stream, and ``FLUSH`` reads 0. A write sets both bits, so a flush with
       snapshots on writes 3.
   * - 0x04
     - ``ERR``
     - 3:0
     - ech
     - RW1C
     - 0
     - bit 0 ``CHAIN_FIRST_MID``, bit 1 ``CHAIN_UNEXPECTED``, bit 2 ``BEAT_FRAMING``,
       bit 3 ``SNAP_UNREQUESTED``
   * - 0x05
     - ``STAMP_LO``
     - 31:0
     - ech
     - R
     - 0
     - stamp of the next vector, bits 31:0
   * - 0x06
     - ``STAMP_HI``
     - 7:0
     - ech
     - R
     - 0
     - stamp of the next vector, bits 39:32
   * - 0x07
     - ``SNAP_COUNT``
     - 31:0
     - ech
     - R
     - 0
     - snapshots accepted
   * - 0x08
     - ``SNAP_DEFER``
     - 31:0
     - ech
     - R
     - 0
     - snapshot requests deferred
   * - 0x09
     - ``VEC_DROP``
     - 31:0
     - ech
     - R
     - 0
     - vectors dropped
   * - 0x10
     - ``WORDS_OUT``
     - 31:0
     - core
     - R
     - 0
     - words handed to the top
   * - 0x20
     - ``RING_ERR``
     - 1:0
     - ring
     - RW1C
     - 0
     - bit 0 a write was REFUSED, bit 1 an access got BADADDR

Top registers
^^^^^^^^^^^^^

The levels and high-water marks count the words whose bank write has been granted and
whose read has not. A level is cleared with its channel, while the high-water marks and
``DRAIN_WORDS`` are cleared only by ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - Addr
     - Name
     - Bits
     - Domain
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - 31:0
     - ring
     - R
     - ``0x43524554``
     - top stop
   * - 0x01 + N
     - ``SNAPQ_LEVEL_N``
     - 8:0
     - core
     - R
     - 0
     - words in the snapshot queue of channel N, 0 to 256
   * - 0x05 + N
     - ``LOGQ_LEVEL_N``
     - 6:0
     - core
     - R
     - 0
     - words in the log queue of channel N, 0 to 64
   * - 0x09 + N
     - ``SNAPQ_HIGH_N``
     - 8:0
     - core
     - RWC
     - 0
     - highest level of that snapshot queue since the last clear
   * - 0x0D + N
     - ``LOGQ_HIGH_N``
     - 6:0
     - core
     - RWC
     - 0
     - highest level of that log queue since the last clear
   * - 0x11
     - ``DRAIN_WORDS``
     - 31:0
     - core
     - R
     - 0
     - words delivered on the drain port
   * - 0x20
     - ``RING_ERR``
     - 1:0
     - ring
     - RW1C
     - 0
     - as in the partition

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port at the top
     - Port in the partition
     - Width
     - Dir
     - Clock
     - Function
   * - ``scan_en``
     - ``scan_en``
     - 1
     - in
     - static
     - selects shift in every scan flop and enables every clock gate
   * - ``scan_in[39:0]``
     - ``scan_in[7:0]``
     - 40, 8
     - in
     - ``scan_clk``
     - chain inputs
   * - ``scan_out[39:0]``
     - ``scan_out[7:0]``
     - 40, 8
     - out
     - ``scan_clk``
     - chain outputs

At the top, bits 7 to 0 of ``scan_in`` and ``scan_out`` are the top's own chains, then
eight for each channel from ch0, which are the partition's chains. Each chain holds
flops of one clock domain. The chains are stitched at scan insertion, so in the RTL
``scan_out`` is 0 and ``scan_in`` is not used. ``scan_en`` is held at 1 in shift mode
and at 0 in functional mode, and has no reset.

Partition core-side interface
-----------------------------

This interface joins each partition to the top and is not seen at the block's ports.
It is timed on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - In reset
     - Function
   * - ``c_data[127:0]``
     - 128
     - out
     - 0
     - data of one FIFO word
   * - ``c_kind[1:0]``
     - 2
     - out
     - 0
     - 1 for a snapshot word, 2 for a log word
   * - ``c_epoch[1:0]``
     - 2
     - out
     - 0
     - the word's epoch modulo 4 (for a snapshot word, the epoch that its snapshot
       opens)
   * - ``c_eos``
     - 1
     - out
     - 0
     - the last word of a snapshot
   * - ``c_vld``
     - 1
     - out
     - 0
     - a word is sent in this cycle
   * - ``c_rdy``
     - 1
     - in
     - ignored
     - the top can take a word in the cycle after next
   * - ``c_snap_rptr[8:0]``
     - 9
     - in
     - ignored
     - snapshot queue read pointer, Gray code, brought to ``ech_clk`` in the partition
   * - ``c_log_rptr[6:0]``
     - 7
     - in
     - ignored
     - log queue read pointer, Gray code, brought to ``ech_clk`` in the partition

The top holds ``c_rdy`` low and both read pointers at 0 while its side of the channel
is in reset. Every core-side output comes from a register and every core-side input is
registered first. ``c_rdy`` therefore acts with a latency of two cycles. The partition
raises ``c_vld`` in a cycle only if ``c_rdy`` was high two cycles before, and the top
takes every word sent. The FIFO holds six words.

The top raises ``c_rdy`` for the next cycle only if the words in its two-entry write
buffer or arriving at it, less the one whose bank write was granted in the previous
cycle, plus one word for each of the last three cycles with ``c_rdy`` high, come to at
most one. With every write granted at once, a channel sends two words in every five
core cycles. That is the most it can send, and it is above the 0.23 words per core cycle
that a channel needs at full rate. A word sent while the top's side of the channel is in
reset is lost with the rest of the channel's state.

The read pointers count the words of each queue whose read has been granted, modulo 512
and 128, in the reflected Gray code. A pointer changes on the second ``core_clk`` edge
after the grant. The partition uses them to keep every word that it sends within the
space of the queues. A snapshot queue holds 256 words and a log queue 64.

The partition sends the words of each stream in order. Every log word of epoch E is sent
after the last word of snapshot E-1 and before the last word of snapshot E+1.

Contention
----------

The tables below give the outcome wherever two requests can meet on one resource. The
cycles are core cycles in the top and ech cycles in the partition.

Staging store and drain
^^^^^^^^^^^^^^^^^^^^^^^

Each bank pair takes one access per cycle. Queues are numbered for the drain's choice
as the snapshot queues of channels 0 to 3, then the log queues of channels 0 to 3.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A queue write and the drain's read of a queue in the same pair, in one cycle
     - If the pair's last grant was a read, or it has had none since ``core_rst_n``, the
       write wins and the drain reads another drainable queue whose pair is free, if
       there is one, in the same cycle. If the last grant was a write, the read wins
       when the drain's round-robin choice falls on the pair, and otherwise the write
       goes and the next meeting still goes to the read. A write that loses has the
       pair in the next cycle. Nothing is lost.
   * - A read and a write of one queue word
     - They never meet in one cycle. A word can be read from the cycle after its write
       grant, and the read returns the new word because both pass through the same
       register stages to the SRAM. An address is written again only after the read of
       its previous word has been granted, and that read reaches the SRAM first.
   * - The log writes of the two channels of one log pair
     - The channel that did not have the pair's last write wins, channel 0 (LP0) or
       channel 2 (LP1) after ``core_rst_n``. The other is granted in the next cycle
       unless the drain's read takes the pair. A log write is therefore granted at the
       latest in the fourth cycle of its request (a read, the other channel, a read),
       and a snapshot write at the latest in the second.
   * - Reads of several drainable queues
     - One read is granted per cycle, round-robin from the queue after the last one read
       (queue 0 after ``core_rst_n``). A queue whose pair is taken by a write is skipped
       for that cycle. The reads of the two channels of a log pair never meet.
   * - A read and the six reads already in flight
     - A read is granted only while fewer than six reads are in flight from grant to
       port, or in a cycle in which a word leaves. The five-entry skid buffer and the
       output register hold six words, so ``drn_ready`` may stay low for any time and no
       word is lost. Words leave in grant order.
   * - A log word and the last word of its epoch's snapshot
     - The log word becomes drainable in the cycle after the snapshot's last word is
       granted, so it leaves the port at least one cycle after that word. Its epoch tag
       is passed through if it is written in the cycle it is read, so no cycle is lost.
   * - A channel's words and its full write buffer
     - ``c_rdy`` follows the rule given under the core-side interface, and no word is
       lost.

Channel partition
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A snapshot word and a log word for the FIFO, in one cycle
     - The stream that did not push last goes first, and the other waits one cycle. The
       last word of snapshot E also waits until every log word of epoch E-1 has been
       pushed and no close of the log stream is pending.
   * - A word for a full FIFO
     - The word waits in its stream's output register. Nothing is lost at the FIFO.
   * - A row of chain bits that completes while the previous row is still in the
       holding registers
     - The chains cannot be held, so the new row overwrites the old one. The record
       keeps its length and is closed with the inverse of its CRC, and no ``ERR`` bit
       is set. This happens only while the core side keeps the FIFO full for most of
       the 64 chain cycles of a row.
   * - A vector that completes while both vector buffers are held
     - The vector is dropped, counted in ``VEC_DROP`` and reported by a loss record, and
       so is every later vector until that loss has been taken.
   * - Close requests (snapshot start, ``FLUSH``, idle time-out) that meet
     - They make one close. A close with no log data in the packer adds no word.

Register accesses during traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Only one packet is on the ring at a time. A ``sop`` that reaches a stop in the middle of
a packet starts a new packet and the partial one is discarded. Flits that arrive at a
stop while it holds a packet are discarded, and so are flits before a ``sop``. A read
returns the register's value in one cycle of its domain, during the access.

.. list-table::
   :header-rows: 1

   * - Registers
     - Read
     - Write
   * - ``ID``, ``RING_ERR``
     - the value at once
     - ``RING_ERR`` bits written as 1 are cleared. Errors arise only from accesses, so
       nothing meets the write.
   * - ``SNAP_LEN``, ``SNAP_INTERVAL``, ``CTRL``
     - the value in force
     - The value takes effect in the ech cycle in which the handshake delivers it. A
       raised request keeps the ``SNAP_LEN`` in force when it was raised, also when the
       write lands in that cycle. A new ``SNAP_INTERVAL`` is compared with the vectors
       counted so far. Clearing ``SNAP_EN`` does not withdraw a raised request.
       ``FLUSH`` is a close request.
   * - ``ERR``
     - the value in one ech cycle
     - A bit written as 1 is cleared, unless its error occurs in the same cycle, and then
       it stays set.
   * - ``STAMP_LO``, ``STAMP_HI``, ``SNAP_COUNT``, ``SNAP_DEFER``, ``VEC_DROP``
     - The value in one ech cycle. An event in that cycle is counted but not seen.
       ``STAMP_LO`` and ``STAMP_HI`` are read by separate accesses, so the stamp can
       advance between them.
     - REFUSED
   * - ``WORDS_OUT``, ``SNAPQ_LEVEL_N``, ``LOGQ_LEVEL_N``, ``DRAIN_WORDS``
     - The value in one core cycle. An event in that cycle is counted but not seen.
     - REFUSED
   * - ``SNAPQ_HIGH_N``, ``LOGQ_HIGH_N``
     - The value in one core cycle. A level reaches its mark one cycle later.
     - The mark is cleared in one core cycle and the clear wins over a higher level in
       that cycle. From the next cycle the mark follows the level again.

Resets in traffic
^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Outcome
   * - ``ech_rst_n_N`` alone
     - ``chN_snap_req`` falls at once and ``chN_*`` inputs are ignored. Partial
       vectors and records, the FIFO and the words of channel N not yet granted for
       read are discarded, and a word on ``c_vld`` in the cycle of the assertion is
       lost. Reads of channel N granted up to that cycle complete, and their words
       leave the drain port with ``drn_chan`` N. Other channels lose no cycle. Accesses
       to channel N's ech registers and ``WORDS_OUT`` return NOCLK unless they are
       REFUSED, and one under way may or may not take effect.
   * - ``core_rst_n`` alone
     - Every channel is reset as by its own ``ech_rst_n``, and the scheduler, bank
       slices, drain pipeline, skid buffer and output register are cleared, so every
       word queued or in flight is lost. A word with ``drn_valid`` high when the reset
       asserts is delivered on the next edge. Accesses to every ech and core register
       return NOCLK unless they are REFUSED, while ``ID`` and ``RING_ERR`` answer.
   * - ``ring_rst_n`` alone
     - Every packet on the ring is lost and ``ring_o_vld`` falls on the next edge. An
       access that has reached its domain may still take effect there, whole and before
       any later access to that domain. Capture and drain lose no cycle and keep their
       configuration.
   * - All together
     - The block is cleared whole. The resets may be released in any order, and each
       domain leaves reset as given under Clocks and resets. Until then an access to
       a domain still in reset returns NOCLK unless it is REFUSED.

An access whose request reaches its domain while that domain is in reset returns NOCLK,
even if the reset ends before the time-out. An access started after the domain has left
reset is performed normally.
