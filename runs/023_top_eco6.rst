Sixth top ECO: repeaters on the scan output and on one clock leaf
==================================================================

Run 22 left two misses at the top: ``scan_out[38]`` at -7.7 ps of setup, and the clock
slew of ``u_drain/drn_data[98]$_DFF_P_/CLK`` at 160 ps at TT (60 ps allowed). This run
is a sixth ECO on run 22's layout, with run 19's partition, and the sign-off of the
result. It failed, and run 24 starts again from run 22's layout.

The stage of commit 7d78ca3, on 12 threads::

    make -f flow/Makefile top-eco NUM_CORES=12 ECO_HOLD_MARGIN=10 ECO_SETUP_MARGIN=5 \
      ECO_REPEATER_SPACING=60 \
      ECO_CLOCK_REPEATERS="u_drain/drn_data[98]*/CLK BUFx6f_ASAP7_75t_SL 0.5" \
      ECO_SDCS="constraints/cre_top.func.sdc constraints/cre_top.shift.sdc"

Diagnosis before the run (run 22's layout, sign-off's parasitics):

- The register sits at x = 350.4 um, beside its data logic in the drain's skid rows; its
  gated clock's sixteen leaf buffers all stand between x = 485 and 520 um. Its leaf
  buffer drives five registers beside it and this one 136 um away. At TT the pin reads
  398.3 ps against 345.5 ps at the leaf buffer, with 160 ps of slew.
- ``scan_out[38]`` runs 370 um from ``u_ch3/scan_out[6]`` to the port in the west
  channel through six buffers. Two segments are 91 and 90 um long and take 78.9 and
  63.7 ps; the 50 um segments take 30 to 38 ps.

The ECO:

- A BUFx6f at the midpoint of the clock leaf wire. On the estimate the pin came 7 ps
  earlier with 40 ps of slew.
- With a 60 um repeater spacing, three repeaters split the two long segments and the
  port wire. The repair then read the path at -17.3 ps on its estimates; with M4's
  resistance in place of the platform's signal wire it read +10.8 ps.
- Route: clean after three rounds.

Sign-off (``signoff run signoff/cre_top.toml --record -j 12``): the clock slew passes
(the leaf now reads 56.6 ps at SS), and routing, DRC, LVS, IR, bench, mutants and
gate-level simulation pass, but

- ``scan_out[38]`` fell to -39.8 ps. Each 45 um segment took 31 to 47 ps, where the
  90 um segments of run 22 took 64 to 79 ps: the added buffers cost more than the
  shorter wires gained. The placement estimate of new nets is no guide here: it was
  off by 50 ps on this path.
- The port skew of ``u_drain/drn_data[98]`` rose to 54.7 ps (50 ps allowed; 44.4 ps in
  run 22): the repeater's wire went on M2 (54 um of it), so the pin came 11 ps later,
  not earlier.

Found on the way: the route's "M4 and above" for long wires works through the global
router's clock layer range, which it gives only to clock nets that reach no register
clock pin (GRT-0019 "Found 0 clock nets" counts the design's own clock nets, and a
net that reaches a CLK pin is routed as a signal net). A repeater's net in front of a
register clock pin therefore goes on M2 and M3 like any signal net.

What follows (run 24): start again from run 22's layout; move the register towards its
clock leaf (its data path had 375 ps and its output 109 ps to spare), and take out the
first of the two buffers that two ECOs had put at ``u_ch3/scan_out[6]``, without
routing the path's long wires again.
