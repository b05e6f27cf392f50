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

The design is not signed off. It counts as signed off once one `make signoff` from a
clean checkout gives SIGNOFF PASS at both levels and `make scan`, `make fourstate` and
`make measure` pass, and no such run has yet done so.

The last layouts that reached SIGNOFF PASS are the partition of run 19 and the top of run
29, each made by ECOs that name cells of one layout, so a rebuild gives new layouts that
need their own ECOs and sign-off. The targets below are theirs: the partition's figures
from run 19 (commit b90534e) and the top's from run 29 (commit ab6305c, on run 19's
partition). Timing is at SS (0.63 V, 100 C) with 5% OCV and the specification's
uncertainty, the top's sign-off times the partitions by their views, and flat timing
across both levels and the clock figures come from `make measure`.

| Target | Specification | cre_chan | cre_top | Run | State |
|---|---|---|---|---|---|
| setup slack after routing, func, SS | at least 0 | +0.46 ps | +6.0 ps (`scan_out[38]`; +36.6 ps register to register); flat +16.1 ps | 19, 29 | met |
| hold slack after routing, func, SS / FF | at least 0 | +18.8 / +4.9 ps | +28.1 / +10.0 ps; flat +18.8 / +4.9 ps | 19, 29 | met |
| hold slack after routing, shift, SS / FF | at least 0 | +18.8 / +4.9 ps | +21.4 / +7.2 ps; flat -232.3 / -180.6 ps (scan inputs +18.8 / +5.4 ps) | 19, 29 | met by sign-off; flat shift missed on data inputs |
| insertion delay within a level | at most 350 ps | 186.0 (core), 284.9 (ech), 172.9 (ring) ps | 474.5 (core), 193.7 (ring) ps | 19, 29 | missed at the top (core_clk) |
| unscheduled skew within a level | at most 80 ps | 15.3, 40.4, 11.2 ps | 55.5 (core), 16.0 (ring) ps | 19, 29 | met |
| insertion and skew, top root to partition flops | 595 ps, 100 ps | | core 537.5 / 74.1 ps, ech 285.9 / 40.4 ps, ring 524.2 / 72.8 ps | 29 | met |
| skew schedule offsets | within 20 ps, at most 150 ps | none scheduled | -88.5 ps at the SRAM clock pins for -100 ps | 29 | met |
| hold buffers | under 8% of cell area | 6.00% | 7.66% | 19, 29 | met |
| SLVT share of cells | at most 32% | 12.5% | 21.2% | 19, 29 | met |
| starting utilization | 58% partition, 52% top | 57.2% | 52.6% | 7 | met |
| strip aspect ratio, channel between partitions | 6:1, at most 12 um | | 6.000:1 (541.08 x 90.18 um), 10.3 um | 7 | met |
| static IR drop | 1.0% partition, 2.0% top | 0.09% | 0.92% (VDD), 1.20% (VSS) | 19, 29 | met |
| router markers, DRC and LVS | none | 0 router violations; routing, DRC and LVS clean | routing, DRC and LVS clean | 19, 29 | met |
| vectors and snapshots lost at full rate | 0 | 0 | 0 | 19, 29 | met |
| drain words per core cycle, 1,024 cycles from a backlog in the store with the quadrants stopped and `drn_ready` high | at least 1.0 | 1.0 | 1.0 | 19, 29 | met |
| mutants caught, all and control | 85%, 70% | 93.3%, 85.0% | 86.7%, 90.0% | 19, 29 | met |
| line and branch coverage | 90% | 99.3%, 96.5% | 97.5%, 95.3% | 19, 29 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (26 checks) | SIGNOFF PASS (29 checks) | 19, 29 | met |

Run 39, one `make signoff` from a clean clone at commit 1bd0883
(`runs/039_clean_signoff.rst`), carries the packer's close epochs, the held register
handshake and the per-corner shift SDC of the hand-off, and has signed off neither level
yet. Both levels are routed to 0 router violations (partition before its ECO: setup
-50.1 ps; top: 25 min of detailed routing at 10 threads), and sign-off's routing check
passes on the routed top (a preview with its own output). The partition's ECO repair
reads func setup +0.03 ps and shift hold +6.0 ps on estimates with a hold-buffer share
of 8.36%. Its first route round stopped at DRT-1231 in its third pass, where the retry
failed on a wrong OpenROAD command name (fixed in commit 538ca89), and the stage was
started again from its repair at this commit. On the routed levels
before their ECOs, `make measure`'s script reads the top's core_clk insertion at 442.2 ps
and flat shift hold at -51.8 ps (SS) and -58.7 ps (FF). Run 38's clone was lost with
the build cache before its ECOs ended.

Open, each in `signoff/pending` with its figure and cause:

- The top's core_clk insertion delay: 474.5 ps for 350 ps on run 29's layout, after six
  attempts at the tree (runs 9, 11, 13, 28, 30 to 32). The trunk reaches the east end of
  the middle region near 230 ps, and a rib, a tap, a clock gate and a leaf add about 110
  to 150 ps. Routed tops before their ECOs read 382.9 ps (run 38) and 442.2 ps (run 39).
- Flat shift hold across the levels: -232.3 ps at SS and -180.6 ps at FF on run 29's
  layout, on data inputs from a partition's ech_clk registers into its core_clk and
  ring_clk first synchroniser stages; -51.8 ps at SS and -58.7 ps at FF on run 39's
  layouts before their ECOs, with the budget that d6825bd raises.
- The partition's hold buffers: 8.36% of its cell area on run 39's repaired ECO database
  (7.43% at global routing; 8.92% in run 38) against under 8%. The shift budget that follows the top's
  core_clk delivery (215 ps after ech_clk at FF) costs that delay on every crossing
  from ech_clk into a core_clk or ring_clk first stage.
- The ECO route: no round of run 35 reached sign-off's count of zero at either level;
  the rounds that hold nothing (runs 38 and 39) had not finished at this commit.
- The hand-off's shift constraints are written once for each corner (commit cf41dbc),
  which a probe on run 39's partition confirmed; `make handoff` has not run on them,
  since it needs signed-off layouts.

The table of runs (`runs/runs.rst`) lists every run with its record, including what each
ECO closed and what was noticed and left. CI (`.ci/run`, which calls `make ci`) passed in a clean clone at commit 9ca431b, in 15 min 9 s at low priority beside run 39's stages; later commits change documents and records and the ECO script's DRT-1231 retry, which CI does not run.

## RTL freeze

The RTL is frozen at commit 044a8bc. Later RTL changes need a reason from a report, a
review finding or a failing test. Four have been made:

| Commit | Change | Reason |
|---|---|---|
| da701a7 | the second port's multiplexers left out of the snapshot bank slices, whose port-select inputs are tied low | sign-off found 600 pins of that constant logic over the slew limit (run 11) |
| 87ab608 | each log close request keeps the epoch in force when it was made, or for a snapshot's own close the epoch that the snapshot opens | log words of a vector completed before an accept carried the new epoch when the close waited for the FIFO (unit test `epoch_close`) |
| f0c4a5b, 1bd0883 | a register handshake's request and its data stay until the target answers, also after a time-out, and a request found at the target's reset release is answered without being performed (`ack_ok` low) | a stopped target could capture a timed-out request while the next access loaded its data (unit test `ring_hs_stale`) |
| a1f4603 | after a ring reset a register handshake raises its held data once more as a no-op (`req_nop`), and loads no access until the target has answered that round | a stopped target could capture a request left in its synchroniser by a ring reset while the next access loaded its data (unit test `ring_hs_ring_rst`) |

The layouts of runs 19 and 29 predate the last two changes. The outlines are fixed from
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
