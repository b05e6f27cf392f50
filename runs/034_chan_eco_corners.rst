Partition ECO with the shift repair one corner a session
=========================================================

Run 33 stopped in the partition's ECO. Its shift repair had timed the fast corner with
the SS budget at the partition's core_clk and ring_clk pins, and its global route had
overflowed (run 33's record). This run applies the ECO stage of commit 005fce9 to run
33's routed partition, by hand (``make -f flow/Makefile chan-eco NUM_CORES=4`` with the
stage's list of constraints), in a copy of run 33's build. It is not a ``make signoff``
run.

Each shift repair now loads one corner and reads the constraints with that corner's
budget (``cre_chan.shift.sdc:SS`` and ``cre_chan.shift.sdc:FF``), and the func repair
keeps both corners. The repairs read, on run 33's routed parasitics:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After (estimated)
     - Changes
   * - shift, SS
     - hold +19.4 ps
     - +19.4 ps
     - none
   * - shift, FF
     - hold -4.3 ps (227 endpoints within the 6 ps margin)
     - +6.0 ps
     - 35 hold buffers
   * - func, SS and FF
     - setup -3.3 ps (2 endpoints), hold +5.3 ps at FF
     - setup +4.3 ps, hold +6.0 ps at FF
     - sizing and 1 hold buffer
   * - shift, SS
     - hold +19.4 ps
     - +19.4 ps
     - none
   * - shift, FF
     - hold +0.7 ps (1 endpoint)
     - +6.0 ps
     - 1 hold buffer

The ECO changed 223 cells and 444 nets (1,421 cells and 2,539 nets in run 33) and routed
1,488 nets. Its global route ended without an error. The detailed route read::

    [INFO DRT-0199]   Number of violations = 3934.
    [INFO DRT-0199]   Number of violations = 749.
    [INFO DRT-0199]   Number of violations = 560.
    [INFO DRT-0199]   Number of violations = 59.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.

The first two passes took 12 min each at 4 threads and the later ones under 7 min.
