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
