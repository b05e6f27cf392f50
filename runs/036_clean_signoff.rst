One make signoff with the raised shift budget (not finished)
============================================================

This run is ``make signoff`` in a new clone at commit d6825bd with an empty ``build/``,
started without ``RUN=``. It carries the partition's raised shift arrival budget
(``core_clk`` 275/235/215 ps and ``ring_clk`` 370/290/245 ps at SS/TT/FF after
``ech_clk``), the global-route layer script's empty start list, and the ECO's return of
tree nets to the clock type after its global route (run 35's record, section "Found for
the next run").

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Time
     - Result
   * - chan-build
     - d6825bd
     - 10
     - 35 min 52 s
     - partition to global routing; 793 hold buffers at the shift repair at FF (668 in run 35)
   * - top-build
     - d6825bd
     - 5
     - 47 min 37 s
     - top placed on the partition's views at global routing
   * - chan-route
     - d6825bd
     - 10
     - not finished
     - stopped; the run's build folder was not kept

The build folder of this run was not kept after it stopped, so no later stage, figure
or picture exists for it. The next run starts again from a clean clone.
