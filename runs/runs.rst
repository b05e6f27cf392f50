Runs
====

Each row is a run that decided something. Slack is setup slack at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty, after placement with ideal clocks
unless the stage says otherwise. Commits name the scripts and RTL the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS core_clk (ps)
     - WNS ech_clk (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 40e413b
     - cre_top (estimate)
     - placement, repair
     - +15
     - n/a
     - 0
     - not run
     - not run
     - not run
     - about 4,300 um2 of own cells
     - `top timing estimate <001_top_timing_estimate.rst>`_
   * - 2
     - 0407de7
     - cre_chan, FIFO_DEPTH 8
     - detailed placement
     - +48.1
     - +284.4
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 199.8 x 35.1 um, 23,081 cells, 3,798 um2, 56.5%
     - `partition trial <002_chan_trial.rst>`_
   * - 3
     - 0407de7
     - cre_top
     - detailed placement
     - +13.8
     - +269.0
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 630.9 x 85.9 um, own cells 25.4% of the free area
     - `top trial <003_top_trial.rst>`_
   * - 4
     - 597cd1b, 3c236e8
     - both
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `bench and mutants <004_bench.rst>`_
   * - 5
     - 4c7f3af
     - cre_chan, cre_top
     - detailed placement
     - +140.0 (chan), -1.4 (top)
     - +343.9 (chan), +316.2 (top)
     - 0 (chan), -1.4 (top)
     - not run
     - not run
     - not run
     - 177.12 x 38.07 um and 550.8 x 91.8 um, top 48.7% at the start
     - `floorplan at 6:1 <005_floorplan_6to1.rst>`_
