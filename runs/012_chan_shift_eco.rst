Partition shift-mode ECO and sign-off
=====================================

The partition of run 10 misses hold only in shift mode. The ECO stage
(``make -C flow chan-eco ECO_SDC=constraints/cre_chan.shift.sdc``, commit 9fd64e3)
repaired it on the routed database of run 10::

    eco before: setup 5405.3 ps, tns 0.0 ps at slow, hold -47.5 ps at slow, -36.5 ps at fast
    [INFO RSZ-0032] Inserted 68 hold buffers.
    eco after repair, estimated: setup 5405.3 ps, tns 0.0 ps at slow, hold 25.9 ps at slow, 6.3 ps at fast
    eco: 68 cells new or resized, 158 nets changed, 158 nets to route

Its detailed route did not stay with the 158 nets. Global routing was tried both as a
full run and as an incremental one (``global_route -start_incremental`` around the
repair); either way every net kept its guides, and the detailed router assigned tracks
to all of them and worked over the whole die: 865 markers after the first pass, 689
after the second, about half an hour a pass on four threads. In the third pass it
stopped with::

    [ERROR DRT-1231] Pin u_shr_rx/g_lane\[1\].bits\[10\]$_DFF_P_/SI does not have access point

The script then removes every signal wire and routes the partition again, a full
detailed route of two to three hours on four threads, and that run was stopped. The
partition's results are still those of run 10.

On the small test design of commit e2f18fa, the incremental form stopped in setup
repair with ``GRT-0703`` (no routed segment at a moved pin), so the committed script
keeps the full global route. Removing the guides of untouched nets before the detailed
route, so that it routes only the changed ones, was tried on the same test design and
did not get that far: legalisation of its 33 new cells failed there (``DPL-0036``) in
both forms. The ECO stays open.

Sign-off, run 12
----------------

``signoff run signoff/cre_chan.toml --record`` on the unchanged partition, now with
the shift-mode rows in ``signoff/pending``::

    OPEN  slack        32 of 36 items passed, 614 s
    SIGNOFF OPEN cre_chan (not signed off): 25 passed; open: slack

Its figures equal run 10's (setup +123.5 ps, shift hold -63.1 ps at SS), and
``runs/signoff.csv`` is unchanged.
