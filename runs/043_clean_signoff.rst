One make signoff with the top's clock leaf step as a stage
==========================================================

This run is ``make signoff RUN=43`` in a new clone, started at commit e5f80f3 with an
empty ``build/``, since the build folders of run 42 were no longer on the machine. Its
inputs before the ECOs are those of runs 41 and 42 (the frozen outlines and every RTL
change since the freeze). The top's ECO stages run the clock leaf step of
``flow/scripts/eco_top.tcl`` (dea04dc) as part of ``top-eco``, on the partition's views
after its ECO.

When the partition's route had run for an hour, the machine read about as slow as in
run 42, and the top's ECO waits for both the partition's ECO and the top's route.
Commit 4fcf36e gives the partition's ECO 10 threads and the top's route 5 (5 and 10
before). The make processes were stopped while ``chan-route`` ran on, and ``make signoff
RUN=43`` was started again in the same clone once that stage had written its stamp, so
that the stages before kept their stamps and the two stages after it started at 4fcf36e.
The clone took commit 9513896 (the hand-off's read-back, below) before the partition's
sign-off; that file is no input of a stage before the hand-off.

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
     - e5f80f3
     - 12
     - 22 min 53 s
     - partition to global routing
   * - top-build
     - e5f80f3
     - 5
     - 44 min 29 s
     - top to global routing on the partition's views at global routing
   * - chan-route
     - e5f80f3
     - 10
     - 2 h 7 min 29 s
     - 0 router violations (detailed route 2 h 1 min 46 s)
   * - top-route
     - 4fcf36e
     - 5
     - 1 h 48 min 17 s
     - 0 router violations (13,653, 1,762, 1,415, 43, 3, 3 and 0 in its iterations;
       detailed route 1 h 44 min 45 s)
   * - chan-eco
     - 4fcf36e
     - 10
     - 1 h 45 min 48 s
     - one held net split (``ech_rst_sync_n``, one load); repair ends at func setup
       +20.1 ps, shift hold +15.5 ps at SS and +6.0 ps at FF on estimates (359 cells,
       673 nets and 1,429 beside them); route round 1 went 6,647, 1,155, 994, 46, 8, 8
       and 0 violations, and sign-off's routing check counted 0 markers
   * - chan-eco-fix
     - 9513896
     - 4
     - 4 s
     - nothing to do
   * - chan-signoff
     - 9513896
     - 4
     - 32 min 6 s
     - **SIGNOFF PASS** (27 checks passed; lock compared)
   * - top-eco
     - 9513896
     - 11
     - 57 min 48 s
     - clock leaf step (8 clock buffers); repair to func setup +5.6 ps and hold +10.0 ps
       at FF on estimates; 583 cells new, resized or moved, 1,152 nets changed and 2,252
       beside them; route round 1 went 13,756, 942, 599, 11, 1, 1 and 0 violations, and
       sign-off's routing check counted 0 markers; 11 held cells' supply pins connected
   * - top-eco-fix
     - 9513896
     - 11
     - 6 s
     - nothing to do
   * - top-eco-final
     - 9513896
     - 11
     - stopped after its repair, before its route, at the session's end
     - repair on the routed ECO database to func setup +6.6 ps at SS and hold +5.1 ps at
       FF, shift hold +26.3 ps at SS and +5.1 ps at FF, with the routed parasitics of the
       nets that it keeps

The partition's ECO repeated run 41's second pass figure for figure, at 10 threads where
run 41 ran it at 5: the same repair figures, the same 359 cells, and the same violations
in each route iteration.

The top's clock leaf step in its ECO
------------------------------------

The first repair session of ``top-eco`` read the four ``ring_clk`` leaves of ``u_regs``
over the step's 55 ps at SS on the routed parasitics before the ECO, as run 42's routed
top did, and put 8 clock buffers on them:

.. code-block:: text

   eco before: setup -91.4 ps, tns -92.0 ps at slow, hold 8.2 ps at slow, hold -3.5 ps at fast
   eco: clock net clknet_4_1__leaf_ring_clk_regs reads 65.4 ps at slow: half perimeter 94.9 um, routed M2 43.6 M3 7.5 M4 46.8
   eco: clock buffer eco_clock_6224 at 138.6 42.4 um for 2 loads of clknet_4_1__leaf_ring_clk_regs
   eco: clock buffer eco_clock_6225 at 86.7 43.1 um for 1 loads of clknet_4_1__leaf_ring_clk_regs
   eco: clock net clknet_4_0__leaf_ring_clk_regs reads 62.2 ps at slow: half perimeter 91.8 um, routed M2 15.9 M3 12.1 M4 70.6
   eco: clock buffer eco_clock_6226 at 126.0 43.4 um for 4 loads of clknet_4_0__leaf_ring_clk_regs
   eco: clock buffer eco_clock_6227 at 86.7 42.8 um for 2 loads of clknet_4_0__leaf_ring_clk_regs
   eco: clock net net3785 reads 85.2 ps at slow: half perimeter 91.2 um, routed M2 46.9 M3 10.2 M4 39.2
   eco: clock buffer eco_clock_6228 at 133.8 42.7 um for 2 loads of net3785
   eco: clock buffer eco_clock_6229 at 84.4 42.8 um for 1 loads of net3785
   eco: clock net clknet_4_2__leaf_ring_clk_regs reads 75.1 ps at slow: half perimeter 83.0 um, routed M2 28.4 M3 14.1 M4 48.2
   eco: clock buffer eco_clock_6230 at 123.1 43.5 um for 4 loads of clknet_4_2__leaf_ring_clk_regs
   eco: clock buffer eco_clock_6231 at 101.0 42.5 um for 1 loads of clknet_4_2__leaf_ring_clk_regs
   eco after 8 clock buffers on 4 clock leaves over 55.0 ps: setup -91.4 ps, tns -92.0 ps at slow, hold -9.2 ps at slow, hold -16.8 ps at fast

The repair took the hold misses that the new clock arrivals made (-16.8 ps at FF) to
+10.0 ps on estimates, and the route kept the ECO in its first round. The last stage of
the top's ECO (``top-eco-final``) starts with the same step on the routed ECO database,
read on its own extraction; there it reported:

.. code-block:: text

   eco before: setup -12.4 ps, tns -12.4 ps at slow, hold 5.3 ps at slow, hold 0.9 ps at fast
   eco: no register clock pin over 55.0 ps at slow

So after the top's ECO route no register clock pin of the top reads over 55 ps at SS on
the flow's extraction, where run 42's routed top read 85.2 ps at SS before its ECO. That
is the flow's figure, not sign-off's (sign-off reads clock slew at TT). The setup miss of
-12.4 ps at SS on routed parasitics is what the last ECO round exists for (run 41's
top-eco left -1.5 ps and -12.9 ps at sign-off in its two passes). The run was stopped
after that round's repair (func setup +6.6 ps on estimates), before its route, at the
session's end, so the top's last route, its names stage, its sign-off,
``make scan``, ``make fourstate``, ``make measure`` and the hand-off did not run, and
the top is not signed off. ``make signoff RUN=43`` in the run's clone resumes at
``top-eco-final`` while its build folder is kept.

The hand-off, tried on the routed layouts
-----------------------------------------

``make handoff`` has never run on signed-off layouts. Its per-level target
(``handoff-cre_chan``, then ``handoff-cre_top``) was run in a scratch build folder on
this run's routed partition before its ECO, and on the routed top before its ECO with
those partition views, to try the files that it writes before the run reaches it. Its
first session on the partition stopped at the read-back of the func SDC: one output delay
written as 811.5749 ps read back as 811.5750 ps (``q_snap_req``), and the read-back
compared the lines as text. Commit 9513896 compares each line's numbers within one unit
of the fourth decimal, in the order of the lines' words; a copy of the SDC with a second
``set_output_delay`` on ``q_snap_req`` (no ``-add_delay``, so the timer drops the first)
still fails it. Run again, the partition's four SDC files read back (456 port delays in
func, 450 in shift), and the shift files give these source latencies to the clocks of the
partition's ``core_clk`` and ``ring_clk`` pins:

.. list-table::
   :header-rows: 1

   * - File
     - ``scan_clk_core``
     - ``scan_clk_ring``
   * - ``cre_chan.shift.SS.sdc``
     - 275 ps
     - 370 ps
   * - ``cre_chan.shift.TT.sdc``
     - 235 ps
     - 290 ps
   * - ``cre_chan.shift.FF.sdc``
     - 215 ps
     - 245 ps

On the routed top before its ECO, with those partition views, the top's target wrote its
views and SDC files, and they read back: 782 port delays in func and 770 in each shift
file. The top's three shift files are the same, since the top's shift constraints do
not depend on the corner.
These are scratch results on layouts before their ECOs, not the hand-off of a signed-off
run; the manifest and the reports that ``make handoff`` writes from sign-off's outputs
did not run.

Noticed
-------

- The machine ran the stages at about run 42's speed: ``chan-route`` took 2 h 7 min,
  against 51 min in run 41 on the same inputs. Its detailed route's first four
  iterations took 15, 23, 21 and 14 minutes at 10 threads, 2 to 3.5 CPU hours each.
- The partition's ECO repeated run 41's second pass exactly at 10 threads, so the thread
  count of its route did not change the result here.
- The ECO's last report reads shift hold at FF against the SS budget
  (``eco after, cre_chan.shift.sdc``: hold -118.9 ps at fast), as in run 41; sign-off,
  one corner a session with the FF budget, reads +3.7 ps.
- ``runs/signoff.csv`` holds the partition's figures of this run's sign-off and the
  top's of run 29, the last top that reached SIGNOFF PASS.
