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
run 14 (SIGNOFF FAIL: its shift-mode ECO is routed, and hold in shift mode behind the
ring handshake's clock gates and two corner-spacing markers of the ECO's route remain),
the top in run 13 (SIGNOFF FAIL: 22 checks pass, DRC, LVS, routing and IR drop among
them; setup and hold on a few port paths and five slew pins remain, each in
`signoff/pending`). The scan shift simulation passes through all 40 chains of the routed
netlists (run 13).

Figures come from the runs in `runs/runs.rst`: the partition's layout, sign-off, bench,
coverage and mutants from run 14 (run 10's layout with the ECO of commit ad3ea83); the
top's layout, sign-off, bench, coverage, mutants and measurements from run 13 (commit
da90dd6, on the partition's views of run 14). The CI run of commit f0ea138 passed
(21 min 16 s in a clean clone); later commits change only the records, the pending list
and this README. Timing is at SS (0.63 V, 100 C) with 5%
OCV and the specification's uncertainty. The top's sign-off times the partitions by
their views; flat timing across both levels is the project's own script.

| Target | Specification | cre_chan | cre_top | Run | State |
|---|---|---|---|---|---|
| setup slack after routing, func, SS | at least 0 | +32.7 ps | -35.0 ps on two scan-port outputs; flat -30.1 ps | 14, 13 | missed at the top |
| hold slack after routing, func, SS / FF | at least 0 | +18.7 / +2.4 ps | met / -11.1 ps (scan inputs into the partitions); flat -16.6 / -16.6 ps | 14, 13 | missed at the top |
| hold slack after routing, shift, SS / FF | at least 0 | -62.4 / -44.0 ps (behind the ring handshake's clock gates) | met / -8.4 ps (ring into a partition); outputs -61.4 / -49.3 ps | 14, 13 | missed |
| insertion delay within a level | at most 350 ps | 183.1 (core), 281.4 (ech), 172.9 (ring) ps | 517.5 (core), 182.2 (ring) ps | 14, 13 | missed at the top (core_clk) |
| unscheduled skew within a level | at most 80 ps | 14.2, 39.8, 11.3 ps | 129.1 (core), 16.5 (ring) ps | 14, 13 | missed at the top (core_clk) |
| insertion and skew, top root to partition flops | 595 ps, 100 ps | | core 534.1 / 151.0 ps, ech 282.3 / 39.8 ps, ring 522.2 / 140.7 ps | 13 | insertion met, skew missed |
| skew schedule offsets | within 20 ps, at most 150 ps | none scheduled | -167.6 ps at the SRAM clock pins for -100 ps | 13 | missed |
| hold buffers | under 8% of cell area | 5.49% | 6.41% | 14, 13 | met |
| SLVT share of cells | at most 32% | 12.7% | 21.9% | 14, 13 | met |
| starting utilization | 58% partition, 52% top | 57.2% | 52.6% | 7 | met |
| strip aspect ratio, channel between partitions | 6:1, at most 12 um | | 6.000:1 (541.08 x 90.18 um), 10.3 um | 7 | met |
| static IR drop | 1.0% partition, 2.0% top | 0.09% | 0.92% (VDD), 1.20% (VSS) | 10, 13 | met |
| router markers, DRC and LVS | none | 2 corner-spacing markers from the ECO's route; DRC and LVS clean | 0 router markers, routing, DRC and LVS clean | 14, 13 | open in the partition |
| vectors and snapshots lost at full rate | 0 | 0 | 0 | 14, 13 | met |
| drain words per core cycle with a backlog | at least 1.0 | 1.0 | 1.0 | 14, 13 | met |
| mutants caught, all and control | 85%, 70% | 93.3%, 85.0% | 86.7%, 90.0% | 14, 13 | met |
| line and branch coverage | 90% | 99.3%, 96.5% | 97.5%, 95.3% | 14, 13 | met |
| sign-off | SIGNOFF PASS | FAIL: shift-mode hold and routing (24 checks pass) | FAIL: 22 checks pass, with DRC, LVS, routing and IR; macros, IR, LVS and clocks fail only on pending rows that no longer fail (removed since); slack and slew open; levels fail with the partition | 14, 13 | open |

Closed in this pass, by run 13's sign-off: the top's static IR drop (8.0% to 1.2%, with
M6 and M7 straps every 2.7 um and the supply bumps modelled as 16 um pads), the two LVS
shorts at the partitions' edges (routing obstructions over the partitions), the top's
clock slew (repeaters on clock wires over 100 um) and the partition LEF in the top's
database. The bank slices' constant logic is gone (600 slew misses to 5), the ring
handshake's shift-mode hold went from -210.5 ps to met at SS, and the scan-port setup
miss from -89.3 to -35.0 ps. The ECO stage now routes only the changed nets and their
neighbours, holding every other wire as fixed shapes (12 minutes for the partition,
where run 12's full reroute stopped after 1.5 h). Earlier passes closed the top's
hold-buffer share, its starting utilization, a packer fault, the snapshot request in
reset and the flow stages.

Open (each in `signoff/pending` with its figure):
- Partition: hold in shift mode, -62.4 ps on 25 endpoints behind the ring handshake's
  clock gates. The shift SDC held `scan_en` at 1 in the ECO, and OpenSTA passes no clock
  edge through a clock gate whose test enable is held, so the ECO left those registers
  unrepaired. The flow now leaves `scan_en` free in shift, and that ECO (352 hold
  buffers, +19.7 ps at SS and +4.8 ps at FF after extraction, 0 router markers) is
  routed but not yet signed off. The first ECO's route also left two corner-spacing
  markers against wires that it held fixed.
- Top timing (run 13): two scan-port outputs (-35.0 ps), hold at FF into the partitions
  (-11.1 ps in func, -8.4 ps in shift), the top's ring_clk registers into the scan and
  ring outputs in shift (-61.4 ps), and five pins at 337 ps against 320 ps of slew, for
  the top's func and shift ECOs, which the full rebuild now runs but which have not
  been run on the top.
- Top clock tree: core_clk insertion 517.5 ps for 350 ps after three attempts (stock
  tree, partition feed, SLVT buffers and gates); the tree builder's latency balancer
  puts up to six delay buffers on the gated branches, and the plan's M6 and M7 trunk is
  not built. Skew 129.1 ps for 80 ps, and 151.0 ps from the top root to partition
  flops for 100 ps. The SRAM offset overshot to -167.6 ps for -100 ps, since the
  routed wires to the banks came out faster than their estimate.
- Flat timing (run 13): func setup -30.1 ps and hold -16.6 ps, and a shift-mode hold
  miss inside a partition's pointer synchroniser (-229.0 ps) that only the top's feed
  in front of both clocks shows.

Noticed and left: two partition mutants that no port can see (a one-cycle-early return
to idle in the register state machine, and a delay of an operation that emits nothing),
and two that need 2^32 lost vectors; a fifth inverts data that the CRC operation never
uses. See run 4. The partition's shift-mode hold buffers slow `c_log_rptr` into its
synchroniser, and func setup there fell from +123.5 to +32.7 ps.

## RTL freeze

The RTL is frozen at commit 044a8bc. Later RTL changes need a reason from a report, a
review finding or a failing test. One has been made: commit da701a7 leaves the second
port's multiplexers out of the snapshot bank slices, whose port-select inputs are tied
low, because sign-off found 600 pins of that constant logic over the slew limit
(run 11). The outlines are fixed from here on, the heights in particular:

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
