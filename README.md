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

This is the first full pass, not yet signed off. Both levels have been carried through
scan, clock tree, routing and GDS and through the whole `signoff run`: the partition in
run 12 (SIGNOFF OPEN: every check passes except hold in shift mode, which is listed;
run 10 judged the same layout before the list had it), the top in run 11 (SIGNOFF FAIL:
22 checks pass, and each item that failed now stands in `signoff/pending`). The scan
shift simulation passes through all 40 chains of the routed netlists.

Figures come from the runs in `runs/runs.rst`: the partition's layout, sign-off, bench,
coverage and mutants from runs 10 and 12 (RTL 044a8bc, one layout), and the top's layout,
sign-off, bench, coverage, mutants and measurements from run 11 (scripts of commit
77f25de, on the partition's views of run 10). The records and this README are from
commit 9a95589 and later, whose CI run passed. Timing is at SS (0.63 V, 100 C)
with 5% OCV and the specification's uncertainty. The top's sign-off times the
partitions by their views; flat timing across both levels is the project's own script.

| Target | Specification | cre_chan | cre_top | Run | State |
|---|---|---|---|---|---|
| setup slack after routing, func, SS | at least 0 | +123.5 ps | +48.1 ps between registers; -89.3 ps on two scan-port outputs; flat -85.8 ps on the same path | 10, 11 | missed at the top |
| hold slack after routing, func, SS / FF | at least 0 | +18.7 / +3.0 ps | -41.2 / -37.9 ps (paths into the partitions, a few SRAM inputs) | 10, 11 | missed at the top |
| hold slack after routing, shift, SS / FF | at least 0 | -63.1 / -44.5 ps | -210.5 / -136.1 ps (ring handshake) | 10, 11 | missed, ECO not routed |
| insertion delay within a level | at most 350 ps | 183.2 (core), 280.8 (ech), 171.7 (ring) ps | 510.4 (core), 284.5 (ring) ps | 10, 11 | missed at the top (core_clk) |
| unscheduled skew within a level | at most 80 ps | 14.3, 39.8, 11.8 ps | 121.2 (core), 66.9 (ring) ps | 10, 11 | missed at the top (core_clk) |
| insertion and skew, top root to partition flops | 595 ps, 100 ps | | core 548.2 / 114.5 ps, ech 281.7 / 39.8 ps, ring 527.0 / 102.9 ps | 11 | insertion met, skew missed |
| skew schedule offsets | within 20 ps, at most 150 ps | none scheduled | -69.8 ps at the SRAM clock pins for -100 ps (-114.2 ps at the drivers) | 11 | missed |
| hold buffers | under 8% of cell area | 5.37% | 5.99% | 10, 11 | met |
| SLVT share of cells | at most 32% | 12.7% | 14.9% | 10, 11 | met |
| starting utilization | 58% partition, 52% top | 57.2% | 52.6% | 7 | met |
| strip aspect ratio, channel between partitions | 6:1, at most 12 um | | 6.000:1 (541.08 x 90.18 um), 10.3 um | 7 | met |
| static IR drop | 1.0% partition, 2.0% top | 0.09% | 8.01% (VDD), 7.08% (VSS) | 10, 11 | missed at the top |
| router markers, DRC and LVS | none | 0, 0, clean | 0 router markers, DRC clean (110 of 550 windows), 2 LVS shorts at partition edges | 10, 11 | open at the top |
| vectors and snapshots lost at full rate | 0 | 0 | 0 | 12, 11 | met |
| drain words per core cycle with a backlog | at least 1.0 | 1.0 | 1.0 | 12, 11 | met |
| mutants caught, all and control | 85%, 70% | 93.3%, 85.0% | 86.7%, 90.0% | 12, 11 | met |
| line and branch coverage | 90% | 99.3%, 96.5% | 97.5%, 95.3% | 12, 11 | met |
| sign-off | SIGNOFF PASS | OPEN: hold in shift mode alone (25 checks pass) | FAIL: 22 checks pass; slack, slew, clock slew, IR, LVS and the partition LEF fail; levels open | 12, 11 | open |

Closed in this pass: the top's hold-buffer share (5.99% after routing, from 10.8% in run
9), by ordering the top's chains by clock group, so that a scan hop rarely joins a gated
branch to an ungated one, and by feeding the partitions' clock pins from a buffer chain
of their own after the tree, so that the tree builder no longer delays the top's
registers to match the partitions' latency; the top's detailed routing (0 markers after
eight passes), GDS and whole sign-off; flat timing and the top's measurements; the scan
shift simulation on the routed top (40 chains). Earlier passes closed the top's starting
utilization, a packer fault, the snapshot request in reset, the flow stages and the
partition's sign-off apart from shift-mode hold.

Open (each in `signoff/pending` with its figure):
- Partition: hold in shift mode, -63.1 ps on 46 endpoints where the ring's handshake
  registers meet the ech_clk registers on the one scan clock. The shift-mode ECO repairs
  them (68 buffers, +25.9 ps estimated), but its detailed route works over the whole die
  and stopped in its third pass with DRT-1231 (run 12).
- Top timing at sign-off: two scan-port outputs from the east partitions (-89.3 ps),
  hold on paths into the partitions and a few SRAM inputs (-41.2 ps at SS, -37.9 ps at FF),
  the ring handshake in shift mode (-210.5 ps), 600 data pins over the slew limit behind
  constant logic that synthesis kept in the bank slices, and 14 ring_clk pins over the
  clock slew limit. The ECO stage would take them, but its reroute covers the whole die.
- Top clock tree: core_clk reaches the top's registers at 510.4 ps, with 121.2 ps of
  skew; the tree builder puts seven delay buffers in front of the ungated registers to
  match 411 gated branches. The plan's M6 and M7 trunk is not built. The SRAM offset
  reaches -69.8 ps at the pins for -100 ps.
- Top layout: LVS finds two shorts between top wires and the inside of two partitions:
  the top's router ran M2 wires 0.3 um inside the partitions' top edge, which the
  partition's abstract leaves open on M2. The top's floorplan now puts routing
  obstructions over the partitions on M1 to M3 (checked at the floorplan stage only, not
  yet routed); and the partition's LEF in the top's database is the placement-stage one (the top
  restarted from run 7's floorplan).
- Flat timing: the misses above, and a shift-mode hold miss inside a partition's
  pointer synchroniser (-244.0 ps) that only the top's feed in front of both clocks
  shows.

Noticed and left: two partition mutants that no port can see (a one-cycle-early return
to idle in the register state machine, and a delay of an operation that emits nothing),
and two that need 2^32 lost vectors; a fifth inverts data that the CRC operation never
uses. See run 4. The bank slices keep logic whose inputs are constant at the top (a tie
cell through an inverter into 128 AND-OR inputs per slice), because synthesis keeps the
slice's boundary.

## RTL freeze

The RTL is frozen at commit 044a8bc. Later RTL changes need a reason from a report, a
review finding or a failing test. The outlines are fixed from here on, the heights in
particular:

| Level | Die width | Die height |
|---|---|---|
| `cre_chan` | 173.232 um | 38.88 um (144 rows) |
| `cre_top` | 541.08 um | 90.18 um |

Coverage runs in CI from the freeze on (`make coverage`, part of `make ci`).

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, clocking, floorplan, sizes |
| `doc/interface.rst` | ports, records, registers, handshakes and ordering rules |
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
| `make signoff` | every level from RTL to GDS (`make -C flow all-levels`, which also writes the hand-off views), then `signoff run` at both levels, the scan shift simulation, the four-state simulation and the measurement scripts; hours, outside CI |
| `make -C flow handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and both modes' SDC of each level, in `build/flow/handoff/` |
| `make scan` | scan shift through every chain of both levels, from the final netlists |
| `make fourstate` | four-state simulation of both levels in Icarus |
| `make measure` | hold-buffer and SLVT share, insertion delay, skew and the schedule's offsets at each level, and flat timing across the levels |
| `make model` | both Murphi models (Debian package `rumur`), outside CI |
| `make coverage` | line and branch coverage of the testbench |

Build results go to `build/`, which may be a link to a cache folder.
