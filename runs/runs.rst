Runs
====

Each row is a run that decided something. Slack is setup slack at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, after placement with ideal clocks
unless the stage says otherwise. Commits name the scripts and RTL the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS core_clk (ps)
     - WNS ech_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 40e413b
     - cre_top (estimate)
     - placement, repair
     - +15
     - n/a
     - 0
     - not run
     - not run
     - not run
     - about 4,300 um2 of own cells
     - `top timing estimate <001_top_timing_estimate.rst>`_
   * - 2
     - 0407de7
     - cre_chan, FIFO_DEPTH 8
     - detailed placement
     - +48.1
     - +284.4
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 199.8 x 35.1 um, 23,081 cells, 3,798 um2, 56.5%
     - `partition trial <002_chan_trial.rst>`_
   * - 3
     - 0407de7
     - cre_top
     - detailed placement
     - +13.8
     - +269.0
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 630.9 x 85.9 um, own cells 25.4% of the free area
     - `top trial <003_top_trial.rst>`_
   * - 4
     - 597cd1b, 3c236e8
     - both
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench and mutants <004_bench.rst>`_
   * - 5
     - 4c7f3af
     - cre_chan, cre_top
     - detailed placement
     - +140.0 (chan), -1.4 (top)
     - +343.9 (chan), +316.2 (top)
     - 0 (chan), -1.4 (top)
     - not run
     - not run
     - not run
     - 177.12 x 38.07 um and 550.8 x 91.8 um, top 48.7% at the start
     - `floorplan at 6:1 <005_floorplan_6to1.rst>`_
   * - 6
     - RTL 3cfb953, flow as in 1df6e98 with a 10 ps hold margin
     - cre_chan
     - clock tree and repair
     - -2.1 (after repair)
     - -2.1 (after repair)
     - -19.1
     - met, 4,088 hold buffers (7.1% of cell area)
     - not run
     - not run
     - 173.232 x 38.88 um
     - `partition clock tree trial <006_chan_tree_trial.rst>`_
   * - 7
     - 0c3822f, 1df6e98
     - cre_chan, cre_top
     - detailed placement
     - +139.2 (chan), -1.5 (top)
     - +231.0 (chan), +152.6 (top)
     - -1.5 (top)
     - not run
     - not run
     - not run
     - top 541.08 x 90.18 um, 52.6% at the start
     - `top utilization from the inset <007_top_inset.rst>`_
   * - 8
     - RTL 044a8bc, flow as in 1df6e98 with scan_en's pairs false
     - cre_chan
     - detailed routing
     - +15.7 (global route)
     - +15.7 (global route)
     - 0
     - met, 3,031 hold buffers
     - 0
     - 4 after the fifth pass
     - 22,150 cells at placement
     - `partition to detailed routing <008_chan_route.rst>`_
   * - 9
     - 4df90d7
     - cre_top
     - global routing
     - +3.1
     - met
     - 0
     - met, 8,326 hold buffers (10.8% of cell area)
     - 0
     - not run
     - 26,717 cells at placement
     - `top clock tree <009_top_tree.rst>`_
   * - 10
     - RTL 044a8bc, flow as in run 8
     - cre_chan
     - GDS, whole sign-off
     - +123.5 (extracted)
     - +123.5 (extracted)
     - 0
     - func met (+3.0 ps at FF); shift -63.1 ps on 46 endpoints
     - 0
     - 0 router markers, 0 DRC
     - 173.232 x 38.88 um, 63.5% after routing, 4,112.3 um2 of cells
     - `partition sign-off <010_chan_signoff.rst>`_
   * - 11
     - 77f25de
     - cre_top
     - GDS, whole sign-off
     - +4.7 (global route); output_setup -89.3 on a scan port at sign-off
     - met
     - 0 in the flow
     - 4,356 hold buffers (5.99% of cell area); sign-off misses on scan-port, ring and shift paths
     - 0
     - 0 router markers; 2 LVS shorts at partition edges
     - 541.08 x 90.18 um, 57.0% final utilization, 5,305.0 um2 of own cells
     - `top chain order, clock feed and routing <011_top_tree_feed.rst>`_
   * - 12
     - 9fd64e3
     - cre_chan
     - ECO (stopped), sign-off of run 10's layout
     - +123.5 (extracted)
     - +123.5 (extracted)
     - 0
     - shift -63.1 ps, as run 10; ECO repair +25.9 ps estimated, not routed
     - 0
     - ECO route stopped with DRT-1231 in its third pass
     - as run 10
     - `partition shift-mode ECO <012_chan_shift_eco.rst>`_
   * - 13
     - da90dd6
     - cre_top
     - GDS, whole sign-off
     - +3.9 (global route); -35.0 on two scan outputs at sign-off
     - met
     - 0 in the flow
     - 6.41% of cell area; sign-off misses at FF into the partitions (-11.1, -8.4 ps) and on shift outputs (-61.4 ps)
     - 0
     - 0 router markers; DRC, LVS and routing clean
     - 24,911 cells at placement, 56.5% final utilization, 5,187.0 um2 of own cells
     - `top grid, SLVT tree and bank slices <013_top_grid_tree.rst>`_
   * - 14
     - ad3ea83
     - cre_chan
     - ECO routed, whole sign-off
     - +32.7 (c_log_rptr[5] into its synchroniser, behind shift-mode hold buffers)
     - +32.7
     - 0
     - shift -62.4 ps on 25 endpoints behind clock gates; func met
     - 0
     - 2 corner-spacing markers at sign-off
     - 4,117.3 um2 of cells
     - `partition ECO routed <014_chan_eco_route.rst>`_
   * - 15
     - ad3ea83, 25abd18
     - cre_chan
     - shift ECO with scan_en free, routed; whole sign-off
     - -9.3 (c_log_rptr[5:6] into their synchroniser, behind shift hold buffers)
     - -9.3
     - -11.5
     - shift met at SS and FF; 352 hold buffers
     - 0
     - 65 routing markers, 7 DRC markers, against wires the ECO route held
     - 4,138.0 um2 of cells
     - `shift ECO with the scan enable free <015_chan_eco_scan_en_free.rst>`_
   * - 16
     - 3567188
     - cre_chan
     - func and shift ECO, three marker rounds; whole sign-off
     - -0.012
     - -0.012
     - -0.012
     - met, worst +4.9 ps
     - 0
     - 4 corner-spacing markers; DRC clean
     - 4,139.7 um2 of cells
     - `func ECO with marker rounds <016_chan_eco_func_rounds.rst>`_
   * - 17
     - 29585e9, 2516683
     - cre_top
     - two ECOs on run 13's layout, two marker rounds; whole sign-off
     - -32.5 at scan_out[38]
     - met
     - -32.5
     - -9.0 ps at FF on 11 endpoints in u_drain (func and shift)
     - 0
     - 45 routing markers, 1 short, 2 DRC markers from the ECO's route
     - 5,235.5 um2 of cells
     - `top ECOs <017_top_eco.rst>`_
   * - 18
     - b90534e
     - cre_chan
     - fourth marker round, threshold swap on two hold buffers; whole sign-off
     - met
     - met
     - 0
     - met
     - 0
     - 2 corner-spacing markers; DRC clean
     - 4,139.7 um2 of cells; 63.9% final utilization
     - `fourth round and threshold swap <018_chan_round4_vt.rst>`_
   * - 19
     - b90534e
     - cre_chan
     - fifth marker round; whole sign-off
     - +0.46
     - +0.46
     - 0
     - met, worst +4.9 ps at FF
     - 0
     - 0 router violations; routing, DRC and LVS clean; SIGNOFF PASS
     - 4,139.7 um2 of cells; 63.9% final utilization
     - `fifth marker round <019_chan_round5.rst>`_
   * - 20
     - 817436d
     - cre_top
     - third top ECO on the signed-off partition; whole sign-off
     - -8.0 (scan output)
     - -44.6 (scan output)
     - -52.7
     - met, worst +3.3 ps at FF
     - 0
     - 11 routing markers, 2 shorts of one clock net, 2 DRC markers
     - 5,247.5 um2 of cells
     - `third top ECO <020_top_eco3.rst>`_
   * - 21
     - ce66e56
     - cre_top
     - fourth top ECO; whole sign-off
     - -2.0 (scan output)
     - met
     - -2.0
     - met, worst +5.6 ps at FF
     - 0
     - 2 corner-spacing markers; DRC and LVS clean
     - 5,251.2 um2 of cells; 56.8% final utilization
     - `fourth top ECO <021_top_eco4.rst>`_
   * - 22
     - 88081d4
     - cre_top
     - fifth top ECO; whole sign-off
     - -7.7 (scan output)
     - met
     - -7.7
     - met, worst +3.0 ps at FF
     - 0
     - routing, DRC and LVS clean; one clock pin's slew over at TT
     - 5,252.0 um2 of cells; 56.8% final utilization
     - `fifth top ECO <022_top_eco5.rst>`_
   * - 23
     - 7d78ca3
     - cre_top
     - sixth top ECO; whole sign-off
     - -39.8 (scan output)
     - met
     - -39.8
     - met, worst +6.5 ps at FF
     - 0
     - routing, DRC and LVS clean; one port register's clock 54.7 ps from the mean
     - 5,253.0 um2 of cells
     - `sixth top ECO <023_top_eco6.rst>`_
   * - 24
     - b74ea0e
     - cre_top
     - seventh top ECO (on run 22); whole sign-off
     - +4.6
     - met
     - 0
     - met, worst +6.1 ps at FF
     - 0
     - one M2 short between a moved register and a held wire; one scan input's slew over
     - 5,251.9 um2 of cells
     - `seventh top ECO <024_top_eco7.rst>`_
   * - 25
     - 0b268ff
     - cre_top
     - eighth top ECO; whole sign-off, SIGNOFF PASS
     - +6.1 (scan output)
     - met
     - 0
     - met, worst +6.1 ps at FF
     - 0
     - routing, DRC and LVS clean
     - 5,252.3 um2 of cells; 56.8% final utilization
     - `eighth top ECO <025_top_eco8.rst>`_
   * - 26
     - 7f8380f
     - cre_top
     - ninth top ECO; whole sign-off, SIGNOFF PASS
     - +7.2 (scan output)
     - met
     - 0
     - met, worst +5.6 ps at FF
     - 0
     - routing, DRC and LVS clean
     - 5,254.6 um2 of cells; 56.8% final utilization
     - `ninth top ECO <026_top_eco9.rst>`_
   * - 27
     - bd79072
     - cre_top
     - tenth top ECO; whole sign-off, SIGNOFF PASS
     - +6.0 (scan output)
     - met
     - 0
     - met, worst +5.8 ps at FF
     - 0
     - routing, DRC and LVS clean
     - 5,255.5 um2 of cells; 56.8% final utilization
     - `tenth top ECO <027_top_eco10.rst>`_
   * - 28
     - ab6305c
     - cre_top
     - eleventh top ECO (on run 26; core_clk tree edits); sign-off stopped after two checks failed
     - +6.2 (scan output)
     - met
     - 0
     - met, worst +6.5 ps at FF
     - 0
     - two corner-spacing markers; one pin 4.8 ps over the slew limit
     - core_clk skew within the top 54.2 ps, insertion 475.1 ps
     - `eleventh top ECO <028_top_eco11.rst>`_
   * - 29
     - ab6305c
     - cre_top
     - twelfth top ECO (on run 28); whole sign-off, SIGNOFF PASS
     - +6.0 (scan output)
     - met
     - 0
     - met, worst +7.2 ps at FF
     - 0
     - routing, DRC and LVS clean
     - 5,264.1 um2 of cells; 56.9% final utilization; core_clk skew within the top 55.5 ps
     - `twelfth top ECO <029_top_eco12.rst>`_
   * - 30
     - dc27db2, 89270a8
     - cre_top (estimate)
     - clock tree only, on run 26's placement; not routed
     - n/a
     - n/a
     - n/a
     - not run
     - not run
     - not run
     - core_clk registers at 374.4 to 447.0 ps (M5 wire estimates) and 343.6 to 377.2 ps (M7) with a hand-built, balanced trunk, against 385.3 to 459.2 and 339.7 to 417.6 ps with the flow's tree
     - `top core_clk trunk at the tree stage <030_top_tree_trial.rst>`_
   * - 31
     - 2291a55, 09c27a2
     - cre_top (estimate)
     - tree and global routing with the hand-built trunk, on run 13's placement; not routed in detail
     - -42.6 (scan output, global-routing parasitics)
     - n/a
     - -68.1
     - +6.0 ps after the stage's repair
     - 0 (clock range M4 to M7); not converged with M6 and M7
     - not run
     - core_clk registers at 353.1 to 482.2 ps on global-routing parasitics, against 441.8 to 569.1 ps for the tree builder
     - `top core_clk trunk in the flow <031_top_trunk_flow.rst>`_
   * - 32
     - edecafa
     - cre_top, cre_chan (trials)
     - top to global routing in three builds, the partition's shift hold repair before routing
     - -30.7 (``drn_data[4]``, build C, global-routing parasitics)
     - n/a
     - -101.8 (build C)
     - -7.5 ps after the stage's repair (build C, an SRAM data input)
     - 0 (trunk stage nets on M6 and M7)
     - not run
     - core_clk registers at 309.1 to 368.5 ps on global-routing parasitics (build C; 336.4 to 404.1 ps in build B)
     - `revised floorplan and clock <032_revision_trials.rst>`_
   * - 33
     - 923f4d1
     - cre_chan, cre_top (``make signoff`` from a clean clone)
     - both levels routed to GDS; stopped in the partition's ECO (global routing overflow)
     - -3.3 (partition, routed, before its ECO); -8.4 (top, scan outputs, global-routing parasitics)
     - n/a
     - -3.8 (partition, routed)
     - -138.6 ps at FF in shift (partition, routed), with the SS budget read at FF
     - 0 in both levels' flow; 5,117 in the partition's ECO route
     - 0 router violations at both levels before the ECO
     - core_clk at the top's registers 322.6 to 370.8 ps at the tree stage
     - `one clean make signoff <033_clean_signoff.rst>`_
   * - 34
     - 005fce9
     - cre_chan (ECO stage by hand on run 33's routed partition)
     - ECO repairs and route; not finished in the session
     - +4.3 (estimated after the repair)
     - n/a
     - 0 (estimated)
     - +6.0 ps at FF in shift (estimated after the repair, one corner a session)
     - none reported in the ECO's global route
     - 0 after the first route round; 123 checker markers, then 27 router markers after the second round; not finished
     - 223 cells changed, against 1,421 in run 33
     - `partition ECO with per-corner shift repair <034_chan_eco_corners.rst>`_
   * - 35
     - d49bdd7, then 0e56351 to df8cd19 (clone commits with main's fixes)
     - cre_chan, cre_top (``make signoff`` from a clean clone, no ``RUN=``)
     - both levels routed and through their ECOs' first rounds; the partition's ECO and fix stage ended with 7 markers, the top's ECO stopped in its second round; not signed off
     - -3.3 (partition, routed, before its ECO); -23.3 (top built again, ``scan_out[22]``, global-routing parasitics); +10.9 (top after its ECO repair, estimated)
     - n/a
     - -3.8 (partition, routed)
     - 336 buffers at the top's global routing, 603 more in its ECO
     - 0 at both levels (the top kept its placement on the views at global routing)
     - 0 router violations at both levels before the ECOs; the partition 97, 29, 15 and 7 markers counted by sign-off after its rounds, the top 212 after its first
     - core_clk at the top's registers up to 374.9 ps at the tree stage; the partition's shift budget short of the top's delivery by 30.3 ps at FF
     - `one make signoff to the release layouts <035_clean_signoff.rst>`_
   * - 36
     - d6825bd
     - cre_chan, cre_top (``make signoff`` from a clean clone, no ``RUN=``)
     - started with the raised shift budget; the partition built to global routing (35 min 52 s) and the top placed (47 min 37 s); the partition's detailed route running when the run stopped and its build folder was lost; not finished
     - n/a
     - n/a
     - n/a
     - 793 hold buffers at the partition's shift repair at FF, against 668 in run 35
     - n/a
     - n/a
     - n/a
     - `one make signoff with the raised shift budget <036_clean_signoff.rst>`_
   * - 37
     - abc367a (comment-only commits to 56f5413)
     - cre_chan, cre_top (``make signoff`` from a clean clone, no ``RUN=``)
     - partition to global routing, top to global routing; stopped in the partition's detailed route for the ``q_snap_req`` budget
     - -19.8 (partition, global-routing parasitics)
     - -106.6 (top, ``ch1_snap_req``, global-routing parasitics)
     - -51.4 (partition)
     - 793 hold buffers at the partition's shift repair at FF; 3,180 at the top's tree stage
     - 0 (top)
     - n/a
     - n/a
     - `one make signoff with ECO rounds that hold nothing <037_clean_signoff.rst>`_
   * - 38
     - c346d81, 946b12d (top's build again), ec94bbd (partition's ECO again)
     - cre_chan, cre_top (``make signoff`` from a clean clone, no ``RUN=``)
     - both levels routed; the partition's ECO stopped once at DRT-1231 and ran again at ec94bbd; the clone and its stages were lost with the build cache before the ECOs ended, so neither level was signed off
     - -15.9 (partition, routed, before its ECO); +4.1 (partition after its ECO repair, estimated); -44.9 (top routed before its ECO, ``drn_data[120]``, sign-off preview)
     - met at the top after its global-route repair (``chN_snap_req`` no longer among the worst)
     - -25.9 (partition, routed)
     - 800 hold buffers at the partition's shift repair, 512 in its ECO (share 7.79% to 8.92%); 1,885 at the top's tree stage, 111 at its global routing (share 3.19% routed)
     - 0 (top)
     - 0 router violations at both levels before their ECOs; sign-off's routing check passes on the top
     - n/a
     - `one make signoff with the q_snap_req budget from the pin <038_clean_signoff.rst>`_
   * - 39
     - 1bd0883 (21237b9 first, stopped after the partition's build)
     - cre_chan, cre_top (``make signoff`` from a clean clone, no ``RUN=``)
     - both levels routed to 0 router violations; the partition's ECO stopped at DRT-1231 in its first route round (retry fixed in 538ca89), ran again at 96f3003 to 0 markers, and its sign-off failed on func setup (-72.7 ps, u_xfifo read data) and die area (6,760.5 um2, outline not the frozen one); the top's ECO reached 0 router violations and was then stopped by the kernel for lack of memory
     - -50.1 (partition, routed, before its ECO); +0.03 (partition after its ECO repair, estimated); +4.4 (top at global routing)
     - met at the top after its global-route repair
     - -388.3 (partition, routed)
     - 855 (SS) and 740 (FF) at the partition's shift repairs and 184 at its global routing (share 7.43%), 8.36% after its ECO repair; 2,223 at the top's tree stage and 475 at its global routing (share 3.92%)
     - 0
     - 0 router violations at both levels before their ECOs; sign-off's routing check passes on the top
     - n/a
     - `one make signoff with the packer's close epochs and the held register handshake <039_clean_signoff.rst>`_
   * - 40
     - a1f4603
     - cre_chan, cre_top (``make signoff RUN=40`` from a clean clone)
     - both levels routed to 0 router violations; the partition's ECO reached 0 markers on its third try after two DRT-1231 stops; stopped there, since the partition's outline (173.880 um wide) was not the frozen one
     - -18.1 (partition, routed, before its ECO); +0.7 (partition after its ECO repair, estimated)
     - n/a
     - -66.3 (partition, routed)
     - 2,723 (SS) and 572 (FF) at the partition's shift repairs, 419 at its global routing
     - 0
     - 0 router violations at both levels before their ECOs; 0 markers after the partition's ECO
     - n/a
     - `one make signoff with the no-op round after a ring reset <040_clean_signoff.rst>`_
   * - 41
     - 1c2217f (builds and routes); 2e549b5, ccaba07 (ECOs, partition sign-off); c30eabc, c402695 (top's ECO again and its last round, by hand)
     - cre_chan, cre_top (``make signoff RUN=41`` from a clean clone)
     - partition SIGNOFF PASS (27 checks, frozen outline); top SIGNOFF FAIL on clock slew alone (90.4 ps at TT for 60 ps on 13 pins of the ring_clk leaves of u_regs)
     - +9.6 (partition, sign-off); top slack met at sign-off
     - met
     - 0
     - partition 8.10% (missed), top 4.61%
     - 0
     - 0 markers at both levels; DRC and LVS pass at both
     - 6,735.3 um2 partition die
     - `one make signoff on the frozen outline with every RTL change since the freeze <041_clean_signoff.rst>`_
   * - 42
     - 92fbadf (builds and routes); dea04dc (partition's ECO; the top's clock leaf step)
     - cre_chan, cre_top (``make signoff RUN=42`` from a clean clone)
     - both levels routed to 0 router violations; the top's clock slew cause read on its routed database (four ring_clk leaves of about 90 um, up to 82.5 ps at TT); stopped in the partition's ECO route at the session's end
     - +20.1 (partition's ECO repair, estimated)
     - n/a
     - n/a
     - shift hold +15.5 (SS) and +6.0 (FF) at the partition's ECO repair, estimated
     - 0
     - 0 router violations at both levels before their ECOs
     - n/a
     - `one make signoff with the top's clock leaf step, stopped in the partition's ECO <042_clean_signoff.rst>`_
   * - 43
     - e5f80f3 (builds and routes); 4fcf36e (partition's ECO, top's route); 9513896 (partition's sign-off, top's ECO)
     - cre_chan, cre_top (``make signoff RUN=43`` from a clean clone)
     - partition SIGNOFF PASS (27 checks) with run 41's figures; the top's ECO ran the clock leaf step as a stage (8 clock buffers) and was stopped in its route at the session's end
     - +9.6 (partition, sign-off)
     - n/a
     - 0 (partition)
     - partition +20.2 / +3.7 (func SS / FF), +5.5 / +3.7 (shift), sign-off
     - 0
     - partition clean at sign-off; top 0 router violations before its ECO
     - partition die 6,735.3 um2
     - `one make signoff with the top's clock leaf step as a stage <043_clean_signoff.rst>`_

Noticed and left
----------------

- Two partition mutants that no port can see (a one-cycle-early return to idle in the
  register state machine, and a delay of an operation that emits nothing), two that need
  2^32 lost vectors, and a fifth that inverts data that the CRC operation never uses
  (run 4).
- The global router gives its clock layer range (M4 and above) only to clock nets that
  reach no register clock pin, so a repeater's net in front of a clock pin goes on M2 and
  M3 (run 23). In the top's ECO the layer script turned every clock net but the trunk's
  into a signal net again, so the ECO's nets for the upper layers kept the signal range
  there, and the tree nets were written as signal nets (run 35; fixed in commit d6825bd
  for the next run).
- Placement estimates of an ECO's new long nets read 50 ps better than sign-off on the
  scan output in run 23, and half the slew on a moved register's scan input in run 24.
  The what-if of run 28's tree edits read 68.2 ps of skew where the routed layout read
  54.2 ps.
- The top's power read 85.4 mW in run 17 against about 111.6 mW in runs 13 and 20 to 29,
  because run 17's sign-off counted the partitions without power.
- The skew step takes out and puts back the SRAM clock pins' delay buffers in every ECO
  (8 to 12 cells each time), within the schedule's tolerance.
- The scan ports are timed in func mode at the chain's clock with a 500 ps budget, which
  binds the east partitions' scan outputs and inputs across the die.
