One make signoff with the packer's close epochs and the held register handshake
===============================================================================

This run is ``make signoff`` in a new clone at commit 1bd0883 with an empty ``build/``,
started without ``RUN=``. Run 38's clone and its stamped stages were lost with the build
cache before its ECOs ended, so run 38 signed off neither level. Against run 38 this run
carries three RTL changes, each with a unit test that fails without it:

- the packer keeps each log close request's epoch from the moment it is made, or for a
  snapshot's own close the epoch that the snapshot opens (commit 87ab608, unit test
  ``epoch_close``)
- a register handshake keeps its request and its data until the target answers, also
  after the time-out, and answers a request found at the target's reset release without
  performing it (commit f0c4a5b, unit test ``ring_hs_stale``)
- ``ack_ok``, the target's mark of a performed access, reaches one ring register, taken
  while the acknowledge is synchronised (commit 1bd0883)

and the hand-off's shift SDC written once for each corner (commit cf41dbc), which no
stage before the hand-off reads.

First start at 21237b9
----------------------

The run was first started at commit 21237b9, with ``ack_ok`` in the ring side's finish
term. Its partition build (14 min 54 s at 12 threads) showed the shift hold repair at SS
starting from the handshake's ring-side registers:

.. code-block:: text

   worst slack min -221.95
   [INFO RSZ-0046] Found 213 endpoints with hold violations.
           0 |  0 |   0 | 0 | +0.0% | -221.950 | -22418.064 | u_regs/u_ech_hs/u_ack_sync/meta$_DFF_P_/D
          10 |  0 |  26 | 0 | +0.1% | -209.704 | -20974.414 | u_regs/u_ech_hs/rdata[22]$_SDFFE_PN0P_/D
   [INFO RSZ-0032] Inserted 857 hold buffers.

In shift every clock port carries ``scan_clk``, and the partition's ``ring_clk`` pin is
budgeted 370 ps after ``ech_clk`` at SS, so every path from an ``ech_clk`` register into
a ``ring_clk`` register needs about that much delay. ``ack_ok`` in the finish term
reached every ring register that an answer updates. Commit 1bd0883 takes it into one
register, and the run was started again from an empty build. The ring-side read data
(``rdata``) and the acknowledge synchroniser stay such endpoints, as before.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Time
     - Result
   * - chan-build
     - 1bd0883
     - 12
     - 14 min 53 s
     - partition to global routing; setup -12.1 ps and TNS -30.9 ps on global-routing
       parasitics; shift repairs inserted 855 (SS) and 740 (FF) hold buffers and the
       global-route repair 184; hold-buffer share 7.43% (312.8 of 4,209.3 um2, 27,724
       cells)
   * - top-build
     - 1bd0883
     - 5
     - 19 min 41 s
     - top to global routing on the partition's views at global routing; setup +4.4 ps
       after the global-route repair (22 endpoints before it), hold +6.0 ps; 2,223 hold
       buffers at the tree stage and 475 at global routing, share 3.92%
   * - chan-route
     - 1bd0883
     - 10
     - 36 min 46 s
     - 0 router violations (9,245, 1,311, 1,105, 72, 8, 8 and 0 over the passes); setup
       -50.1 ps and TNS -388.3 ps before the ECO
   * - top-route
     - 1bd0883
     - 10
     - 30 min 20 s
     - 0 router violations (12,213, 2,019, 1,382, 34, 8, 8 and 0; detailed route 25 min 8 s)
   * - chan-eco
     - 1bd0883
     - 5
     - 55 min 8 s
     - stopped in the first route round at DRT-1231, whose retry failed (below); started
       again at the fix

The top's tree reached core_clk's registers in 384.2 to 424.2 ps at the tree stage and
376.5 to 436.8 ps at global routing, about 50 ps later than run 38's (324.0 to 384.2 ps
at global routing). The partitions' ``core_clk`` pins arrive 246.1 to 257.1 ps after
``ech_clk`` at SS, within the shift budget of 275 ps, and their ``ring_clk`` pins 311.6
to 338.0 ps, within 370 ps.

Previews before the ECOs
------------------------

Each with its own output folder outside the build, none of them a record:

- ``signoff run signoff/cre_top.toml --only slack,clocks,electrical,routing`` on the
  routed top: routing passes (6 of 6 items). Slack, clocks and electrical could not run,
  since the partition's final views are written only at the end of its ECO.
- ``flow/measure/run.sh`` (``make measure``'s script) on both routed levels, the top's
  own figures with the partition's views at routing (``CHAN_LIBERTY``):

.. code-block:: text

   cre_chan      hold buffer area (% of standard cells)                      7.43%  under 8%         met
   cre_chan      core_clk insertion delay                                 183.8 ps  at most 350 ps   met
   cre_chan      ech_clk insertion delay                                  280.0 ps  at most 350 ps   met
   cre_top       hold buffer area (% of standard cells)                      3.92%  under 8%         met
   cre_top       offset */u_ram/clk (core_clk)                           -103.3 ps  -100 +-20 ps     met
   cre_top       core_clk insertion delay                                 442.2 ps  at most 350 ps   MISSED
   cre_top       core_clk unscheduled skew                                 66.2 ps  at most 80 ps    met
   flat/func/SS  worst setup slack                                        -51.5 ps  at least 0 ps    MISSED
             u_ch0/u_xfifo/rd_addr[1]$_SDFFE_PN0P_/QN (core_clk) -> u_ch0/u_xfifo/rd_data[40]$_SDFF_PN0_/D (core_clk)
   flat/func/FF  worst hold slack                                          -4.4 ps  at least 0 ps    MISSED
   flat/shift/SS worst hold slack                                         -51.8 ps  at least 0 ps    MISSED
             scan_in[0] (scan_clk) -> g_ingress[0].u_ingress/g_eos_row[13].value[1]$_DFF_P_/SI (scan_clk)
   flat/shift/FF worst hold slack                                         -58.7 ps  at least 0 ps    MISSED
             u_ch3/u_xfifo/g_entry[5].word[90]$_DFF_P_/QN (scan_clk) -> u_ch3/u_xfifo/rd_data[90]$_SDFF_PN0_/D (scan_clk)

The flat func setup miss is the partition's own path before its ECO (-50.1 ps routed),
which the ECO repairs. The top's core_clk insertion (442.2 ps) stays over the 350 ps
target, as in every run since the trunk (pending).

Partition ECO
-------------

The repair ran against shift at SS and FF, func, and shift at SS and FF again, and
ended at func setup +0.03 ps and shift hold +6.0 ps on estimates. It changed 466 cells
and 875 nets, and the route round also reroutes 1,328 nets over or beside them. The
hold-buffer share on the repaired database is 8.36% (355.4 of 4,253.3 um2), over the
8% target (pending, as in run 38). The detailed route's first two passes ended at 6,145
and 1,186 violations (run 38: 8,148 in the first). In the third pass the router stopped:

.. code-block:: text

   [ERROR DRT-1231] Pin u_shr_rx/g_lane\[11\].word\[47\]$_DFF_P_/D does not have access point
   eco: 1 nets with a pin without access go round again: u_shr_rx/g_lane\[11\].bits\[47\]
   Error: eco.tcl, 943 invalid command name "ord::get_thread_count"

The retry of commit ec94bbd read the pin from the route's log and named its net, but the
new session that it starts asked OpenROAD for its thread count under a name that does
not exist (the command is ``ord::thread_count``), so the stage failed after 3,308 s.
The retry had been checked only on its log parsing. Commit 538ca89 corrects the call,
and the stage was started again from its repair, since the ECO script is one of its
inputs.

Hand-off shift constraints
--------------------------

The hand-off's per-corner shift SDC was read on this run's partition at global routing
with ``SIGNOFF_CORNER`` set to each corner (a probe with its own output). The written
constraints carry each corner's budget:

.. code-block:: text

   SS  set_clock_latency -source 275.0000 [get_clocks {scan_clk_core}]
       set_clock_latency -source 370.0000 [get_clocks {scan_clk_ring}]
   TT  set_clock_latency -source 235.0000 [get_clocks {scan_clk_core}]
       set_clock_latency -source 290.0000 [get_clocks {scan_clk_ring}]
   FF  set_clock_latency -source 215.0000 [get_clocks {scan_clk_core}]
       set_clock_latency -source 245.0000 [get_clocks {scan_clk_ring}]

``make handoff`` itself has not run on this run, since it needs signed-off layouts.

ECOs and the partition's sign-off
---------------------------------

The restarted partition ECO ran at 96f3003, at low priority beside run 40. Its first route
round hit DRT-1231 once more on the same pin, the retry sent that net round again in a
new session, and the round ended with 0 markers in sign-off's routing check, the first
ECO route round of a plain whole-block detailed route to reach it (7,278 s at 5 threads).
``chan-eco-fix`` then had nothing to do.

The partition's sign-off (``signoff run signoff/cre_chan.toml -j 4 --record`` in the
run's clone, 27 min) failed two checks and passed 24:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 182 s
           fail setup/func/SS: -0.072669 ns (at least 0), u_xfifo/g_entry[0].word[84]$_DFF_P_/QN to u_xfifo/rd_data[84]$_SDFF_PN0_/D; 19 of 11902 endpoints miss, by 0.4093 ns in all
   FAIL  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 6760.5 (at most 6735.3)

The failing paths are the FIFO's read data, from an ``ech_clk`` entry register to a
``core_clk`` read register under the crossing's 1.0 ns maximum delay. The worst carries
five HB4xp67 hold buffers (about 0.75 ns of the 1.05 ns arrival), which the shift hold
repairs add for the budget of 215 to 275 ps after ``ech_clk`` (pending row
``chan_hold_buffers``). The ECO's repair had read +0.03 ps on its estimates, so the
routed wires cost about 73 ps on these long buffered paths.

The die area comes from the floorplan script, which sized the partition's core width
for 58% utilization of each synthesis: the RTL changes since the freeze widened it from
the frozen 173.232 um to 173.880 um. Commit 1c2217f fixes the outline at 173.232 x
38.88 um (about 58.2% utilization at a1f4603).

The top's ECO (``top-eco``, 11 threads) repaired 644 cells and changed 1,279 nets. Its
first route round stopped at DRT-1231 on a scan input
(``g_ingress[2].u_ingress/g_eos_row[4].value[3]``) after passes of 12,612 and 962
violations; the retry's round went 12,768, 929, 488, 5 and 0 (21 min 37 s for its
detailed route). The kernel then stopped the stage for lack of memory (``Error 137``
after 3,112 s), with one OpenROAD process at 15.4 GB. The retry starts its new session
from inside the first, which keeps its own database in memory, and run 40's ECO showed
three such sessions at about 9 GB each. Neither the top's sign-off nor the checks ran.

Not checked
-----------

The top was not signed off, and ``make scan``, ``make fourstate``, ``make measure`` and
the hand-off did not run after the ECOs. The run's layouts predate commit a1f4603, and
the partition's outline is not the frozen one.
