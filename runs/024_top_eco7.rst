Seventh top ECO: the far port register moves to its clock
=========================================================

Run 23 showed that neither miss of run 22 yields to repeaters: on the scan output
they cost more than the shorter wires gained, and on the far register's clock leaf the
repeater's wire went on M2 and made the pin later. This run starts again from run 22's
layout (run 23's is set aside), with run 19's partition, and signs off the result.

The stage of commit b74ea0e, on 6 threads, on a copy of run 22's results::

    make -f flow/Makefile top-eco NUM_CORES=6 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_UPPER_SLACK=-1000 ECO_REMOVE_BUFFERS=eco_port_8570 \
      ECO_MOVE_CELLS="u_drain/drn_data[98]* 430.0 42.39" \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

- ``u_drain/drn_data[98]$_DFF_P_`` moves from x = 350.4 to 430.0 um, 56 um from its
  leaf buffer. Its data path had 375 ps of setup to spare and its output path 109 ps
  (run 22); the data wire grows by 80 um and the output wire shrinks by as much. A
  first start moved it to 476 um, beside the leaf buffer, but its scan input, the first
  of top chain 4 and fed from ``scan_in[4]`` in the west channel, then ran 240 um and
  took four repeaters at -53 ps on the estimate; it was stopped in its repair.
- ``eco_port_8570``, a BUFx6f that the fifth ECO had put between ``u_ch3/scan_out[6]``
  and the BUFx12f that an earlier ECO had put there, is taken out: 11.5 ps on the
  estimate (-8.6 to +2.9 ps).
- ``ECO_UPPER_SLACK=-1000`` keeps the scan output's long wires as they are: routing
  them again in run 22 cost 5.7 ps.

ECO log::

    eco before: setup -6.1 ps, tns -6.1 ps at slow, hold 29.0 ps at slow, 3.0 ps at fast
    eco: u_drain/drn_data\[98\]$_DFF_P_ moves from 350.35 42.39 to 430.00 42.39 um
    eco after the clock changes, the SDC read again: setup -8.6 ps, tns -8.6 ps at slow, hold 29.7 ps at slow, 9.5 ps at fast
    eco: buffer eco_port_8570 taken out
    eco after the named buffers were taken out: setup 2.9 ps, tns 0.0 ps at slow, hold 29.7 ps at slow, 9.5 ps at fast
    eco: 9 cells new or resized, 34 nets changed, 19 nets over or beside them, 0 nets named by earlier markers
    eco check 1: 2 markers touch nets that the ECO routed, on 3 nets
    eco check 2: 0 markers touch nets that the ECO routed, on 0 nets

Sign-off (``signoff run signoff/cre_top.toml --record -j 13``): setup and hold pass in
both modes at every corner, ``scan_out[38]`` at +4.6 ps; the register's clock pin reads
34.8 ps of slew at SS and its port skew passes. Two items fail:

- The scan input of the moved register reads 495.7 ps of slew at SS (320 ps allowed),
  on a 194 um wire from a BUFx3. The placement estimate had it under the limit, so the
  repair left it.
- Routing and LVS find one short on M2 between the moved register and ``net2750``,
  whose held wire runs over its new place: the route took the nets over and beside new
  and resized cells again, but not those over a moved cell (fixed in commit 0b268ff).

``make measure`` on this layout: hold buffers 7.51%, SLVT 21.32%, SRAM clock offset
-91.1 ps (met), core_clk insertion 511.1 ps and skew 115.4 ps (missed, as before); flat
func setup +7.9 ps and hold +18.8 ps at SS and +4.9 ps at FF (met); flat shift hold
-233.5 ps at SS and -181.2 ps at FF, all of it on data inputs between clocks that are
asynchronous in func: the worst register hold into scan inputs is +18.8 ps at SS and
+5.4 ps at FF. ``make scan`` passes all 40 chains.

What follows (run 25): a repeater halfway along that scan-input wire, and ``net2750``
routed again from sign-off's violation report.
