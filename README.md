# Tonasket-CRE

Tonasket-CRE is the checkpoint-and-replay capture engine of an emulator ASIC, in ASAP7. It
snapshots the shadow-chain state of four emulation quadrants at a set interval and logs
their primary inputs every emulated cycle, so that waveforms can be regenerated later by
re-emulating from the nearest snapshot. Each quadrant feeds one channel partition
(`cre_chan`, placed four times), which packs CRC-protected records and hands them to the
1.0 GHz core clock through a flop FIFO. The top level (`cre_top`) stages the records of
all four channels in twelve SRAM banks and drains them on one 128-bit port, each
snapshot ahead of the log records stamped at or after it.

![cre_top after routing](doc/img/cre_top_final.png)

## Status

The design is not signed off: the top has no layout that reaches SIGNOFF PASS with every
RTL change since the freeze.

- The last layouts that finished are run 41's (`runs/041_clean_signoff.rst`, one
  `make signoff RUN=41` from a clean clone at commit 1c2217f). Its partition reached
  SIGNOFF PASS (ECO at 2e549b5, sign-off at ccaba07). Its top fails sign-off on one check,
  clock slew: 90.4 ps at TT against 60 ps on 13 register clock pins of the `ring_clk`
  leaves of `u_regs` (sign-off at c402695). Slack, electrical, grid, IR, DRC, LVS and
  routing pass there, and `make scan` and `make fourstate` pass on its final netlists.
- The mend of that clock slew is a step of the top's ECO (`flow/scripts/eco_top.tcl`):
  each far group of a long clock leaf's loads goes behind its own clock buffer. It has not
  yet been through a top sign-off.
- Run 43 (`runs/043_clean_signoff.rst`, one `make signoff RUN=43` from a clean clone at
  e5f80f3, from the partition's ECO on at 4fcf36e) signed the partition off again: SIGNOFF
  PASS (27 checks, the lock compared) at 9513896, with run 41's slack figures to the
  tenth of a ps. Its top's ECO ran the clock leaf step as a stage, on the partition's views
  after its ECO (8 clock buffers on the four leaves), and routed it to 0 violations; on
  that routed ECO database no register clock pin of the top reads over 55 ps at SS on the
  flow's extraction (85.2 ps before the ECO), and setup reads -12.4 ps at SS, the work of
  the top's last ECO round. The run was stopped after that round's repair (+6.6 ps on
  estimates), before its route, so the top's sign-off, `make scan`, `make fourstate`, `make measure` and the hand-off have not
  run on run 43.
- `make handoff` has not run on signed-off layouts of both levels.

Figures of run 41, partition from its sign-off (commit ccaba07), top from its last
sign-off (commit c402695) and `make measure`:

| Target | Specification | cre_chan (run 41) | cre_top (run 41) | State |
|---|---|---|---|---|
| setup slack after routing, func, SS | at least 0 | +9.6 ps | met at sign-off; flat -14.8 ps at `scan_in[17]` | met by sign-off; flat missed at a port |
| hold slack, func, SS / FF | at least 0 | +20.2 / +3.7 ps | met at sign-off; flat -26.5 ps at SS (`ring_o_dat[5]`) / +0.2 ps at FF | met by sign-off; flat missed at a port |
| hold slack, shift, SS / FF | at least 0 | +5.5 / +3.7 ps | met at sign-off; flat -17.0 / -49.6 ps from `scan_in[0]` | met by sign-off; flat missed at a port |
| insertion delay within a level | at most 350 ps | 168.5 (core), 298.9 (ech), 160.0 (ring) ps | 392.1 (core), 251.5 (ring) ps | missed at the top (core_clk), pending |
| unscheduled skew within a level | at most 80 ps | 23.9, 67.8, 20.3 ps | 52.3 (core), 57.0 (ring) ps | met |
| clock slew | at most 60 ps | met at sign-off | 90.4 ps at TT on 13 pins | missed at the top |
| skew schedule offsets | within 20 ps | none scheduled | -90.4 ps at the SRAM clock pins for -100 ps | met |
| hold buffers | under 8% of cell area | 8.10% | 4.61% | missed at the partition, pending |
| SLVT share of cells | at most 32% | 13.63% | 22.48% | met |
| die area | frozen outline | 6,735.3 um2 | | met |
| router markers, DRC and LVS | none | clean | clean | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (clocks) | missed at the top |

The last layouts of both levels that reached SIGNOFF PASS together are run 19's partition
and run 29's top, which predate the RTL changes below.

Open, each in `signoff/pending` with its figure and cause where it is a target:

- The top's clock slew on the `ring_clk` leaves of `u_regs` (90.4 ps at TT, run 41), with
  its mend in the top's ECO not yet through a sign-off.
- The top's core_clk insertion delay: 392.1 ps for 350 ps (run 41), after six attempts at
  the tree.
- Flat timing across the levels, now at the top's ports (run 41), where flat timing takes
  the top's port budgets from the mean arrival over every register of the flat netlist.
- The partition's hold buffers: 8.10% of its cell area (run 41) against under 8%.
- Mutants and coverage by the design's own bench alone, which bind at a release: the
  partition's sign-off notes control mutants at 65.0% (70% needed; 75.0% with the unit
  benches) and all at 86.7%.
- An ECO route's DRT-1231 retry starts its new session inside the old one, so two top
  sessions (31 GB) were held at once in run 41.

The table of runs (`runs/runs.rst`) lists every run with its record. CI (`.ci/run`, which
calls `make ci`) passed in a clean clone at commit 500f6c9 in 20 min 39 s, beside run 43's
builds; later commits change records and the README.

Probe targets outside the stages and CI keep the commit at which they ran: `chan-eco-vt`
(`flow/scripts/eco_vt.tcl`) at b90534e on run 18's partition, `top-tree-whatif` at
ef0c7c8 on run 26's top, `top-tree-trial` at dc27db2 and 89270a8 (run 30).

## RTL freeze

The RTL is frozen at commit 044a8bc. Later RTL changes need a reason from a report, a
review finding or a failing test. Four have been made:

| Commit | Change | Reason |
|---|---|---|
| da701a7 | the second port's multiplexers left out of the snapshot bank slices, whose port-select inputs are tied low | sign-off found 600 pins of that constant logic over the slew limit (run 11) |
| 87ab608 | each log close request keeps the epoch in force when it was made, or for a snapshot's own close the epoch that the snapshot opens | log words of a vector completed before an accept carried the new epoch when the close waited for the FIFO (unit test `epoch_close`) |
| f0c4a5b, 1bd0883 | a register handshake's request and its data stay until the target answers, also after a time-out, and a request found at the target's reset release is answered without being performed (`ack_ok` low) | a stopped target could capture a timed-out request while the next access loaded its data (unit test `ring_hs_stale`) |
| a1f4603 | after a ring reset a register handshake raises its held data once more as a no-op (`req_nop`), and loads no access until the target has answered that round | a stopped target could capture a request left in its synchroniser by a ring reset while the next access loaded its data (unit test `ring_hs_ring_rst`) |

The layouts of runs 19 and 29 predate the last three changes; run 41 holds them all. The outlines are fixed from
here on, the heights in particular:

| Level | Die width | Die height |
|---|---|---|
| `cre_chan` | 173.232 um | 38.88 um (144 rows) |
| `cre_top` | 541.08 um | 90.18 um |

Coverage runs in CI from the freeze on (`make coverage`, part of `make ci`).

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, clocking, floorplan, sizes |
| `doc/interface.rst` | ports, records, registers, handshakes, ordering rules and the outcome where requests meet |
| `doc/integration.rst` | integration notes: pins, clocks, resets, budgets, supply, scan, keep-outs and views |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/models.rst` | the Murphi models of the ordering rules |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |
| `flow/skew_schedule.csv` | every intentional clock offset, its reason and the paths that need it |

## Building and testing

The project needs the tools of an ASAP7 physical-design machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, model tests, the four-state simulation, `signoff run --only lock,design,bench,mutants` at both levels and coverage, the partition from RTL through global placement with the flow's checks, `signoff run --early` at both levels and the floorplan and scan check |
| `make signoff` | every level from RTL to GDS as resumable stages (`make -C flow signoff-stages`): the partition's build to global routing, its detailed route beside the top's placement on the partition's views at global routing, the top's detailed route beside the partition's ECO, the top's ECO on the final views and a names stage, `signoff run --record` at both levels, the scan shift simulation, the four-state simulation, the measurement scripts and the hand-off; the run takes the next number in `runs/` (or `RUN=N`) and keeps it in `build/flow/run`; each stage runs again only when its inputs' content changes; hours, outside CI |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, the func SDC and one shift SDC for each corner as the timer writes them, the skew schedule's achieved offsets, timing, IR and power reports, flat timing and a manifest of the signed-off layouts of the run in `build/flow/run` (or `RUN=N`), in `build/flow/handoff/` |
| `make scan` | scan shift through every chain of both levels, from the final netlists |
| `make fourstate` | four-state simulation of both levels in Icarus |
| `make measure` | hold-buffer and SLVT share, insertion delay, skew and the schedule's offsets at each level, and flat timing across the levels |
| `make -f flow/Makefile top-tree-trial TREE_KIND=stock\|trunk` | the flow's core_clk tree or the hand-built, balanced trunk (`flow/scripts/top_trunk.tcl`, `top_trunk_balance.tcl`) on the top's placement, with the registers' clock latencies on M5 and on M7 wire estimates; nothing is written back |
| `make -f flow/Makefile top-tree-whatif TREE_REMOVE=... TREE_REPEATERS=...` | a what-if of core_clk tree edits on the routed top (buffers out, a BUFx12 in front of named pins): slack at both corners and the registers' spread of clock arrival, before an ECO |
| `make model` | both Murphi models (Debian package `rumur`), outside CI |
| `make coverage` | line and branch coverage of the testbench |

The top's flow builds core_clk as a hand-built trunk (`CORE_CLOCK_TREE=trunk`, runs 30
to 32; `builder` gives the tree builder's tree), and `CLOCK_ROUTING_LAYERS` (M6-M7 by
default) holds the trunk's stage nets to those layers in global routing.

Build results go to `build/`, which may be a link to a cache folder.
