One make signoff with ECO rounds that hold nothing
==================================================

This run is ``make signoff`` in a new clone at commit abc367a with an empty ``build/``,
started without ``RUN=`` (it took the number 37 from ``runs/``). It carries every change
of run 36 (the raised shift arrival budget and the layer script's fixes), since run 36's
build folder was lost before its partition was routed.

ECO route rounds
----------------

In runs 34 and 35 each ECO route round held every other wire as special wiring, and
sign-off's routing check found markers between a rerouted wire and a held one where the
router's own count was clean (97, 29, 15 and 7 at the partition, 212 at the top). Commit
6c5eb8e changes the route phase of ``flow/scripts/eco.tcl`` to the round that the
sign-off command's closing notes describe (section ECOs), with nothing held:

- the wires and guides of the nets whose pins changed or moved, and of the nets of
  earlier markers, are removed
- a global route places those nets among the kept wires, which count as usage
- one detailed route of the whole block follows, to the flow's iteration limit

The router reads the kept wires as initial routing. It routes the nets without wires
first and leaves the others alone in its first three passes, and from the fourth it may
rip up and reroute any net at a marker, since every kept net still has its guides. A pin
without an access point (DRT-1231) on an untouched net sends that net's wires and guides
too, and the route runs once more. The halo of old M1 to M3 wires beside changed cells,
routed again before so that held wires would not block pins, is no longer needed.

The change touches only the ECO's scripts, so it was made while the partition's
detailed route ran and is in the run from the partition's ECO on. Comment-only commits
(948836e, eb67abd) reached the clone before any stage that reads those files.

Stages of the run
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Commit
     - Threads
     - Time
     - Result
   * - chan-build
     - abc367a
     - 12
     - 26 min 17 s
     - partition to global routing; 793 hold buffers at the shift repair at FF (the same
       as run 36); setup -19.8 ps and TNS -51.4 ps on global-routing parasitics
   * - top-build
     - 56f5413 (comment-only changes after abc367a)
     - 5
     - 41 min 51 s
     - top to global routing on the partition's views at global routing; setup -106.6 ps
       on ``ch1_snap_req`` after the repair; stopped for the fix below
   * - chan-route
     - abc367a
     - 10
     - stopped after about 55 minutes (1,400 violations after the second pass)
     - stopped for the fix below

Port budget of q_snap_req
-------------------------

After the top's global routing four endpoints missed setup, all of them quadrant
outputs. The top's timer, on the partition's view at global routing:

.. code-block:: text

   16.5   16.5 ^ u_ch1/ech_clk (cre_chan)
  753.5  769.9 v u_ch1/q_snap_req (cre_chan)
   35.3  805.2 v output247/Y (BUFx6f_ASAP7_75t_SL)
 -500.0  710.0   output external delay
                 -95.2   slack (VIOLATED)

The same path in the partition, on its own constraints, met with 159.7 ps to spare,
because the partition's port budget counts from its mean ``ech_clk`` register arrival
(250.7 ps at SS), while the top clocks ``ech_clk_N`` straight to the partition pin and
counts its 500 ps from there. The 560 ps of the partition's budget thus left the path
about 250 ps more than the top gives it. Inside the partition the path ran from the
``ech_clk`` reset synchroniser through a 160 ps hold buffer (``HB4xp67``) that the shift
hold repair at FF had put on the synchronised reset, which also gates ``q_snap_req``:

.. code-block:: text

  162.5  454.1 v u_reset/u_ech_sync/u_stage2/QN (DFFASRHQNx1_ASAP7_75t_R)
  160.2  614.2 v hold5979/Y (HB4xp67_ASAP7_75t_R)
   49.6  663.8 v place1532/Y (BUFx5_ASAP7_75t_L)
   75.6  739.4 v u_snap_ctl/_376_/Y (AND2x2_ASAP7_75t_R)

The buffer is absent from the tree stage's database and present after the shift hold
repair, whose session loads only the shift constraints (``q_snap_req`` has 4,000 ps
there). Commit c346d81 makes two changes, so the run was stopped and run 38 started:

- The partition's func constraints add the latest mean ``ech_clk`` register arrival of
  the loaded corners to the 560 ps of ``q_snap_req``, so that the budget counts from the
  pin, as the top sees it. On the tree stage's database the port then has 43.8 ps at SS
  (670.0 ps required, 626.2 ps arrival).
- The shift hold repairs of the flow and of the ECO leave the nets of the port's fan-in
  cone alone (``SHIFT_KEEP_PORTS``, six nets), so that a single-mode repair no longer
  lengthens it. Tried on this run's tree-stage database at FF, the repair inserted 873
  hold buffers (793 before) and ended at +5.7 ps, and the port kept its 43.9 ps at SS.

The quadrant inputs (``q_chain*``, ``q_beat*``) have the same offset, which makes the
partition's setup budget stricter than the top's and leaves their hold delay to the top
(988 hold endpoints and 3,180 hold buffers at the top's tree stage in this run).
