Twelfth top ECO: run 28's slew pin and routing markers
========================================================

Run 28's tree edits brought the top's core_clk skew within the limit (54.2 ps against 80
ps), but its sign-off found one pin over the slew limit and two corner-spacing markers.
This run is a twelfth ECO on run 28's layout, with run 19's partition, and the sign-off
of the result.

Diagnosis (run 28's sign-off): ``u_drain/_5208_/A`` reads 324.8 ps of slew at SS
against 320 ps, an INVx1 102 um from its BUFx2 driver ``u_drain/place3280`` on a net
that run 28's route had moved; the markers lie between ``u_regs/_0667_`` and
``u_regs/net2923`` (M2, beside run 28's repeater in front of ``clkbuf_3_2_0``) and
between ``g_ingress[3].u_ingress/in_data[89]`` and ``net3138`` (M4).

The stage of commit ab6305c (as at a71aa3e), on 8 threads, with sign-off's marker list
for the first route::

    make -f flow/Makefile top-eco NUM_CORES=8 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_UPPER_SLACK=-1000 ECO_REROUTE_FROM=violations28.txt \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

where ``violations28.txt`` is run 28's ``build/signoff/cre_top/routing/violations.txt``.
A first start without the marker list was stopped in its first route once sign-off had
named the markers.

ECO log::

    eco before: setup 5.6 ps, tns 0.0 ps at slow, hold 27.4 ps at slow, 6.7 ps at fast
    eco skew */u_ram/clk: offset -89.2 ps for -100 planned, 0 buffers
    eco after the clock changes, the SDC read again: setup 3.9 ps, tns 0.0 ps at slow, hold 27.1 ps at slow, 6.7 ps at fast
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    eco after repair, estimated: setup 3.9 ps, tns 0.0 ps at slow, hold 27.1 ps at slow, 10.0 ps at fast
    (shift) [INFO RSZ-0032] Inserted 6 hold buffers.
    eco: 27 cells new, resized or moved, 61 nets changed, 116 nets over or beside them, 3 nets named by earlier markers
    eco check 1: 41 markers touch nets that the ECO routed, on 32 nets
    eco check 2: 19 markers touch nets that the ECO routed, on 14 nets
    eco check 3: 4 markers touch nets that the ECO routed, on 3 nets
    eco after, cre_top.shift.sdc: setup 5003.1 ps, tns 0.0 ps at slow, hold 22.2 ps at slow, 7.0 ps at fast

The repair of the slew pin came from ``repair_design``, which inserted one buffer on the
one net it found over the limit; the ECO's own step that sizes up buffers in front of
pins over the limit named none, since on its reading the pin was within it. The four
routing rounds took 1 h 15 min.

Sign-off (``signoff run signoff/cre_top.toml --record -j 12``) is SIGNOFF PASS with 29
checks passing: setup +6.0 ps at SS (``scan_out[38]``; +36.6 ps register to register),
hold +28.1 ps (SS) and +10.0 ps (FF) in func and +21.4 ps and +7.2 ps in shift (the
latter at ``ring_o_dat[1]``); routing, DRC and LVS clean; the worst slew 315.9 ps
against 320 ps; clock slew 42.7 ps, core_clk port skew 21.0 ps; IR drop 0.92% (VDD) and
1.20% (VSS); bench, coverage (97.5% lines, 95.3% branches), mutants (86.7%, 90.0%) and
gate-level simulation pass; 5,264.1 um2 of cells. ``make scan`` passes all 40 chains,
and ``make -C flow handoff`` writes both levels' views from these layouts.

``make measure`` on this layout: core_clk skew within the top 55.5 ps (met; 115.0 ps in
run 26) and insertion 474.5 ps (missed; 511.6 ps in run 26); hold buffers 7.66%, SLVT
21.24%, SRAM clock offset -88.5 ps for -100 ps, all met; from the top root to
partition flops 537.5 / 74.1 ps (core_clk) and 524.2 / 72.8 ps (ring_clk), met. Flat
func setup +16.1 ps and hold +18.8 ps at SS and +4.9 ps at FF, met. Flat shift hold
-232.3 ps (SS) and -180.6 ps (FF) on data inputs, as before; the worst register hold
into scan inputs is +18.8 and +5.4 ps.

This layout replaces run 27's as the top's result: it keeps run 27's flat func hold and
adds the skew within the top.
