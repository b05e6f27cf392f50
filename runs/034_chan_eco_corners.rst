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
    [INFO DRT-0199]   Number of violations = 0.

The first route round ended with 0 violations after eight passes (about 45 min). The
router's checker, run in a session of its own, then found 123 markers on 134 nets that
the ECO had routed, so the second round routed those nets again. It read 1,053
violations after its first pass and ended at its six-pass cap with 27 markers (9 shorts,
11 metal spacing, 5 end-of-line keep-outs, 2 cut spacing), and the second check found 68
markers on 37 nets::

    [WARNING FLW-0941] the ECO route ends with 27 markers
    eco check 2: 68 markers touch nets that the ECO routed, on 37 nets

Of the second check's 253 marker lines, 161 are end-of-line keep-outs, the kind that
sign-off passes (README, noticed items). Each round's first pass covers the whole die
and took about 15 min at 4 threads. The third round was still routing when the run was
stopped, so the partition's ECO did not finish, and neither sign-off nor the top's ECO
was run on it.

Not run or not judged
---------------------

- The partition's sign-off, its views after the ECO and ``make measure`` on it.
- The top's ECO and sign-off on this partition.
- Whether rounds 3 and 4 clear the shorts. A route that reads 0 violations and is
  then sent into a second round by the checker's keep-out markers is the first thing to
  look at in the next run.
