Tenth top ECO: hold repeaters on one partition's ring inputs
==============================================================

Run 26 signed the top off, but flat timing (``make measure``) read func hold at FF
0.3 and 0.1 ps short at two ring inputs of ``u_ch0``, where sign-off, through the
partition's view, reads +6.3 ps. This run is a tenth ECO on run 26's layout, with
run 19's partition, and the sign-off of the result.

Diagnosis (run 26's layout, flat timing in sta at FF, func, with both levels' netlists
and SPEF): the paths from the top's ring node (``u_regs/u_node/out_dat[*]``) into
``u_ch0/u_ring_node/in_dat_q[*]`` hold by -0.3 (bit 6), -0.1 (bit 2), +1.0 (bit 7), +4.9
(bit 0), +5.0 (bit 5) and +6.1 ps (bit 1). Run 26 delayed the west partitions' ring_clk
pins by two BUFx2, so these captures moved later; flat timing reads hold inside the
partition a few ps worse than its view does.

The stage of commit bd79072, on 7 threads, with a BUFx2 (RVT) in front of each of
``u_ch0/ring_i_dat[0..7]`` and a second one on bits 6, 2 and 7, at 0.9 of the way from
each pin's driver::

    make -f flow/Makefile top-eco NUM_CORES=7 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_UPPER_SLACK=-1000 \
      ECO_PIN_REPEATERS="u_ch0/ring_i_dat[6] BUFx2_ASAP7_75t_R 0.9 (twice) \
        u_ch0/ring_i_dat[2] ... (twice) u_ch0/ring_i_dat[7] ... (twice) \
        u_ch0/ring_i_dat[0] ... u_ch0/ring_i_dat[1] ... u_ch0/ring_i_dat[3] ... \
        u_ch0/ring_i_dat[4] ... u_ch0/ring_i_dat[5] ..." \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

ECO log::

    eco before: setup 8.0 ps, tns 0.0 ps at slow, hold 28.9 ps at slow, 6.3 ps at fast
    eco after 11 repeaters on named pins: setup 8.0 ps, tns 0.0 ps at slow, hold 28.6 ps at slow, 9.7 ps at fast
    [INFO RSZ-0032] Inserted 2 hold buffers.
    eco after repair, estimated: setup 4.3 ps, tns 0.0 ps at slow, hold 29.2 ps at slow, 10.0 ps at fast
    eco check 1: 5 markers touch nets that the ECO routed, on 4 nets
    eco check 2: 0 markers touch nets that the ECO routed, on 0 nets

These 11 repeaters fix hold but are named ``eco_pin_block_*``, not ``hold*``, so the
hold-buffer share of ``make measure`` leaves out their 0.8 um2 (0.02 points).

Sign-off (``signoff run signoff/cre_top.toml --record -j 7``) is SIGNOFF PASS with 29
checks passing: setup +6.0 ps at SS (``scan_out[38]``; +31.9 ps register to register),
hold +28.8 ps (SS) and +7.1 ps (FF) in func and +23.6 ps and +5.8 ps in shift; routing,
DRC and LVS clean; port skew, clock slew, IR drop 0.92% (VDD) and 1.20% (VSS), bench,
coverage, mutants and gate-level simulation pass; 5,255.5 um2 of cells. A first
sign-off of the same layout from a copy of the checkout whose build folder held no
sign-off of the partition failed its check ``levels`` (no run of the partition's own
had judged its GDS there) and counted the partitions' power as nothing; it is not a
result.

``make measure`` on this layout: flat func hold at FF +4.9 ps (met; the worst is now
inside ``u_ch2``, as in the partition's own sign-off), flat func setup and the other
flat figures as in run 26; hold buffers 7.54%, SLVT 21.29%, SRAM clock offset -91.3 ps
(met); core_clk insertion 510.7 ps and skew 113.2 ps within the top (missed, as
before). Flat shift hold -233.8 ps (SS) and -181.4 ps (FF) on data inputs, as before.
