Top ECOs on the routed top
==========================

Run 13 left the top with setup misses on two scan outputs (-35.0 ps), hold misses at
FF into the partitions (-11.1 ps func, -8.4 ps shift), shift-mode output hold on the
ring_clk registers' outputs (-61.4 ps), five slew pins (337 ps) and the SRAM clock
offset at -167.6 ps. This run is two ECOs on run 13's routed database, each a repair
in func and then in shift on the extracted parasitics, one route of the changed nets,
and marker rounds, with the partition of run 15 (its views and GDS) in place.

First ECO
---------

Commit 29585e9's stage, ``ECO_SDCS`` = func, shift, hold margin 6 ps::

    eco before: setup -62.4 ps, tns -94.4 ps at slow, hold 5.1 ps at slow, -11.6 ps at fast
    eco skew */u_ram/clk: offset -167.6 ps for -100 planned, before the correction
    eco skew */u_ram/clk: offset -130.5 ps for -100 planned, 20 buffers
    eco: buffer at u_ch1/scan_out[6] (setup -32.0 ps)
    eco: buffer at u_ch3/scan_out[6] (setup -62.4 ps)
    eco after repair, estimated: setup -66.2 ps, tns -131.0 ps at slow, hold 26.9 ps at slow, 6.0 ps at fast
    (shift) eco before: setup 5079.3 ps, hold -16.2 ps at slow, -31.8 ps at fast
    (shift) eco after repair, estimated: hold 24.3 ps at slow, 6.0 ps at fast

- **Skew schedule.** Each SRAM clock pin got delay buffers until its arrival, read on
  the extracted tree, lay within 10 ps of the mean of the top's other core_clk
  registers less 100 ps: 20 buffers on 12 pins. The new nets had no wire in that
  reading, so the pins came out 16 to 58 ps late once routed: -74.3 ps for -100 ps
  (from -167.6 ps). The skew step now estimates the nets on both sides of each buffer
  (commit b1073d5); it cannot yet take delay out of a late pin.
- **Block outputs.** A partition's scan output is sized for the 4 fF of its own
  constraints, and drove 35 fF of top wire at 232 ps of slew (336 ps from its clock).
  A buffer at the pin took that to 307 ps. The setup repair, on estimated parasitics,
  then removed one of the three repeaters on the 450 um wire to the west scan ports,
  and the routed segments took 54 and 88 ps of wire: ``scan_out[38]`` came out at
  -48.7 ps (``scan_out[22]`` at +20.6 ps).
- 169 cells new or resized. The route of the changed nets (317 nets, 565 over or
  beside the new cells, 32,401 nets held) ended with 1 marker after 17 passes
  (2,168, 355, 211, 18, 7, 7, then 1) in 40 minutes on ten threads, after 12 minutes of
  pin access.
- After extraction, in sign-off's terms (scan_en held by the modes' case analysis,
  one corner loaded): func setup -48.7 ps at ``scan_out[38]``, func hold -2.2 ps at FF
  on four endpoints, shift hold -1.8 ps at FF on ``ring_o_dat[3]``. The router's
  checker then found 101 markers on 83 nets that the ECO had routed.

Second ECO
----------

On the first ECO's layout, with the stage of commit 2516683: wires on failing setup
paths longer than 100 um get repeaters at even steps, no repair removes a buffer, and
the hold margin is 10 ps (``ECO_HOLD_MARGIN``). The skew step was left out: every SRAM
pin but one was already late, and the step only adds delay. The net list of the first
ECO carried over, so that the marker rounds also route its markers::

    eco before: setup -46.3 ps, tns -46.3 ps at slow, hold 12.3 ps at slow, -2.2 ps at fast
    eco: 1 repeaters on 113 um from eco_port_8424/Y to place3516/A
    eco: 1 repeaters on 184 um from place3516/Y to wire2617/A
    eco after repair, estimated: setup -2.2 ps, tns -2.2 ps at slow, hold 27.0 ps at slow, 10.0 ps at fast
    (shift) eco before: setup 5002.6 ps, hold 11.0 ps at slow, -19.0 ps at fast
    (shift) eco after repair, estimated: hold 27.0 ps at slow, 10.0 ps at fast

(The -19.0 ps in shift is with ``scan_en`` free, as the flow times it: functional paths
that sign-off, with ``scan_en`` held at 1, leaves out.) 480 cells new or resized, 959
nets changed and 1,785 over or beside them. The first route ended with 0 router
markers after 17 passes (6,337, 1,225, 852, 100, 46, 46, 15, 15, 8, 8, 8, then 5 for
five passes, 0) in 58 minutes of detailed routing (it had started before the cap of 12
passes); the check found 408 markers on 328 nets that the two ECOs had routed.

The second round routed those 328 nets (router markers 2,461, 469, 297, 47, 22, 22, 5
after its six passes; 27 minutes of detailed routing after four of pin access), and
the check after it found 78 markers on 66 ECO nets. The rounds were stopped there for
time. Fill, extraction (``eco after`` with the shift SDC and ``scan_en`` free: hold
+22.3 ps at slow and -9.0 ps at fast on paths that sign-off does not time) and the GDS
merge, with the partition of run 16, followed.

Sign-off
--------

``signoff run signoff/cre_top.toml -j 10 --record`` (41 minutes), with the partition of
run 16::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place3637/Y 0.3313 ns, u_drain/_5890_/A 0.3306 ns (at most 0.32)
    FAIL  slack        39 of 43 items passed
            fail output_setup/func/SS: -0.032543 ns, u_ch3/scan_out[6] to scan_out[38]; 1 of 186 endpoints miss
            fail hold/func/FF: -0.009008 ns, u_drain/rep_pair[5]$_SDFF_PP0_/QN to u_drain/rep_data[65]$_DFF_P_/D; 11 of 16526 endpoints miss
            fail hold/shift/FF: the same path; 11 of 16601 endpoints miss
            fail pending/output_hold/shift/*: nothing fails under the pending row: remove the row
    FAIL  macros       14 of 15 items passed
            fail lef/cre_chan: 11 differences from the LEF that the layout was made with: the
                 obstructions on LVTN, LVTP, RVTN, RVTP, SLVTN and 6 more
    FAIL  lvs          6 of 7 items passed
            fail shorts: g_ingress[3].u_ingress/g_tag_row[60].row_clk to log_rptr[25] on M2
    FAIL  routing      4 of 13 items passed
            fail rules/Corner_Spacing/M2: 17, M4: 6, M5: 1; Lef58EolKeepOut M2: 6, M4: 9, M5: 3;
                 Lef58SpacingEndOfLine/M4: 2; Short/M2: 1
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 2 at (259.77, 42.06)
    FAIL  levels       0 of 1 items passed
            fail cre_chan: no run of its own has judged this GDS
    SIGNOFF FAIL cre_top (not signed off): 22 passed; failed: macros, routing, drc, lvs, slack, levels; open: electrical

IR drop (0.92% VDD, 1.20% VSS), bench, coverage (97.5% lines, 95.3% branches),
mutants (86.7%, 90.0%), gate-level simulation, equivalence and crossings pass; power is
85.4 mW on the workload at TT.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 13
     - Run 17
   * - setup, scan outputs
     - -35.0 ps, 2 endpoints
     - -32.5 ps, 1 endpoint (``scan_out[38]``)
   * - hold, func FF
     - -11.1 ps, 17 endpoints (scan inputs into the partitions)
     - -9.0 ps, 11 endpoints (inside ``u_drain``)
   * - hold, shift FF
     - -8.4 ps, 12 endpoints (ring into a partition)
     - -9.0 ps, the same 11 endpoints as func
   * - output hold, shift
     - -61.4 ps at SS
     - met
   * - slew
     - 5 pins, 337.1 ps
     - 2 pins, 331.3 ps
   * - routing, DRC, LVS
     - clean
     - 45 markers, 2 M4 spacing, 1 short: the ECO's route after two marker rounds
   * - SRAM clock offset
     - -167.6 ps
     - -74.3 ps (read on the first ECO's extraction)

Reading the misses:

- ``scan_out[38]`` keeps -32.5 ps after the two repeaters on its 450 um wire. The
  partition's own clock-to-output (307 ps into the buffer at its pin) is most of it:
  the partition's scan output is timed there with 4 fF and no budget beyond its flop.
- The new hold misses at FF capture in ``u_drain``'s gated ``rep_clk`` branch, whose
  leaf buffer (``clkbuf_leaf_48_core_clk``) takes 48 ps into 6 fF, the signature of a
  long routed wire; the marker rounds route clock nets of markers again as well, and
  that route is not timed before the check.
- The partition's LEF in the top's database is run 14's. The partition's ECOs changed
  its threshold-layer obstructions, so the next top ECO has to read the new LEF and
  move the four instances to it (same pins, so no wire changes).
- Routing, DRC and LVS misses are the ECO route's: the rounds were stopped after the
  second check (78 markers touching ECO nets by the router's checker), and the short
  is one of them.
