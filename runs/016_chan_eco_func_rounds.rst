Partition func ECO with marker rounds
=====================================

Run 15 left two things in the partition: func setup -9.3 ps on ``c_log_rptr[5:6]``
behind the shift-mode hold buffers, and 65 routing markers (7 in the DRC deck) between
nets that the ECO routed and wires that its route held. This run is the reworked ECO
stage (``flow/scripts/eco.tcl``, commits 29585e9 to 3567188) on run 15's layout.

The ECO stage now
-----------------

- **Repairs per mode, one route.** Each SDC of ``ECO_SDCS`` is repaired in a session of
  its own, in turn, on the routed database and its SPEF; a later session reads a copy of
  the SPEF without the nets that an earlier one changed, which keep their placement
  estimates. No repair removes a buffer (``SKIP_BUFFER_REMOVAL``): an earlier ECO's
  hold buffers are among them.
- **Only changed pins are routed again.** An instance whose place and footprint stay
  keeps the wires of its other pins; run 15's stage routed every net of every changed
  instance (2,456 nets for the top's first ECO, 317 now).
- **Marker rounds.** The router does not judge end-of-line and corner rules against the
  wires that it holds as fixed shapes. After each route a session of its own checks the
  whole layout with the router's checker (``drt::check_drc``) and names the nets of
  every marker that touches a net the ECO routed; the next round routes them again,
  both nets of a pair, up to ``ECO_ROUNDS`` (4). The checker and the router keep their
  first reading of the design for the session: a route after a check in one session
  read all 26,463 nets as unrouted and ran at 40 minutes a pass, so the two never share
  one. The first round stops after 12 passes and later ones after 6: one round of run
  15's layout stood at 13 markers against held wires from its second to its fifth pass,
  five to seven minutes a pass.

The sequence
------------

1. Run 15's layout, checked with the router's checker against the 1,553 nets whose
   routing differs from run 10's DEF: 124 markers on 105 nets (the checker also finds
   markers of the original route, which sign-off does not count; they touch no ECO
   net). One round was routed and stopped at its fifth pass (above), and its database
   was not kept.
2. Func ECO on run 15's layout (``ECO_SDCS`` = func, shift; the net list of step 1
   carried over, so that the rounds also route run 15's markers)::

       eco before: setup -9.3 ps, tns -11.5 ps at slow, hold 15.6 ps at slow, 1.4 ps at fast
       eco after repair, estimated: setup 0.3 ps, tns 0.0 ps at slow, hold 19.7 ps at slow, 6.0 ps at fast
       (shift) eco before: setup 5403.7 ps, hold 19.7 ps at slow, 5.4 ps at fast
       (shift) eco after repair, estimated: hold 19.7 ps at slow, 6.0 ps at fast

   24 cells new or resized, 48 nets changed and 116 over or beside them.

3. Rounds, four threads each, beside the top's ECO:

   .. list-table::
      :header-rows: 1

      * - Round
        - Nets routed
        - Router markers after its passes
        - Detailed route
        - Check after it
      * - 1 (the ECO's nets)
        - 48 changed, 116 beside
        - 771, 68, 47, 10, 10, 4, 3 ... 3 (12 passes)
        - 18 min
        - 137 markers on 118 nets
      * - 2
        - 118
        - 888, 96, 40, 8, 8, 0
        - 21 min
        - 52 markers on 31 nets
      * - 3
        - 31
        - 357, 41, 14, 5, 5, 0
        - 13 min
        - 33 markers on 16 nets

   Each route session spends about six minutes on pin access and each check about
   three. The rounds were stopped after the third for time; sign-off judges what is
   left. The router's checker counts markers that sign-off does not (single-net
   end-of-line keep-outs at pins among them), so its count is a guide, not the
   figure.
4. Fill, extraction (``eco after``, shift SDC with ``scan_en`` free: hold +18.8 ps at
   slow, +4.9 ps at fast), GDS, and the three timing views, one corner a session.

Sign-off
--------

``signoff run signoff/cre_chan.toml -j 4 --record`` (39 minutes, beside the top's)::

    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -1.2e-05 ns (at least 0), c_log_rptr[5] to u_rpack/u_rptr_sync/meta[5]$_DFF_P_/D; 1 of 11866 endpoints miss
    OPEN  routing      5 of 6 items passed
            fail rules/Corner_Spacing/M2: 4 ... net1552 and u_idelta/_1769_ at 55.346 18.531 um,
                 u_rpack/_1445_ and u_rpack/net1249, u_shr_rx/_2423_ and u_shr_rx/net1359,
                 u_xfifo/_0663_ and u_xfifo/_2640_
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL cre_chan (not signed off): 24 passed; failed: slack; open: routing

.. list-table::
   :header-rows: 1

   * - Item
     - Run 15
     - Run 16
   * - routing markers (sign-off)
     - 65 on M2 and M4
     - 4 corner-spacing on M2
   * - DRC deck
     - 7 (M2.S.6, M4.S.2)
     - clean
   * - func setup, SS
     - -9.3 ps on 2 endpoints
     - -0.012 ps on 1 endpoint
   * - shift hold at SS / FF, sign-off
     - met
     - met (worst +4.9 ps at FF)
   * - cell area
     - 4,138.0 um2
     - 4,139.7 um2

The repair closed setup only on the estimate (+0.3 ps), which the routed wires took back
by 0.3 ps: the path is four hold buffers from ``c_log_rptr[5]`` to its synchroniser, and
sign-off reads +21.1 ps of shift hold at FF on it. All four remaining markers are on
nets of the last check's list (16 nets), which one more round routes again; the path
gets a faster threshold on its first hold buffer (run 18).
