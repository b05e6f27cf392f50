Ninth top ECO: the west partitions' clock pins meet the east column's
======================================================================

Run 25 signed the top off, but ``make measure`` still found 153.3 ps (core_clk) and
141.4 ps (ring_clk) of skew from the top root to partition flops, against 100 ps. This
run is a ninth ECO on run 25's layout, with run 19's partition, and the sign-off of the
result.

Diagnosis (run 25's layout, sign-off's parasitics, SS):

- The partition feed reaches the west column's pins first: core_clk at 219.2 ps
  (``u_ch0``) and 219.8 ps (``u_ch2``) against 356.0 and 357.3 ps in the east column,
  ring_clk at 231 ps against 360 ps. The east run carries four more 45 um repeater
  stages. Inside a partition the flops spread by 15 ps (core_clk) and 11 ps (ring_clk),
  so the column gap is nearly all of the skew.
- Slack that delaying the west pins spends, worst over each partition's ports: setup
  from ``u_ch0`` and ``u_ch2`` outputs on core_clk 205.5 and 227.0 ps (SS); hold into
  their inputs at FF 84.8 and 92.1 ps on core_clk (``c_rdy``) and 18.2 and 36.9 ps on
  ring_clk (``ring_i_dat[6]``, ``scan_in[7]``); hold from their outputs improves.
- A probe chain of three BUFx2 in front of a west core_clk pin read +74 ps at SS, two
  in front of a ring_clk pin +68 ps; that leaves about 80 and 73 ps of skew.

The stage of commit 7f8380f, on 10 threads::

    make -f flow/Makefile top-eco NUM_CORES=10 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_UPPER_SLACK=-1000 \
      ECO_PIN_REPEATERS="u_ch0/core_clk BUFx2_ASAP7_75t_L 0.9 (three times) \
        u_ch2/core_clk ... (three times) u_ch0/ring_clk ... (twice) u_ch2/ring_clk ... (twice)" \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

``insert_buffer`` refuses a block's pin (RSZ-3017) and the feed's nets are dont_touch
(ODB-0372), so the stage makes these repeaters with odb and keeps the nets' dont_touch.

ECO log::

    eco before: setup 6.3 ps, tns 0.0 ps at slow, hold 29.2 ps at slow, 9.0 ps at fast
    eco after 10 repeaters on named pins: setup 6.3 ps, tns 0.0 ps at slow, hold 28.7 ps at slow, -10.3 ps at fast
    eco after the clock changes, the SDC read again: setup 4.5 ps, tns 0.0 ps at slow, hold 29.4 ps at slow, -10.3 ps at fast
    [INFO RSZ-0046] Found 12 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 21 hold buffers.
    eco after repair, estimated: setup 4.5 ps, tns 0.0 ps at slow, hold 29.4 ps at slow, 10.0 ps at fast
    eco: 38 cells new, resized or moved, 75 nets changed, 80 nets over or beside them, 0 nets named by earlier markers
    eco check 1: 1 markers touch nets that the ECO routed, on 2 nets
    eco check 2: 0 markers touch nets that the ECO routed, on 0 nets

Sign-off (``signoff run signoff/cre_top.toml --record -j 11``) is SIGNOFF PASS with 29
checks passing: setup +7.2 ps at SS (``scan_out[38]``; +31.9 ps register to register),
hold +28.3 ps (SS) and +6.3 ps (FF) in func and +22.6 ps and +5.6 ps in shift, the
worst hold now at ``u_ch0/ring_i_dat[6]``; routing, DRC and LVS clean; port skew,
clock slew (worst 42.3 ps), IR drop 0.92% (VDD) and 1.20% (VSS), bench, coverage,
mutants and gate-level simulation pass. ``make scan`` passes all 40 chains, and
``make -C flow handoff`` writes both levels' views from these layouts (the top's
Liberty one corner a session).

``make measure`` on this layout: from the top root to partition flops, skew 75.6 ps
(core_clk, from 153.3 ps) and 72.1 ps (ring_clk, from 141.4 ps), met, with insertion
539.0 and 523.5 ps (met); hold buffers 7.54%, SLVT 21.30%, SRAM clock offset -90.6 ps
(met); core_clk insertion 511.6 ps and skew 115.0 ps within the top (missed, as
before). Flat func setup +14.5 ps (met) and hold +18.8 ps at SS; at FF, flat func hold
misses by 0.3 and 0.1 ps at two ring inputs of ``u_ch0``
(``u_regs/u_node/out_dat[6]`` and ``[2]`` into ``u_ring_node/in_dat_q``), which
sign-off reads at +6.3 ps through the partition's view: flat timing reads hold inside
the partition a few ps worse than its view does. Flat shift hold -233.8 ps (SS) and
-181.4 ps (FF) on data inputs, as before; the worst register hold into scan inputs is
+18.8 and +5.4 ps.

This layout replaces run 25's as the top's result: it closes the skew from the top
root to partition flops for a 0.3 ps flat hold miss, where flat hold was already missed
in shift.
