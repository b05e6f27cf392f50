Partition: a fifth marker round
===============================

Run 18 passed every check but routing, where two corner-spacing markers on M2 stood
between nets that the fourth round had routed again and other held wires. The four nets
of those two markers (``u_rpack/_1470_``, ``u_rpack/net1249``, ``u_shr_rx/_2517_``,
``u_shr_rx/net1359``), taken from sign-off's report, were routed again on run 18's
layout (the ECO's route phase with that list as its marker list; router markers 2, 1,
1, 0 over its last passes). The router's checker then found 29 markers touching ECO
nets (31 before), fill and extraction followed (hold unchanged: +18.8 ps at slow, +4.9
ps at fast, shift SDC with ``scan_en`` free), then the GDS and the three timing views.

Sign-off
--------

The pending list's row for the partition's corner-spacing markers was removed first: a
partial run on this layout found routing clean and failed only that row. Then
``signoff run signoff/cre_chan.toml -j 12 --record`` (16 minutes)::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS cre_chan: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup +0.46 ps at SS (func), hold +18.8 ps at SS and +4.9 ps at FF in both modes, IR
drop 0.09% (VDD and VSS, against 1.0%), 0 router violations, DRC clean on the deck's
36 windows of 72, coverage 99.3% of lines and 96.5% of branches, mutants 93.3% and
85.0%, 6.56 mW on the workload at TT. ``make measure`` on this layout gives the figures
of run 18 (hold buffers 6.00%, SLVT 12.53%, insertion 186.0, 284.9 and 172.9 ps, skew
15.3, 40.4 and 11.2 ps); ``make scan`` ran on run 18's netlist, which this route left
unchanged.

The setup margin is thin: +0.46 ps on the ``c_log_rptr`` synchroniser inputs, with the
shift-mode hold buffers in front of them. The top has not yet been judged on this
partition (its run 17 used run 16's).
