One make signoff on the frozen outline with every RTL change since the freeze
=============================================================================

This run is ``make signoff RUN=41`` in a new clone, started at commit 1c2217f with an
empty ``build/``. It holds every RTL change since the freeze (87ab608, f0c4a5b, 1bd0883
and a1f4603) and the partition's frozen outline of 173.232 x 38.88 um (144 rows, 58.2%
starting utilization). Its ECO and sign-off stages ran again at commit 2e549b5 after the
first pass through them failed (below); the stages before the ECOs kept their stamps,
since their inputs did not change.

First pass at 1c2217f
---------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - chan-build
     - 12
     - 16 min 2 s
     - partition to global routing
   * - top-build
     - 5
     - 23 min 43 s
     - top to global routing on the partition's views at global routing
   * - chan-route
     - 10
     - 51 min 21 s
     - 0 router violations
   * - top-route
     - 10
     - 32 min 2 s
     - 0 router violations
   * - chan-eco
     - 5
     - 1 h 37 min 7 s
     - repair to func setup +3.6 ps on estimates (26 VT swaps); route round 1 went 6,331,
       1,205, 1,012, 41, 5, 5 and 0 violations with no DRT-1231 stop, and sign-off's
       routing check counted 0 markers
   * - chan-eco-fix
     - 4
     - 6 s
     - nothing to do
   * - chan-signoff
     - 4
     - 24 min 17 s
     - SIGNOFF FAIL on slack alone (25 passed)
   * - top-eco
     - 11
     - 31 min 22 s
     - repair to func setup +1.8 ps and hold +10.0 ps at FF on estimates (543 + 3 hold
       buffers, 557 cells, 1,108 nets and 2,200 beside them); route round 1 to 0 markers
   * - top-eco-fix, top-names
     - 11, 4
     - 6 s, 41 s
     - nothing to fix; port net names restored
   * - checks
     - 2
     - 4 min 33 s
     - ``make scan`` failed on the top's netlist; ``make fourstate`` passed;
       ``make measure`` failed (below)

The top's sign-off did not run, since it follows the partition's.

The partition's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 421 s
           fail setup/func/SS: -0.024255 ns (at least 0), u_xfifo/rd_addr[1]$_SDFFE_PN0P_/QN to u_xfifo/rd_data[107]$_SDFF_PN0_/D; 4 of 11919 endpoints miss, by 0.0309 ns in all
           fail hold/shift/SS: -0.063892 ns (at least 0), u_reset/u_ech_sync/u_stage2/QN to u_reset/u_ech_to_core/meta$_DFF_P_/D; 1 of 11919 endpoints miss, by 0.06389 ns in all
           fail hold/shift/TT: -0.091723 ns (at least 0), u_reset/u_ech_sync/u_stage2/QN to u_reset/u_ech_to_core/meta$_DFF_P_/D; 1 of 11919 endpoints miss, by 0.09172 ns in all
           fail hold/shift/FF: -0.11287 ns (at least 0), u_reset/u_ech_sync/u_stage2/QN to u_reset/u_ech_to_core/meta$_DFF_P_/D; 1 of 11919 endpoints miss, by 0.1129 ns in all

Every other check passed, the goals (die area 6,735.3 um2 at the frozen outline) and DRC
among them. The two misses have separate causes, both read from the ECO's log:

- The shift hold miss is the ech reset synchroniser's output ``ech_rst_sync_n`` into the
  ``core_clk`` synchroniser ``u_ech_to_core``. That net also feeds ``q_snap_req``
  (``snap_req = requested && rst_n``), whose cone the shift repair holds
  (``SHIFT_KEEP_PORTS``), so the hold repair found the endpoint in every shift session and
  inserted nothing (RSZ-0064, -60.2 ps at SS and -110.2 ps at FF on estimates). In runs 39
  and 40 a placement buffer had split the net, so the register's D was on a net of its
  own; in this run it was not.
- The func setup miss is on ``u_xfifo``'s read data. The func session read +3.6 ps after
  26 VT swaps, and the two shift sessions after it added hold buffers on those paths.

Commit 2e549b5 puts a held net's loads that lie outside the held cone and miss hold behind
a buffer of their own (``eco_split_*``) before the hold repair, and runs the partition's
repair as shift, func, shift, func, shift at FF, shift at SS, with a setup margin of
20 ps in its sessions. Tried on this run's routed partition in a scratch folder, the
sessions read: the split and the hold repair take shift hold to +15.5 ps at SS and
+6.0 ps at FF; the second func session starts at -8.2 ps and ends at +20.1 ps; the shift
session at FF after it starts at -5.9 ps and ends at +6.0 ps; a func session after that
starts at +20.1 ps, so the last shift sessions take nothing from func setup.

The top, before its sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preview of the top's sign-off (``--only slack,clocks``, own output folder) on the first
pass's top found setup -1.5 ps at SS on ``u_drain``'s ``log_avail`` (2 endpoints, no hold
buffer on the path) and hold -5.5 ps at FF from ``ring_i_dat[0]``, where the capture
clock's last wire reads 21 ps and 66 ps of slew. The top's ECO had read +1.8 ps and
+10.0 ps on estimates. Commit 2e549b5 gives the top's repair margins of 10 ps (setup) and
15 ps (hold).

The checks
~~~~~~~~~~

``make scan`` stopped on the top: the ECO drives ``drn_data[117]`` from a port repeater
by an assign, and the shift netlist that the test writes keeps only the cells of the
chains, so the repeater's net lost its only implicit declaration and Icarus refused the
assign. Commit 33eb582 declares scalar wires that an assign names; the test then passes
on this pass's netlists (``cre_chan`` 8 chains, 5,909 scan flops; ``cre_top`` 40 chains,
31,151 scan flops).

``make measure`` on the first pass's layouts:

.. code-block:: text

   cre_chan      hold buffer area (% of standard cells)                      8.06%  under 8%         MISSED
   cre_top       hold buffer area (% of standard cells)                      4.59%  under 8%         met
   cre_top       core_clk insertion delay                                 393.5 ps  at most 350 ps   MISSED
   flat/func/SS  worst setup slack                                        -25.6 ps  at least 0 ps    MISSED
   flat/func/SS  worst hold slack                                         -31.5 ps  at least 0 ps    MISSED
             u_regs/ring_o_dat[5]$_SDFF_PN0_/QN (ring_clk) -> ring_o_dat[5] (ring_clk)
   flat/func/FF  worst hold slack                                          -0.2 ps  at least 0 ps    MISSED
   flat/shift/SS worst hold slack                                         -61.7 ps  at least 0 ps    MISSED
   flat/shift/FF worst hold slack                                         -97.9 ps  at least 0 ps    MISSED

The flat setup and shift hold misses are the partition's two misses above. The flat func
hold miss at SS is a top output port: flat timing reads the top's constraints, whose
ring port budgets take ``at_mean_arrival ring_clk`` over every ``ring_clk`` register of
the netlist that is loaded, and in the flat netlist that mean includes the partitions'
1,032 ``ring_clk`` registers (472.5 ps of insertion against 252.9 ps at the top's 200).
This cause is read from the constraints and the figures; it was not confirmed by a run
with the top's registers alone.

Second pass at 2e549b5 and ccaba07
----------------------------------

``make signoff RUN=41`` was started again in the same clone at 2e549b5. The four build and
route stages were skipped with their inputs unchanged. While ``chan-eco`` routed, a preview
of the top's sign-off on the first pass's top (``--only`` with every check but slack,
clocks, routing and DRC, own output folder) failed ``grid`` and ``ir``: 22 supply pins of
11 partition balance buffers were on no net, because ``global_connect`` skips held cells
(ODB-0383) and ``partition_balance.tcl`` holds its buffers. Commit ccaba07 frees such cells
for ``global_connect`` in the ECO's finish, and gives ``repair_design`` a 5% slew margin;
it was pulled into the clone during ``chan-eco``'s route, so that stage's route and finish
sessions read it (neither change acts on the partition, whose repair had ended and which
has no such cells). The stage's stamp holds the digest of 2e549b5.

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Time
     - Result
   * - chan-eco
     - 2e549b5
     - 1 h 16 min 59 s
     - one held net split (``ech_rst_sync_n``, one load); repair ends at func setup
       +20.1 ps, shift hold +15.5 ps at SS and +6.0 ps at FF on estimates (359 cells, 673
       nets and 1,429 beside them); route round 1 went 6,647, 1,155, 994, 46, 8, 8 and 0
       violations, and sign-off's routing check counted 0 markers
   * - chan-eco-fix
     - ccaba07
     - 5 s
     - nothing to do
   * - chan-signoff
     - ccaba07
     - 18 min 50 s
     - **SIGNOFF PASS** (27 checks passed; lock compared)
   * - top-eco
     - ccaba07
     - 27 min 29 s
     - margins 10 ps (setup) and 15 ps (hold): 1,540 hold buffers; setup +5.6 ps on
       estimates (RSZ-0062 at ``scan_out[38]``); 1,568 cells, 3,113 nets and 4,672 beside
       them; route round 1 to 0 markers; 11 held cells' supply pins connected
   * - top-names
     - ccaba07
     - 32 s
     - port net names restored
   * - checks
     - ccaba07
     - 4 min 23 s
     - ``make scan`` and ``make fourstate`` passed; ``make measure`` failed (below)
   * - top-signoff
     - ccaba07
     - 18 min 52 s
     - SIGNOFF FAIL on slack, clocks and electrical (26 passed)

The partition's sign-off
~~~~~~~~~~~~~~~~~~~~~~~~

The partition of this pass is signed off: ``SIGNOFF PASS cre_chan: 27 passed; not
applicable: frozen, macros, antenna, rebuilt, levels, faults, record``, with the lock
compared. Its worst slacks:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - +9.6 ps (``u_xfifo`` read data)
     - +20.2 ps
     - +10.1 ps
     - +3.7 ps
   * - shift
     - +5,431.8 ps
     - +5.5 ps
     - +10.1 ps
     - +3.7 ps

Die area 6,735.3 um2 (the frozen outline), cell area 4,248.1 um2, 23,494 cells after
synthesis, 6.55 mW at TT on the workload, static IR drop 0.088% (VDD) and 0.093% (VSS),
port skews within their limits. ``make measure``: hold buffers 8.10% of cell area
(missed, pending ``chan_hold_buffers``), SLVT 13.63%, insertion 168.5 (core), 298.9 (ech)
and 160.0 (ring) ps, unscheduled skew 23.9, 67.8 and 20.3 ps.

The top's sign-off
~~~~~~~~~~~~~~~~~~

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 67 s
           fail slew/func/SS: 25 pins over; worst g_ingress[3].u_ingress/_3894_/C 0.3522 ns (at most 0.32), g_ingress[3].u_ingress/_3424_/C 0.3521 ns (at most 0.32)
   FAIL  slack        40 of 42 items passed, 72 s
           fail output_setup/func/SS: -0.012867 ns (at least 0), u_drain/drn_data[117]$_DFF_P_/QN to drn_data[117]; 1 of 186 endpoints miss, by 0.01287 ns in all
           fail hold/func/FF: -0.004342 ns (at least 0), scan_in[12] to u_ch0/scan_in[4]; 1 of 16867 endpoints miss, by 0.004342 ns in all
   FAIL  clocks       11 of 13 items passed, 372 s
           fail slew/func/TT: 82.323 ps (at most 60), u_regs/ring_o_sop$_SDFF_PN0_/CLK; 6 of 7527 pins over

Grid, IR, DRC, LVS, routing, power, goals and levels passed. Read from the reports: the
slew misses are on a 73-load net in ``g_ingress[3]`` driven by a BUFx10 placement buffer;
``drn_data[117]`` is driven by the ECO's odb-made BUFx4 port repeater into 31.6 fF (174 ps
of slew at the port); the hold miss is an input port path into ``u_ch0`` through five
buffers, the last driving 17.4 fF; the clock slew miss is on a ``ring_clk`` leaf that the
first pass did not break. The first pass's preview with a hold margin of 10 ps had broken
neither slew limit, so the 15 ps margin (1,540 hold buffers against 543, and 4,672 nets
routed again beside the changes against 2,240) is taken as the cause of the new slew
misses; this was reasoned from the two passes and not separated by a run.

Third top pass at c30eabc and c402695, by hand
-----------------------------------------------

The top's ECO was run again with margins of 10 ps (setup and hold; 542 hold buffers), then
a last round on its routed ECO database (``top-eco-final``, margins 5 ps), whose repair
read setup -12.4 ps and hold -3.5 ps at FF on the routed parasitics and changed 12 cells
(one VT swap, 12 hold buffers). Its route hit DRT-1231 once, retried, and reached 0
markers; its finish session stopped on the missing SDC copy (fixed in c402695), and that
session, the GDS and the copy of the results were then run by hand with the SDC in place.
These stages were started by hand in stage order (``flow/stage.sh`` for ``top-eco`` to
``top-eco-final``, the commands alone for the rest), because the change of
``flow/stages.mk`` would have made ``make signoff`` redo the partition's ECO. A dry run
(``make -n``) of the stage graph ran the checks stage's command, whose recipe names
``$(MAKE)``, and stamped it; that stamp and its row were removed.

The top's sign-off: ``SIGNOFF FAIL cre_top (not signed off): 28 passed; failed: clocks``.
Slack (42 items), electrical, grid, IR, DRC, LVS, routing, power, goals and levels pass.

.. code-block:: text

   FAIL  clocks       11 of 13 items passed, 240 s
           fail slew/func/TT: 90.394 ps (at most 60), u_regs/ring_o_dat[2]$_SDFF_PN0_/CLK; 13 of 7527 pins over

The worst pin is on ``net3785``, a ``ring_clk`` leaf that ``wire3795`` (BUFx12f) drives to
eight registers of ``u_regs`` spread over 79 um (x = 84 to 163 um; an earlier reading gave
21 um, having taken 4,000 database units to the micron where the top has 1,000); the first
pass's preview passed this check, the second read 82.3 ps. The cause, the length of the
``ring_clk`` leaves of ``u_regs``, was read in run 42 (its record). ``make scan`` and ``make
fourstate`` pass; ``make measure`` reads top core_clk insertion 392.1 ps (pending), the
partition's hold buffers 8.10% (pending), top hold buffers 4.61%, SLVT 22.48%, SRAM clock
offset -90.4 ps for -100 ps, and flat timing: func setup -14.8 ps and hold -26.5 ps at SS,
both at top ports (``scan_in[17]``, ``ring_o_dat[5]``), hold +0.2 ps at FF; shift hold
-17.0 ps (SS) and -49.6 ps (FF) from ``scan_in[0]`` into a top scan input. ``make
handoff`` did not run, since the top is not signed off. Pictures:
``reports/run41_cre_chan.png`` and ``reports/run41_cre_top.png`` (final layouts).
