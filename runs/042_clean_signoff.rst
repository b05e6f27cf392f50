One make signoff with the top's clock leaf step, stopped in the partition's ECO
===============================================================================

This run is ``make signoff RUN=42`` in a new clone, started at commit 92fbadf with an
empty ``build/``, since the build folders of run 41 were no longer on the machine. Its
inputs before the ECOs are those of run 41 (the frozen outlines and every RTL change since
the freeze); the partition's ECO has run 41's second-pass settings (2e549b5) and the ECO
fixes since (ccaba07: supply pins of held cells, a 5% slew margin). The top's ECO stages
read their own steps from ``flow/scripts/eco_top.tcl`` (``ECO_HOOK``), so that a change
there leaves the partition built. The clone took commits 4e5badb and dea04dc, which change
that file alone, before the top's ECO started.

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
     - 92fbadf
     - 12
     - 24 min 58 s
     - partition to global routing
   * - top-build
     - 92fbadf
     - 5
     - 49 min 1 s
     - top to global routing on the partition's views at global routing
   * - chan-route
     - 92fbadf
     - 10
     - 2 h 5 min 40 s
     - 0 router violations
   * - top-route
     - 4e5badb
     - 10
     - 1 h 12 min 35 s
     - 0 router violations
   * - chan-eco
     - dea04dc
     - 5
     - stopped after 2 h 40 min or more (route round 1)
     - repair as run 41's second pass; route round 1 went 6,647, 1,155, 994 and 46 violations in its first four iterations

The stages ran about 2.5 times slower than run 41's on the same inputs (chan-route 51 min
21 s there); the partition's ECO repair read the same figures as run 41's second pass
(one held net split, func setup +20.1 ps, shift hold +15.5 ps at SS and +6.0 ps at FF on
estimates; 359 cells, 673 nets and 1,429 beside them), and its route's first iteration
took over 40 minutes. The run stopped at the end of the working session, in the
partition's ECO route; the top's ECO, both sign-offs, the checks and the hand-off did not
run.

The top's clock slew, read on the routed top
--------------------------------------------

Run 41's top failed sign-off on clock slew at the ``ring_clk`` leaf ``net3785``
(90.4 ps at TT for 60 ps). This run's top after detailed routing, before any ECO, holds
the same tree, and the flow's own extraction (``6_final.spef``) read in OpenSTA, one
corner a session, gives these register clock pins over 50 ps at TT:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Worst pin
     - TT
     - SS
     - Pins' half perimeter
     - Routed wire
   * - ``net3785`` (``wire3795``, BUFx12f)
     - ``u_regs/ring_o_dat[2]``
     - 82.5 ps
     - 85.2 ps
     - 91.2 um
     - M2 46.9, M3 10.2, M4 39.2 um
   * - ``clknet_4_2__leaf_ring_clk_regs`` (BUFx12)
     - ``u_regs/ring_o_sop``
     - 71.8 ps
     - 75.1 ps
     - 83.0 um
     - M2 28.4, M3 14.1, M4 48.2 um
   * - ``clknet_4_1__leaf_ring_clk_regs`` (BUFx12)
     - ``u_regs/ring_o_dat[0]``
     - 61.6 ps
     - 65.4 ps
     - 94.9 um
     - M2 43.6, M3 7.5, M4 46.8 um
   * - ``clknet_4_0__leaf_ring_clk_regs`` (BUFx12)
     - ``u_regs/ring_o_dat[1]``
     - 57.9 ps
     - 62.2 ps
     - 91.8 um
     - M2 15.9, M3 12.1, M4 70.6 um

No other register clock pin of the top reads over 50 ps at TT. The cause: the tree hangs
the ``ring_o_*`` output registers of ``u_regs``, which lie at x = 84 to 133 um, on the
same four leaves as the ``u_node`` registers at x = 158 to 166 um, and drives them from
buffers at x = 168 to 177 um. Each leaf is a wire of about 90 um, nearly half of it on M2,
with up to nine loads, and its far pins see the wire's resistance: the slew is the wire's,
since SS reads only 1.04 times TT on those pins (the driver's share would scale with the
corner). The leaf is not made by an ECO: the ECOs route it again beside their changes, so
its figure moves from pass to pass (run 41: the first pass's preview passed, the second
read 82.3 ps and the third 90.4 ps at sign-off).

The mend is a step of the top's ECO (``flow/scripts/eco_top.tcl``, commit dea04dc): the
first repair session of each top ECO reads every register clock pin's slew on the input's
routed parasitics (no macro or partition pin, which sign-off does not count here), and
each clock net with a pin over 55 ps keeps on its driver the loads within 30 um of it; the
other loads, from the nearest out, go in groups no wider than 30 um, each behind its own
BUFx6f of the driver's flavour at the group's centre. The ECO's repairs then see the new
clock arrivals, and the ECO's route routes the changed nets again. On this run's routed
top the step cut the four leaves above into eight groups (one to four loads each), and
on estimates no register clock pin then read over 45 ps; hold read -9.2 ps at SS and
-16.8 ps at FF after it, which the ECO's hold repair takes up.

Two earlier forms of the step (4e5badb and before) were written and dropped before any
route: taking the driver one size up, dropped since a wire's resistance sets this slew;
and routing those leaves again as clock nets on the clock layers, dropped since the global
router gives the clock layer range only to clock nets that reach no register clock pin
(runs 23 and 35). A test session on the partition's placement found that the tree uses
BUFx12, which the ECO's own list of repair buffers leaves out, and that
``set_max_transition -clock_path`` did not make OpenSTA's ``report_check_types`` list
clock pins, so the step reads each pin's ``slew_max``.

The step, tried on the routed top
---------------------------------

The top's ECO (``make -f flow/Makefile top-eco`` at dea04dc, with the stage's margins of
10 ps, its two constraint sets and the step) ran in a scratch copy of this run's routed
top, outside the stages, on the partition's views after its route, since its views after
its ECO did not yet exist. Its first repair session:

.. code-block:: text

   eco before: setup -91.4 ps, tns -92.6 ps at slow, hold 8.2 ps at slow, hold -3.4 ps at fast
   eco: clock net clknet_4_1__leaf_ring_clk_regs reads 65.4 ps at slow: half perimeter 94.9 um, routed M2 43.6 M3 7.5 M4 46.8
   eco: clock net clknet_4_0__leaf_ring_clk_regs reads 62.2 ps at slow: half perimeter 91.8 um, routed M2 15.9 M3 12.1 M4 70.6
   eco: clock net net3785 reads 85.2 ps at slow: half perimeter 91.2 um, routed M2 46.9 M3 10.2 M4 39.2
   eco: clock net clknet_4_2__leaf_ring_clk_regs reads 75.1 ps at slow: half perimeter 83.0 um, routed M2 28.4 M3 14.1 M4 48.2
   eco after 8 clock buffers on 4 clock leaves over 55.0 ps: setup -91.4 ps, tns -92.6 ps at slow, hold -9.2 ps at slow, hold -16.8 ps at fast
   eco after repair, estimated: setup 5.0 ps, tns 0.0 ps at slow, hold 27.3 ps at slow, hold 10.0 ps at fast

After the shift session (hold +10.0 ps at FF on estimates) the route took 586 cells new,
resized or moved, 1,158 nets changed and 2,266 beside them (run 41's first pass: 557,
1,108 and 2,200). Its first detailed-route iteration took 25 minutes and ended at 13,908
violations. Its later iterations went 932, 635, 17
and 0 violations. The ECO's routing check (``flow/eco_check.sh``, which runs sign-off's
routing check from the project's folder) ended with verdict 'error' in the scratch copy,
whose project folder has no build of its own, so the check did not judge this route; the
finish session was then run by hand with round 1 kept on the router's count of 0. It read
setup +5,003.1 ps in shift and hold +10.8 ps at SS and +1.7 ps at FF on its extraction.

On that extraction (the flow's, read in OpenSTA one corner a session) no register clock
pin of the top reads over 60 ps at TT; the worst is 50.8 ps at TT (54.7 ps at SS) on
``u_regs/u_node/execute``, a load that stays on the driver of
``clknet_4_2__leaf_ring_clk_regs``, and the far loads behind the new buffers read under
45 ps. Before the ECO the same reading was 82.5 ps. The leaves' driver nets still carry
their long wires to the new buffers (``net3785``: M2 51.2, M3 7.1, M4 34.8 um). Sign-off
did not run on this top, which is a scratch result on the partition's route views and
not a stage of the run; the figure is the flow's extraction, not sign-off's.

Noticed
-------

- The machine ran this run's stages about 2.5 times slower than run 41's.
- SRAM clock pins behind the skew schedule's delay chains read up to 124.0 ps at TT
  (``g_snap_pair[1]``) on the same parasitics; sign-off's clock slew figure counts
  register clock pins of cells (7,527 pins at run 41's sign-off, against 7,551 that
  OpenSTA's ``all_registers -clock_pins`` gives with the SRAMs and partitions).
