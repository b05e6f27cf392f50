Partition: a fourth marker round and a threshold swap
=====================================================

Run 16 left four corner-spacing markers on M2, all on nets of the last check's list,
and func setup 0.012 ps short on ``c_log_rptr[5]``.

- **Round 4.** The 16 nets of that list were routed again on run 16's layout (router
  markers 172, 19, 5, 2, 2, 0 after its six passes). The router's checker afterwards found 31
  markers touching ECO nets (33 before), most of them single-net end-of-line keep-outs
  at pins that sign-off does not count.
- **Threshold swap** (``make -f flow/Makefile chan-eco-vt ECO_VT_PORTS="c_log_rptr[5]
  c_log_rptr[6]"``, ``flow/scripts/eco_vt.tcl``, commit b90534e): the first hold buffer
  behind each of the two ports, ``hold5105`` and ``hold5109``, from BUFx2 RVT to LVT.
  The flavours share footprint and pins, which the script checks, so no wire changed;
  SPEF and SDC were kept and the GDS and views were written again.

Sign-off
--------

``signoff run signoff/cre_chan.toml -j 8 --record``::

    PASS  slack        36 of 36 items passed
    OPEN  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 2 ... u_rpack/_1470_ and u_rpack/net1249 at 101.353 16.335 um,
                 u_shr_rx/_2517_ and u_shr_rx/net1359 at 30.614 32.301 um

Func setup and every hold check now pass at both corners. Of the four markers, the two
routed again moved: ``u_rpack/net1249`` and ``u_shr_rx/net1359`` now meet other held
wires (``u_rpack/_1470_``, ``u_shr_rx/_2517_``) a few microns away. Run 19 routes the
four nets of these two markers again.

The verdict: ``SIGNOFF OPEN cre_chan (not signed off): 25 passed; open: routing``. DRC,
LVS, IR drop, bench, coverage (99.3% lines, 96.5% branches), mutants (93.3%, 85.0%),
gate-level simulation, equivalence and crossings pass. ``make measure`` on this layout:
hold buffers 6.00% of cell area, SLVT 12.53% of cells, final utilization 63.9%;
insertion 186.0 (core), 284.9 (ech) and 172.9 ps (ring), skew 15.3, 40.4 and 11.2 ps.
``make scan`` passes through its 8 chains (5,883 scan flops).
