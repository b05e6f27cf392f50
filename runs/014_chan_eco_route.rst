Partition shift-mode ECO, routed
================================

Run 12 repaired the partition's shift-mode hold on the routed database of run 10, but
could not route the repair: the detailed router read all 26,000 routed nets, worked over
the whole die at about half an hour a pass, and stopped with DRT-1231 on an untouched
pin. The ECO stage (``flow/scripts/eco.tcl``, commit ad3ea83) now routes the changed nets
alone::

    make -f flow/Makefile NUM_CORES=4 chan-eco ECO_SDC=constraints/cre_chan.shift.sdc

Three changes made that work. Every wire that stays is copied into special wiring of its
net for the detailed route, which the router reads as fixed shapes, and the wire itself
is detached and returned afterwards, because the router deletes every routed wire that
it writes back. Nets with a wire on M1 to M3 within two M2 pitches of a new or resized
cell are routed again with the changed ones, since the router cannot move an old wire
over a new buffer's pin (81 nets here, besides the 158 changed ones). The held pins'
stored access points are cleared: with them, the router crashed in its write-back.

A retry after DRT-1231 inside one session does not work, because the detailed router
keeps its first reading of the nets and a second call stops with DRT-0218 (guide not
connected); choosing the nearby nets up front took its place, and no DRT-1231 occurred.
Clearing only the guides of untouched nets left the router reading every routed net
(seven minutes of pin access, 32 minutes for the first pass, 1,058 markers on old wires)
and was stopped.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - before (run 10's layout, shift SDC)
     - +5405.3 ps
     - -47.5 ps
     - -36.5 ps
   * - after repair, estimated
     - +5405.3 ps
     - +25.9 ps
     - +6.3 ps
   * - after routing and extraction
     - +5405.3 ps
     - +25.9 ps
     - +6.3 ps

The repair inserted 68 hold buffers. The detailed route took 11 min 51 s on four threads
(pin access 6 min), with markers of 344, 30, 7, 4, 4 and 0 after its passes, and the
whole stage about 20 minutes; antenna check, unrouted nets and open drivers in the SPEF
are all zero. The router's full check in a fresh session finds 235 markers both before
and after the ECO, three of them moved (corner spacing on rerouted nets); sign-off's DRC
judges the layout. The partition's LEF is unchanged, and its three timing views were
written again from the new layout.

Sign-off
--------

``signoff run signoff/cre_chan.toml --record`` on the ECO's layout::

    FAIL  slack        32 of 36 items passed
            fail hold/shift/SS: -0.062399 ns (at least 0), u_regs/u_ech_hs/req_wdata[9]$_DFF_P_/QN to u_regs/u_ech_hs/dom_wdata[9]$_DFF_P_/D; 25 of 11866 endpoints miss
            fail output_hold/shift/FF: -0.002453 ns (at least 0), u_xfifo/rd_data[107]$_SDFF_PN0_/QN to scan_out[6]
    FAIL  routing      5 of 7 items passed
            fail rules/Corner_Spacing/M2: 1 ... core_rst_sync_n and u_regs/_0728_ at 139.108 6.849 um
            fail rules/Corner_Spacing/M4: 1 ... clknet_4_10_0_u_xfifo/g_entry[4].entry_clk and u_rpack/u_rptr_sync/_12_ at 152.647 36.660 um
    SIGNOFF FAIL cre_chan (not signed off): 24 passed; failed: routing, slack

Setup in func stays met at +32.7 ps (+123.5 ps in run 10), now on ``c_log_rptr[5]`` into
its synchroniser's first stage, which the ECO's hold buffers for shift mode delay. Hold
in shift now misses on 25 endpoints (46 before), all behind the ring handshake's
clock gates. The shift SDC holds ``scan_en`` at 1, and OpenSTA then passes no clock edge
through a clock gate whose test enable is held, so the ECO's repair saw those registers
as unclocked and repaired only the ungated paths; sign-off times them. In the flow
(``CRE_FLOW``) the shift SDC now leaves ``scan_en`` free (commit 25abd18). Two of the
three corner-spacing markers that moved are real: each lies between a rerouted net and
a wire that the route held fixed, which the router cannot see as its own.

With ``scan_en`` free, the ECO on run 10's layout (in a copy of the partition's build
folder) finds the same -63.1 ps as sign-off and 191 failing endpoints, and inserts 352
hold buffers; 999 nets change and 677 more lie over or beside the new cells::

    eco before: setup 5399.7 ps, tns 0.0 ps at slow, hold -63.1 ps at slow, -44.5 ps at fast
    eco after repair, estimated: setup 5399.7 ps, tns 0.0 ps at slow, hold 19.9 ps at slow, 6.0 ps at fast
    eco after: setup 5404.0 ps, tns 0.0 ps at slow, hold 19.7 ps at slow, 4.8 ps at fast

Its route ended with 0 markers after seven passes (1,682, 302, 137, 5, 3, 3, 0), and the
whole target took 54.5 minutes beside the top's routing. This layout has not been
through sign-off, and the partition's results and views in the build are still the
first ECO's.
