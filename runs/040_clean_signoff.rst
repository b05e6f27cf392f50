One make signoff with the no-op round after a ring reset
========================================================

This run is ``make signoff RUN=40`` in a new clone at commit a1f4603 with an empty
``build/``. Against run 39 it adds the register handshake's no-op round after a ring
reset (``req_nop``, unit test ``ring_hs_ring_rst``), so it holds every RTL change since
the freeze. Run 39's partition ECO and the top's ECO ran beside it at low priority.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Time
     - Result
   * - chan-build
     - 12
     - 19 min 9 s
     - partition to global routing; setup -28.95 ps and TNS -153.5 ps on global-routing
       parasitics; shift repairs 2,723 and 572 hold buffers, 419 at global routing
   * - top-build
     - 5
     - 38 min 43 s
     - top to global routing on the partition's views at global routing
   * - chan-route
     - 10
     - 58 min 19 s
     - 0 router violations (9,076, 1,324, 1,059, 107, 39, 1, 1 and 0 over the passes);
       setup -18.05 ps and TNS -66.25 ps before the ECO
   * - top-route
     - 10
     - 38 min 4 s
     - 0 router violations (12,662, 1,841, 1,336, 87, 1, 1 and 0)
   * - chan-eco
     - 5
     - stopped
     - repair to func setup +0.7 ps and shift hold +6.0 ps at FF on estimates (458 cells,
       883 nets and 1,407 beside them); route round below

The times are longer than run 39's because run 39's ECOs shared the 15 cores.

The partition's ECO route
-------------------------

The first round's detailed route stopped at DRT-1231 twice, each time after about
6,000 and 1,200 violations in its first two passes, on nets that the repair had not
touched (``net2090``, then ``u_idelta/_0485_`` and ``net3050``). Each retry starts a new
OpenROAD session from inside the previous one, so three sessions of about 9 GB each were
held at once. The third try went 5,939, 1,153, 943, 102, 24, 2, 1 and 0 violations, and
sign-off's routing check then counted 0 markers, so the round was kept (about 2 h 50 min
for the stage's route, three tries included). The stage's stamp was not written, since
its session was stopped with the run once the outline was found wrong (below).

The ECO's last report reads shift hold -105.5 ps at FF on the routed partition. That
session reads the shift constraints with both corners loaded, where the SS budget (275 ps
after ``ech_clk``) serves the fast corner too, so its FF figure is no sign-off figure;
the repair sessions, one corner each, read +6.0 ps at FF.

Outline
-------

The partition was floorplanned at 173.880 x 38.880 um (cell area 3,785.8 um2 with 6,023
scan flops), the width that the floorplan script derived from the synthesised area. That
is over the frozen outline's 6,735.3 um2, which run 39's partition sign-off failed on, so
neither level of this run can be signed off. The run was left to finish its partition
ECO as a record of the ECO route on the final RTL, the top's ECO was not started, and
run 41 was started at commit 1c2217f with the frozen outline.

Not checked
-----------

Neither level was signed off, and ``make scan``, ``make fourstate``, ``make measure`` and
the hand-off did not run on this run's layouts. The pictures (``reports/run40_cre_chan.png``
and ``reports/run40_cre_top.png``) show both levels routed before their ECOs.
