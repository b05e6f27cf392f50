Partition shift-mode ECO with the scan enable free
==================================================

Run 14 repaired shift-mode hold with ``scan_en`` held at 1 in the shift SDC, so that the
repair saw no clock through the clock gates and left 25 endpoints behind them. This run
is the same ECO on run 10's layout with the shift SDC of commit 25abd18, which leaves
``scan_en`` free in the flow; it was routed in a copy of the partition's build folder
(the last paragraph of run 14's record) and then became the partition's results::

    eco before: setup 5399.7 ps, tns 0.0 ps at slow, hold -63.1 ps at slow, -44.5 ps at fast
    eco after repair, estimated: setup 5399.7 ps, tns 0.0 ps at slow, hold 19.9 ps at slow, 6.0 ps at fast
    eco after: setup 5404.0 ps, tns 0.0 ps at slow, hold 19.7 ps at slow, 4.8 ps at fast

352 hold buffers; 999 nets changed and 677 more lay over or beside the new cells. The
route ended with 0 router markers after seven passes (1,682, 302, 137, 5, 3, 3, 0) in
54.5 minutes. The LEF is unchanged and the three timing views were written again, one
corner a session.

Sign-off
--------

``signoff run signoff/cre_chan.toml -j 4 --record`` (34 minutes)::

    FAIL  routing      5 of 11 items passed
            fail rules/Lef58EolKeepOut/M2: 3 ... u_shr_rx/_2661_ and u_shr_rx/net1469 at 18.871 27.756 um
            fail rules/Lef58EolKeepOut/M4: 15 ... clknet_1_0__leaf_ech_clk and net1691 at 48.325 26.784 um
            fail rules/Lef58SpacingEndOfLine/M2: 1, rules/Lef58SpacingEndOfLine/M4: 5
            fail rules/Corner_Spacing/M2: 35 ... core_rst_sync_n and u_regs/_0728_ at 139.108 6.849 um
            fail rules/Corner_Spacing/M4: 6
    FAIL  drc          3 of 5 items passed
            fail rule/M2.S.6: 1 at (69.76, 23.05); rule/M4.S.2: 6 at (96.96, 17.10) and 5 more
    FAIL  slack        35 of 38 items passed
            fail setup/func/SS: -0.009346 ns, c_log_rptr[6] to u_rpack/u_rptr_sync/meta[6]$_DFF_P_/D; 2 of 11866 endpoints miss
            fail pending/hold/shift/*: nothing fails under the pending row: remove the row
            fail pending/output_hold/shift/FF: nothing fails under the pending row: remove the row
    SIGNOFF FAIL cre_chan (not signed off): 23 passed; failed: routing, drc, slack

Hold in shift mode is met at both corners, the gated endpoints included, and the two
pending rows for it are removed. Two things are new.

Func setup misses by 9.3 ps on ``c_log_rptr[5]`` and ``[6]``: the shift repair put four
hold buffers (128 ps) between each port and its synchroniser's first stage, where the
func budget leaves about 150 ps. Sign-off reads +26.4 and +21.9 ps of shift hold at FF
on those two paths, so about 10 ps of them can go back to setup; the next ECO repairs
func setup first, with buffer removal off, and shift hold after it.

Every routing and DRC marker lies between a net that the ECO routed and a wire that it
held as fixed special wiring: the router does not judge end-of-line and corner rules
against those shapes, so its own count stayed at 0 while sign-off found 65. With 352
buffers the ECO touched five times as many nets as run 14's 68 and left 30 times the
markers. The ECO now checks the layout after each route with the router's own checker,
in a session of its own, and routes again the nets of every marker that touches a net
the ECO routed (commits 29585e9 and d856b60); run 16 is that on this layout.
