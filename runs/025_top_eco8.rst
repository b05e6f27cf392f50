Eighth top ECO: a repeater on the moved register's scan input
=============================================================

Run 24 left two items at the top: the scan input of the moved register
``u_drain/drn_data[98]$_DFF_P_`` at 495.7 ps of slew at SS (320 ps allowed), and an M2
short between that register and the held wire of ``net2750``. This run is an eighth
ECO on run 24's layout, with run 19's partition, and the sign-off of the result.

The stage of commit 0b268ff, on 8 threads::

    make -f flow/Makefile top-eco NUM_CORES=8 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_UPPER_SLACK=-1000 \
      ECO_PIN_REPEATERS="u_drain/drn_data[98]*/SI BUFx4f_ASAP7_75t_L 0.5" \
      ECO_REROUTE_FROM="<run 24's routing violations.txt>" \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

A first start, without the violation report, was stopped in its route once run 24's
sign-off had found the short: that start would have kept the wire.

ECO log::

    eco before: setup 2.9 ps, tns 0.0 ps at slow, hold 29.3 ps at slow, 9.0 ps at fast
    eco: repeater eco_pin_9317 (BUFx4f_ASAP7_75t_L) at 333.5 42.4 um for u_drain/drn_data[98]*/SI, 194 um from place3665/Y
    eco after the clock changes, the SDC read again: setup 2.6 ps, tns 0.0 ps at slow, hold 30.0 ps at slow, 9.8 ps at fast
    eco: 12 cells new, resized or moved, 31 nets changed, 32 nets over or beside them, 1 nets named by earlier markers
    eco check 1: 0 markers touch nets that the ECO routed, on 0 nets

The twelve cells are the repeater, two hold buffers and the SRAM clock pins' delay
buffers, which the skew step takes out and puts back in every ECO; the net named by
the violation report is ``net2750``.

Sign-off (``signoff run signoff/cre_top.toml --record -j 14``) is SIGNOFF PASS with 29
checks passing: setup +6.1 ps at SS (``u_ch3/scan_out[6]`` to ``scan_out[38]``; +32.1 ps
register to register), hold +29.6 ps (SS) and +9.0 ps (FF) in func and +23.1 ps and
+6.1 ps in shift; the moved register's scan input within the slew limit; routing, DRC
and LVS clean (``net2750``, routed again, no longer shorts); port skew, clock slew
(worst 42.2 ps), IR drop 0.92% (VDD) and 1.20% (VSS), bench, coverage (97.5% of
lines, 95.3% of branches), mutants (86.7%, control 90.0%) and gate-level simulation
pass. ``make scan`` passes all 40 chains.

``make measure`` on this layout: hold buffers 7.51%, SLVT 21.32%, SRAM clock offset
-91.0 ps (met), core_clk insertion 511.2 ps and skew 115.0 ps within the top, and
153.3 ps (core_clk) and 141.4 ps (ring_clk) from the top root to partition flops
(missed, as before); flat func setup +10.0 ps at SS and hold +18.8 ps at SS and +4.9 ps
at FF (met); flat shift hold -234.0 ps at SS and -181.6 ps at FF, all of it on data
inputs between clocks that are asynchronous in func, with the worst register hold
into scan inputs at +18.8 ps (SS) and +5.4 ps (FF).
