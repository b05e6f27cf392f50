Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each
finding below was accepted, and the plan carries its fix. A second review of the plan
added findings R1 to R4, and a review of the revision that followed the first full pass
added DR16 to DR19.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With ``SNAP_LEN`` 256 a snapshot is 32 words and 96 bits, so its last bits and
       its CRC wait in the residue for the next snapshot, and the log of the epoch
       overflows behind them.
     - critical
     - The snapshot stream is padded after every CRC. The log stream is closed and
       padded at each snapshot start, on ``FLUSH`` and after 64 idle ech cycles.
     - bench run ``idle_end`` and model test ``test_snapshot_word_counts``
   * - DR2
     - A log header that states a vector count is sent before a snapshot closes the
       record early, and the host loses alignment.
     - critical
     - Each vector starts with a tag and the record ends with an end tag that holds
       the count.
     - model test ``test_record_closed_after_each_count`` and bench decoding in every
       run
   * - DR3
     - With a long ``SNAP_LEN`` the next request arrives in the middle of a shift and
       one record mixes two states under a good CRC.
     - high
     - A request waits for the previous record to be written whole. The quadrant marks
       the captured vector with ``beat_snap``. A misplaced ``chain_first`` closes the
       record with an inverted CRC and sets a sticky error.
     - bench run ``framing``
   * - DR4
     - Grants made by separate round-robin arbiters send two reads into the single
       read-data stage in one cycle.
     - critical
     - One scheduler grants every pair in one cycle, at most one read a cycle, with a
       fixed read latency.
     - bench run ``workload`` (``drain_words_per_cycle``) and model ``cre_sched``
   * - DR5
     - A 2,048-bit snapshot needs 257 words of a 256-word queue and is deferred for
       ever, and long snapshots starve the held log.
     - high
     - ``SNAP_LEN`` is 64, 128, 192 or 256 and ``SNAP_INTERVAL`` at least 16. Other
       values are refused.
     - bench runs ``ring`` and ``workload``
   * - DR6
     - At depth 6 the Gray pointer wraps from 1110 to 0000, and a sample taken during
       the change reads eight words in a six-entry FIFO.
     - high
     - The pointers count through the 2N codes at the centre of a Gray sequence.
     - unit test ``tb_xfifo_ptr`` (runs ``xfifo_ptr_d6``, ``_d7``, ``_d8`` and ``_d12``)
   * - DR7
     - With a quadrant clock stopped, a reset clears only the core side of the FIFO and
       words already delivered come out again.
     - high
     - A reset port for each domain, synchronisers that assert at once, and a reset of
       both sides of every crossing.
     - bench runs ``reset_chan``, ``reset_core`` and ``clock_stop``
   * - DR8
     - A ring read of a stopped quadrant waits for ever and stops the ring.
     - medium
     - A 16-cycle time-out returns ``NOCLK``. The request and its data stay raised until
       the target answers, so a capture that a restarted target makes late takes the
       timed-out access whole, and the next access to that domain loads its data only
       after that answer. After a ring reset the held data are raised once more as a
       no-op, and no access is loaded until the target has answered that round.
     - bench run ``clock_stop`` and unit tests ``ring_hs_stale`` and ``ring_hs_ring_rst``
   * - DR9
     - At ``SNAP_LEN`` 64 with the drain stalled, a log queue spans more than four
       epochs and a two-bit compare releases words early.
     - medium
     - The drain counts snapshots in full and compares full epochs.
     - bench run ``epochs`` and model ``cre_msgs``
   * - DR10
     - The first floorplan gave the top about 10% utilization and a 46 um channel.
     - high
     - Partitions in two end columns with a 10 um channel, SRAMs in two rows, a die of
       about 480 x 80 um.
     - floorplan check in CI
   * - DR11
     - Hold buffers on 884 SRAM inputs take the top past 8% of its cell area.
     - high
     - The SRAMs are clocked about 100 ps early from the skew schedule and joined to
       the register tree after it is built.
     - runs 9 to 29, under Hold buffers by run. The target has been met since run 11.
   * - DR12
     - A repeated M6 trunk to registers 590 um from the root takes 348 to 408 ps.
     - medium
     - The compact die keeps every top register within about 450 um of the root.
     - runs 11 to 31, under Top insertion delay by run. The die is 541 um wide, and with
       the drain in the east channel (runs 11 to 31) it stood 510 um from the root,
       beyond the 450 um that the fix assumes. Since run 32 the drain's read end lies
       at x = 318 to 365 um, within about 370 um of the root (DR17). Open.
   * - DR13
     - The kind, epoch and ``eos`` tags are lost when a word enters a 128-bit queue
       entry.
     - medium
     - The ingress keeps an ``eos`` pointer table and an epoch tag for each log entry.
     - bench ordering check in every run and model ``cre_msgs``
   * - DR14
     - The key vector's stamp depends on which side counts the vector boundary.
     - medium
     - The quadrant marks the captured vector with ``beat_snap``.
     - bench check of each key vector's stamp in every run
   * - DR15
     - A stop that consumes a packet returns no read data, and a stop that forwards it
       at hop count zero lets the next stop execute it again.
     - medium
     - Every stop decrements the hop count and only the stop that receives zero
       executes.
     - bench run ``ring`` and unit test ``tb_ring_node``
   * - R1
     - When every vector of many epochs is dropped, the next log word's two-bit epoch
       is taken against the previous log word and resolves 24 epochs too early, so
       it leaves ahead of its snapshot.
     - high
     - The ingress resolves each log epoch against its full count of snapshot last
       words, and tags each log entry with the full epoch.
     - bench run ``epochs``, model ``cre_msgs`` and model test
       ``test_resolution_of_a_jump_from_2_to_28``
   * - R2
     - A reset of one quadrant clears the packer but not the channel's queues and
       counts in the top, so the packer's room count and the read pointer disagree
       until a core reset.
     - high
     - Either reset clears the whole channel on both levels. Reads already granted
       complete.
     - bench runs ``reset_chan``, ``reset_core``, ``reset_ring`` and ``reset_all``
   * - R3
     - A core reset while a quadrant clock is stopped reopens the FIFO's read side
       against a write pointer that was never reset, and stale words come out.
     - high
     - The read side is also held in reset by the write side's reset, brought to
       ``core_clk`` through a synchroniser.
     - bench run ``clock_stop``
   * - R4
     - A restarted shift after a misplaced ``chain_first`` forms a second record with
       its own ``eos``, so the drain counts two snapshots for one epoch.
     - high
     - The restarted shift is discarded, and no new request is made before its last
       bit. Each accepted ``beat_snap`` gives one record.
     - bench run ``framing``
   * - DR16
     - ``drn_valid`` is the AND of the output valid and the registered ready, and the
       same net feeds the grant logic. At placement the port path took 396 ps at SS
       with the drain in the east channel. With the drain's registers at x = 367 um,
       about 175 um more wire (about 105 ps) lands on a budget of 1000 - 550 - 30 =
       420 ps.
     - high
     - The port gets a gate of its own at the east edge of the drain region, which
       drives only the repeated port wire.
     - the drain port paths at SS in the sign-off of a clean ``make signoff`` run, with
       the port path before and after in its record. Run 33 reached global routing with
       no ``drn_*`` port among the worst paths and stopped before sign-off. In run 35's
       sign-off preview of the routed top before its ECO, no ``drn_*`` output missed
       setup at SS, and the ``drn_ready`` input broke the slew limit (0.48 ns), for
       which its driver now stands in the east channel. In run 38, after the top's
       global-route repair, ``drn_data[115]`` misses setup by 34.6 ps on
       global-routing parasitics, and a preview of the routed top before its ECO (own
       output, not a record) reads -44.9 ps at SS on ``drn_data[120]``, whose port
       wire runs 178 um from its driver to the east edge. The top's ECO repair, tried
       ahead with its own output, stopped there (RSZ-3017) until commit 9c42aea let it
       put a repeater in front of the port, after which it reads +1.0 ps, and +1.7 ps
       after its repair, on estimates. Open.
   * - DR17
     - With the drain about 370 um from the root, run 31's trunk reaches it at about
       250 ps on global-routing parasitics. Each of the drain's clock gates drives 131
       registers through two buffer levels under the gate, which cost about 165 ps, so
       the latest register lands near 415 ps against 350 ps. In run 31 global routing
       did not converge with every clock net that reaches no register held to M6 and
       M7.
     - high
     - The drain's large gates are split into clones of at most about 16 registers,
       fed from taps on the trunk's last stage and placed among their registers. Only
       the nets between trunk stages are held to M6 and M7. The supply grid stays as
       it is, since each 2.7 um period of M6 leaves about 30 free tracks.
     - the top's insertion delay at the tree stage and at global routing, judged before
       any detailed route as runs 30 and 31 judged the earlier trunks, and
       ``make measure`` on the routed top of a clean ``make signoff`` run. Run 33 reads
       322.6 to 370.8 ps at the tree stage and stopped before ``make measure``, and run
       35 reads up to 370.7 ps there (374.9 ps for the top built again), and stopped in
       the top's ECO before ``make measure``. Run 38's routed top reads 382.9 ps
       before its ECO (``make measure``'s script with its own output). Open.
   * - DR18
     - The synchronisers' first stages are scan flops on the chains, so a shift-mode
       exception on them would be wrong. In shift the top delivers a partition's core_clk
       and ring_clk pins about 350 ps after its ech_clk pins, and in a capture pulse
       a first stage takes the new Gray bit 232 ps inside its hold window.
     - critical
     - No exception. The partition's shift constraints give its core_clk and ring_clk
       pins the later arrival that the top delivers in shift, so the partition's hold
       repair adds delay at the first-stage data inputs that cross from ech_clk.
     - flat timing in shift at SS and FF (``make measure``) on a clean
       ``make signoff`` run. Run 33 built both levels with the fix and stopped before
       ``make measure``. Run 29, before the fix, reads -232.3 ps at SS and -180.6 ps
       at FF. Run 35 built both levels with it and stopped before ``make measure``; its
       top before the ECO delivered the east partitions' core_clk 200.3 ps after
       ech_clk at FF against the budget's 170 ps (261.1 ps at SS against 260 ps), and
       flat shift hold there reads -39.2 ps at FF. Commit d6825bd raises the budget to
       275, 235 and 215 ps at SS, TT and FF (ring_clk 370, 290 and 245 ps). Run 38
       builds both levels with it; before the ECOs flat shift hold reads -53.3 ps at SS
       and -85.5 ps at FF (``make measure``'s script with its own output), where the
       partition alone still missed 66.5 ps at FF before its ECO's repair. That repair
       takes the partition's hold-buffer share from 7.79% to 8.92%, over the 8%
       target (run 38's record, section Hold buffers after the partition's ECO). Open.
   * - DR19
     - ``make signoff`` runs every step in series. The partition to GDS takes about
       1.3 h, its ECO 0.9 h, the top before routing 0.5 h, the top's detailed route
       2.6 to 4.3 h, its ECO route 1.3 to 2.3 h and sign-off 1 h, which is 8 to 10
       hours in all.
     - high
     - Both modes are repaired before one detailed route. The top is placed and
       globally routed on the partition's views at global routing while the partition
       routes in detail, and routed in detail on the partition's routed views while
       the partition's ECO and sign-off run beside it. The thread count is pinned, and
       the stages and their times are recorded.
     - the stage times of a clean ``make signoff`` run in its record. Run 33 recorded
       them through both levels' routed GDS (3 h 57 min) and stopped in the
       partition's ECO. Run 35 kept the top's placement on the views at global routing
       and had both levels routed 2 h 58 min after its start; its partition ECO took
       2 h 17 min and its fix stage 49 min, beside the top's ECO (1 h 10 min to its
       second round). In run 38 the partition took 25 min 26 s to global routing
       and 1 h 32 min 36 s to its routed GDS, and the top 50 min 49 s to global
       routing (its second start). Open.

Hold buffers by run
-------------------

The figures are the top's hold buffers as a share of its cell area.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Run
     - Layout
     - Hold buffers
   * - 9
     - the skew schedule moved the SRAM clocks 108 ps early
     - 8,326 at global routing, 10.8% of the cell area. Of these, 2,793 ended on scan
       inputs, 4,975 more stood in their chains, and about 380 ended on SRAM inputs.
   * - 11
     - the top's chains ordered by clock group and the partitions fed apart from the
       tree
     - 4,356 after routing, 5.99% (met)
   * - 13
     - with the flow's hold checks across clocks
     - 6.41% after routing (met)
   * - 17
     - after two ECOs in func and shift (the second at a 10 ps hold margin), with the
       SRAM clocks moved 91 ps later
     - 7.21% (met, with 0.8 points left)
   * - 21
     - after four ECOs, the last two at a 10 ps hold margin
     - 7.48% (met)
   * - 22
     -
     - 7.50% (met)
   * - 25
     - after eight ECOs
     - 7.51% (met)
   * - 26
     -
     - 7.54% (met)
   * - 27
     -
     - 7.54% (met)
   * - 29
     - after the tree edits of run 28
     - 7.66% (met)

Top insertion delay by run
--------------------------

The figures are the arrival of ``core_clk`` at the top's registers, against the limit of
350 ps.

.. list-table::
   :header-rows: 1
   :widths: 8 40 22 30

   * - Run
     - Layout and reading
     - Insertion delay
     - Notes
   * - 11
     - ``make measure`` on the routed top
     - 510.4 ps
     - Partition flops at 548.2 ps, within 595 ps. The tree builder puts seven delay
       buffers in front of the ungated registers to match 411 gated branches. The M6
       and M7 trunk is not built.
   * - 13
     - SLVT buffers and clock gates, global routing, placement parasitics
     - 372.4 to 495.0 ps
     - Up to six of the tree builder's delay buffers are on the gated branches as well.
   * - 17
     - ``make measure`` after the top's ECOs
     - 507.2 ps
     -
   * - 21
     -
     - 511.9 ps
     -
   * - 22
     -
     - 511.0 ps
     -
   * - 25
     -
     - 511.2 ps
     -
   * - 26
     -
     - 511.6 ps
     -
   * - 27
     -
     - 510.7 ps
     -
   * - 28
     - three delay buffers out and seven BUFx12 in front of the earliest branches
     - 475.1 ps
     - skew within the top 54.2 ps, from 115.0 ps
   * - 29
     -
     - 474.5 ps
     - skew 55.5 ps
   * - 30
     - the trunk built by hand on the placement and balanced, tree stage only
     - 447.0 ps with the clock wires on M5 estimates, 377.2 ps on M7
     - 459.2 and 417.6 ps for the tree builder
   * - 31
     - the trunk in the flow, global routing
     - 353.1 to 482.2 ps on global-routing parasitics
     - 441.8 to 569.1 ps for the tree builder

A what-if with all 53 delay buffers out still reads 509.1 ps.
