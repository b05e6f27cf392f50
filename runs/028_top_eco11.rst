Eleventh top ECO: the core_clk tree's latest branches lose delay buffers
=========================================================================

Run 26 left the top's core_clk registers 115.0 ps apart (the specification allows 80 ps
of unscheduled skew within a level), and 511.6 ps after the root (350 ps allowed). This
run is an eleventh ECO on run 26's layout, with run 19's partition: it edits the clock
tree that the tree builder left, repeats run 27's repeaters on ``u_ch0``'s ring inputs,
and ends with the sign-off of the result.

Diagnosis (run 26's layout, sign-off's corner SS, late latencies of the 7,323 top
core_clk registers that no skew schedule row names):

- The root reaches the tree's first buffer in the middle of the die through four
  repeaters (158.6 ps). Below it the tree builder balanced its branches with 53 delay
  buffers (BUFx12, 23 to 30 ps each): up to six on a path, on gated branches as well as
  in front of the ungated registers.
- The latest registers (up to 511.6 ps) sit below ``delaybuf_25`` to ``delaybuf_27``
  (1,958 registers, 456 to 512 ps): the ingress tag rows of ``g_ingress[1]`` behind
  ``delaybuf_9``, ``_8`` and ``_7``, and the read registers of ``g_snap_pair[1]``. The
  earliest (396.6 ps) are the ``in_data`` registers of ``g_ingress[0]``, behind
  ``clkbuf_3_2_0``; many groups sit near 412 ps (``g_log_pair[0]`` read registers, the
  registers' tree ``core_clk_regs`` of ``u_regs``, ``g_snap_pair[2]``).
- The port budgets count from core_clk's mean arrival, so a tree edit that moves the
  mean earlier takes the same time from the partition's scan output into
  ``scan_out[38]``, the top's worst setup path (+7.2 ps): taking out delay buffers
  alone cost it up to 8 ps in the what-ifs below, and the latest branches can only
  come earlier if earlier ones come later.

What-ifs (``make -f flow/Makefile top-tree-whatif``, commit ef0c7c8, on run 26's layout:
named buffers out, a BUFx12 in front of named pins, placement estimates on the changed
nets and extracted values elsewhere):

- No edit: registers 396.6 to 511.6 ps (spread 115.0 ps, mean 449.3 ps), setup +8.0 ps.
- All 53 delay buffers out: 290.1 to 509.1 ps (spread 219.1 ps), setup -39.6 ps and 390
  hold endpoints under 0 at FF. Without its delay buffers the tree's long wires are
  slower, and the latest register stays near 510 ps, so the tree as built cannot reach
  350 ps by taking buffers out.
- The edits of this run: ``delaybuf_27``, ``delaybuf_8`` and
  ``g_ingress[1].u_ingress/delaybuf_3`` out; a BUFx12 (SLVT) in front of
  ``clkbuf_3_2_0``, ``clkbuf_leaf_52``, ``clkbuf_3_3_0``, ``clkbuf_leaf_33``,
  ``clkbuf_1_0_0_core_clk_regs`` and the clock pins of the ``in_data`` clock gates of
  ``g_ingress[0]`` and ``g_ingress[3]``: 417.0 to 485.1 ps (spread 68.2 ps, mean 452.0
  ps), setup +9.8 ps, 6 hold endpoints under 0 at FF (worst -5.4 ps) for the ECO's hold
  repair. Scratch what-ifs of smaller sets had left the spread at 75 to 78 ps or cost
  ``drn_valid`` and ``scan_out[38]`` their setup.

The stage of commit ab6305c, on 7 threads (the cells' pins named first: commit 5352e41
makes that order itself)::

    make -f flow/Makefile top-eco NUM_CORES=7 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_UPPER_SLACK=-1000 \
      ECO_PIN_REPEATERS="clkbuf_3_2_0_core_clk/A BUFx12_ASAP7_75t_SL 0.9 \
        clkbuf_leaf_52_core_clk/A ... clkbuf_3_3_0_core_clk/A ... clkbuf_leaf_33_core_clk/A ... \
        clkbuf_1_0_0_core_clk_regs/A ... g_ingress[0].u_ingress/u_in_gate/u_icg/CLK ... \
        g_ingress[3].u_ingress/u_in_gate/u_icg/CLK ... \
        (then run 27's eleven BUFx2 on u_ch0/ring_i_dat[0..7])" \
      ECO_REMOVE_BUFFERS="delaybuf_27_core_clk delaybuf_8_core_clk \
        g_ingress[1].u_ingress/delaybuf_3_core_clk" \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

Two first attempts stopped in the first repair and changed nothing: with the block's
pins named first, ``insert_buffer`` stopped with EST-0104 after the odb-made repeaters
(commit 5352e41 now makes the cells' repeaters first), and a clock gate's pin inside a
module stopped the type lookup of its net (commit ab6305c reads it through odb). Since
commit 28017b4 the named edits come before the skew schedule's correction, which then
reads the SRAM clock offsets on the edited tree.

ECO log::

    eco before: setup 8.0 ps, tns 0.0 ps at slow, hold 28.9 ps at slow, 6.3 ps at fast
    eco after 18 repeaters on named pins: setup 8.0 ps, tns 0.0 ps at slow, hold 16.5 ps at slow, -2.8 ps at fast
    eco after the named buffers were taken out: setup 8.0 ps, tns 0.0 ps at slow, hold 10.4 ps at slow, -4.6 ps at fast
    eco skew */u_ram/clk: offset -97.2 ps for -100 planned, before the correction
    eco skew */u_ram/clk: offset -91.5 ps for -100 planned, 2 buffers
    eco after the clock changes, the SDC read again: setup 3.5 ps, tns 0.0 ps at slow, hold -18.1 ps at slow, -27.8 ps at fast
    [INFO RSZ-0046] Found 60 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 67 hold buffers.
    eco after repair, estimated: setup 3.5 ps, tns 0.0 ps at slow, hold 25.7 ps at slow, 10.0 ps at fast
    (shift) [INFO RSZ-0032] Inserted 15 hold buffers.
    eco: 106 cells new, resized or moved, 204 nets changed, 481 nets over or beside them, 0 nets named by earlier markers
    eco check 1: 91 markers touch nets that the ECO routed, on 91 nets
    eco check 2: 44 markers touch nets that the ECO routed, on 25 nets
    eco check 3: 21 markers touch nets that the ECO routed, on 9 nets
    eco after, cre_top.shift.sdc: setup 5002.2 ps, tns 0.0 ps at slow, hold 21.6 ps at slow, 6.5 ps at fast

The first route met 2,221 markers in its first pass (15.7 mm of new wire, clock nets
with their double-spacing rule among them) and ended clean after 12 passes; the
router's checker then named 91 nets, and the three further rounds took 2 h 20 min in
all, against about 45 minutes for run 27.

Sign-off (``signoff run signoff/cre_top.toml --record -j 7``) failed two checks and was
stopped after 22 of them, since both call for another ECO: ``electrical``, one pin over
the slew limit at SS (``u_drain/_5208_/A``, 324.8 ps against 320 ps, an INVx1 102 um
from its BUFx2 driver, on a net that the route moved), and ``routing``, two corner
spacing markers (M2 between ``u_regs/_0667_`` and ``u_regs/net2923`` at 222.5, 33.6
um, beside the new repeater in front of ``clkbuf_3_2_0``; M4 between
``g_ingress[3].u_ingress/in_data[89]`` and ``net3138`` at 316.6, 26.6 um). Timing
passed in both modes at every corner (``slack``, ``corners``): setup +6.2 ps at SS
(``scan_out[38]``; +36.5 ps register to register), hold +6.7 ps (func) and +6.5 ps
(shift, ``ring_o_dat[1]``) at FF; as did equivalence,
crossings, clocks, the SDC checks, power, bench, coverage and the RTL checks. Run 29
repairs this layout.

``make measure`` on this layout: core_clk skew within the top 54.2 ps (met, from 115.0
ps) and insertion 475.1 ps (missed, from 511.6 ps); hold buffers 7.64% (met), SLVT
21.25%, SRAM clock offset -89.6 ps (met). Flat func setup +15.5 ps and hold +18.8 ps
(SS) and +4.9 ps (FF), met; from the top root to partition flops 538.3 / 74.9 ps
(core_clk) and 524.1 / 72.7 ps (ring_clk), met. Flat shift hold -233.1 ps (SS) and
-180.8 ps (FF) on data inputs, as before.

The route extracted a smaller spread than the what-if's estimate (54.2 against 68.2
ps): the what-if estimated every changed net by placement.
