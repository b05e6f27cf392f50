Ordering and replay models
==========================

The ordering rule and the drain are checked by two Murphi models, run with Rumur
before the scheduler and drain RTL is written. ``cre_msgs`` follows the words of two
channels from the packer, through the clock-crossing FIFO and the ingress, into the
queues and out of the drain port. ``cre_sched`` follows the bank scheduler and the drain
pipeline cycle by cycle. Both are kept in ``model/murphi`` and run outside CI with
``make model``. Generated C and binaries go to ``build/u_murphi``.

Message model
-------------

Each channel emits snapshot words, the last marked ``eos``, and log words, each with
its epoch modulo 4, into a FIFO. The ingress resolves the full epoch of a log word from
its count of ``eos`` words received, writes the snapshot and log queues, keeps the table
of ``eos`` write pointers and tags each log entry with its full epoch. The drain counts
the ``eos`` words it has granted for each channel and grants a log head only when its tag
is not ahead of that count. Granted words pass through a skid buffer to the port, and a
stall of the fabric is any step in which no word leaves. The drain's choice is free, so
every grant order is covered.

A vector that finds no room in the log queue is dropped and leaves no word, so a
channel can take several snapshots with no log word between them. A channel reset
clears the partition, the FIFO, both queues, the tables and the drain counts, while
words already granted stay in the skid buffer and still leave.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - channels
     - 2 (channel 1 takes no snapshot)
     - 4
   * - words per snapshot
     - 2
     - 9 to 33
   * - FIFO depth
     - 2
     - 6
   * - snapshot queue, ``eos`` table
     - 4 words, 2 entries
     - 256 words, 29 entries
   * - log queue
     - 3 words
     - 64 words
   * - skid buffer
     - 2 words
     - every read in flight
   * - snapshots per run
     - 6 on channel 0
     - unbounded

Six snapshots let the first log word of a channel carry epoch 5 or 6, a jump of more
than four epochs past the last word resolved.

The model fails on any of these:

* a word of an epoch that the ingress cannot expect, or a write to a full queue or
  table (a message that the state does not expect),
* a word leaving under another channel, or out of sequence within its stream,
  including a loss or a repeat (ownership and data),
* a word sent and never accounted for in the FIFO, a queue or the skid buffer,
* the ``eos`` table disagreeing with the snapshot stream,
* a log word leaving before the last word of its epoch's snapshot (order),
* a held log head with no snapshot anywhere upstream for it to wait for, or a state
  from which the block cannot drain empty (deadlock).

Scheduler model
---------------

One rule is one core cycle, with each channel's ingress offering a snapshot word, a
log word or nothing, and ``drn_ready`` high or low. Two channels own snapshot pairs SP0
and SP1 and share log pair LP0. Each ingress holds one pending write. The scheduler
grants every pair in the cycle, with the pair's turn between the read and the writes
and the turn between the two writers of LP0 updated in the same cycle. At most one read
is granted, and when the drain's first choice loses its pair to a write, the next
drainable queue in the drain's order whose pair is free is read. The drained ``eos``
count moves with the grant register, so a log queue waiting for that snapshot is
drainable in the next cycle.

A granted read passes the grant register, the pair's slice address register, the
SRAM, the pair's slice data register, the repeater and the output register, which gives
``drn_valid`` six cycles after the grant. The output register loads a word only at the
end of a cycle with ``drn_ready`` high, and a word that cannot enter it waits in the skid
buffer. A read is granted only while the words in the pipeline after the grant
register, counted after the cycle's moves, and the words in the skid buffer number
fewer than the skid depth.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
   * - pairs
     - SP0, SP1, LP0
     - SP0 to SP3, LP0, LP1
   * - queues
     - 2 snapshot, 2 log, 2 words each
     - 4 snapshot, 4 log
   * - words per snapshot, snapshots per channel
     - 1, 1
     - 9 to 33, unbounded
   * - pending writes per ingress
     - 1
     - 2
   * - skid credit
     - 2
     - every read in flight

The model fails on any of these:

* two reads meeting at the repeater,
* a pair granted to a read and a write in one cycle,
* an overflow of the skid buffer or of a queue,
* a word leaving out of sequence within its queue,
* a log word leaving before the last word of its snapshot,
* a pending write waiting more than 3 cycles,
* a queued word that can no longer move.

The write bound follows from the turns. A write to LP0 can lose one cycle to the read,
one to the other writer and one more to the read, and is granted in the fourth cycle.

Results
-------

``make model`` runs each model on two threads of the build host.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``cre_msgs``
     - 3,634,949
     - 21,473,228
     - 122 s
     - no error
   * - ``cre_sched``
     - 526,106
     - 9,469,908
     - 58 s
     - no error

Fault runs
----------

Each model has a constant ``FAULT`` that replaces one rule with a wrong one.
``make model-faults`` builds a copy of each model with ``FAULT`` set in
``build/u_murphi`` and fails unless the checker reports the expected error. Each
counterexample is a directed test for the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Model, fault
     - Wrong rule
     - Counterexample
     - Directed test
   * - ``cre_msgs`` 1
     - the ingress resolves a log word's epoch against the previous log word
     - four snapshots pass with no log word, the next log word (epoch 4) is taken as
       epoch 0 and leaves before snapshot 4's last word
     - a channel whose vectors are all dropped over four and then five snapshots,
       with the drain stalled so that the new epoch's log word waits for its snapshot
   * - ``cre_msgs`` 2
     - the drain compares the log head's tag and its drained count in two bits
     - an epoch 0 log word is still queued when two snapshots have drained, looks two
       epochs ahead and is held for ever
     - a log queue filled while the port is stalled, then two or more snapshots drain
       before its last words, which must all leave
   * - ``cre_sched`` 1
     - the skid credit leaves out the read in the repeater stage
     - ``drn_ready`` falls while reads fill the pipeline, and the third word finds the
       skid buffer full
     - ``drn_ready`` dropped in each of the six cycles after a run of back-to-back
       grants and held low, with every word checked
   * - ``cre_sched`` 2
     - the second choice is read without checking that its pair is free
     - writes are pending on two pairs whose queues are both drainable, and one pair
       is granted to a read and a write
     - writes to two pairs in the cycle in which both of their queues are the drain's
       next choices

The 2-bit compare fails in both directions. It releases a log word four epochs ahead,
and it holds for ever a word two epochs behind, so the tags and the drained counts
must be compared in full.

Limits
------

The message model gives the partition the top's read pointers at once. The
synchroniser delay only makes the partition see less room. Setting ``POINTER_LAG``
adds the delay as a separate step, but a first run with the delay and snapshots on both
channels had not ended after 15 minutes, so the delay is not checked. The model also
leaves out the ``c_rdy`` handshake, the loss record as a record of its own, the order in
which the two sides of a channel leave reset, and ``core_rst_n``. Channel 1 sends only
epoch 0 log words, so the two channels meet at the drain but only channel 0 exercises
the epochs.

The scheduler model has one-word snapshots, one snapshot per channel, one pending
write per ingress and a skid credit of 2, so it checks the rules but not the
throughput. It has no reset, no ingress tables and no epoch resolution, which the
message model covers, and it leaves out LP1 and channels 2 and 3, which repeat LP0.

Rules taken by the models
-------------------------

The models settle the points below. The interface specification gives the outcome of
the first and the third (sections Resets in traffic and Drain port), and the plan gives
the ingress's rule for the last.

* Words of channel N granted before the channel's reset leave after it, with
  ``drn_chan`` set to N. They belong to the stream before the reset and count towards
  no epoch after it.
* A log word is drainable when its tag is at most the count of its channel's ``eos``
  words granted, both compared in full (modulo 64 in the design). The count moves with
  the grant, so the log word can be granted from the next cycle.
* A queue word is drainable from the cycle after its write grant.
* A pair is contested in a cycle when a write is pending on it and the drain's read
  wants it. The winner hands the next contested turn to the loser, and an uncontested
  grant leaves the turn as it was. When the first choice loses its pair, that pair's
  turn passes to the read even though the read goes elsewhere in that cycle. The RTL
  (``bank_sched``) hands the turn on after every grant, contested or not. A write grant
  passes the turn of the pair to the read, and a read grant passes it to the writes.
* A pending write to a pair is granted within 4 cycles of becoming pending.
* The model's output register holds only a word that leaves in the next cycle, so its
  skid credit counts the words in the pipeline after the grant register and in the skid
  buffer but not that register. In the design the output register takes a word whenever
  it is empty or its word leaves, also while the registered ``drn_ready`` is low, and a
  read holds its credit from its grant until its word leaves the port (the interface
  specification, section Contention).
* A log word whose 2-bit epoch is neither the ``eos`` count nor the count plus one,
  modulo 4, is an error in the model. The ingress takes it as the count plus one
  (the plan, section Queues and banks), which the interface specification does not state.
