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

The first full pass is complete. Both levels were carried through scan, clock tree,
routing, GDS and the whole `signoff run`, and then through timing ECOs on their routed
databases: the partition in runs 15, 16, 18 and 19, the top in runs 17 and 20 to 29.
Both levels reached SIGNOFF PASS on those layouts: the partition (`cre_chan`) in run 19
and the top (`cre_top`) in run 29, the top with 29 checks passing on run 19's
partition. Those layouts came from ECOs that name cells of one layout, and the design
counts as signed off only once one `make signoff` from a clean checkout passes at both
levels, which has not yet happened. Targets that `signoff` does not judge are measured by the
project's own scripts (`make measure`), and two of them stay open at the top: the
core_clk insertion delay within the top, and flat hold in shift mode. Each is in
`signoff/pending` with its figure. The scan shift simulation passes through all 40
chains of the routed netlists (run 19's partition, run 29's top).

The revision after the first full pass is in the flow and not yet signed off. Run 33,
one `make signoff` from a clean clone at commit 923f4d1, built the partition to GDS (its
detailed route converged to 0 violations in 1 h 24 min) and the top to GDS on the
partition's routed views (0 violations in 54 min), and stopped in the partition's ECO:
its shift repair read the SS budget at the fast corner, added 105 hold buffers that cost
func setup 354.6 ps, and the ECO's global route failed with overflow (run 33's record).
Commit 005fce9 repairs shift one corner a session with that corner's budget. Run 34
applies that ECO stage to run 33's routed partition by hand, outside `make signoff`: it
changes 223 cells where run 33's changed 1,421, and its first route round reads 0
violations, but the checker's markers sent it into further rounds that had not finished
when it was stopped (27 router markers after the second). The figures below are
therefore still those of runs 19 and 29.

Figures come from the runs in `runs/runs.rst`: the partition's sign-off, bench, coverage,
mutants and `make measure` figures from run 19 (the flow of commit b90534e; run 18's
netlist, routed in a fifth ECO round); the top's sign-off, `make measure` figures and
flat timing from run 29 (the ECO stage of commit ab6305c on run 28's layout, which run
28 made from run 26's, with run 19's partition); the trials of a core_clk trunk from
run 30 (commits dc27db2 and 89270a8, placement estimates) and run 31 (commits 2291a55
and 09c27a2, global routing), and the revision's trials from run 32. Timing is at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty. The top's sign-off
times the partitions by their views; flat timing across both levels is the project's
own script. The CI run of commit 005fce9 passed in a clean clone (21 min 26 s, with a
partition ECO running beside it); later commits change only documents (the records of
runs 33 and 34, the design review, the pending row and this README).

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
| drain words per core cycle with a backlog | at least 1.0 | 1.0 | 1.0 | 19, 29 | met |
| mutants caught, all and control | 85%, 70% | 93.3%, 85.0% | 86.7%, 90.0% | 19, 29 | met |
| line and branch coverage | 90% | 99.3%, 96.5% | 97.5%, 95.3% | 19, 29 | met |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (26 checks) | SIGNOFF PASS (29 checks) | 19, 29 | met |

Closed in this pass, by runs 15 to 29: the partition's sign-off, with its shift-mode
hold (-62.4 ps on 25 gated endpoints, met since the flow leaves `scan_en` free in
shift), its func setup behind those hold buffers (-9.3 ps, met after a func ECO and a
threshold swap on the first hold buffer of two ports), its DRC markers and its 65
routing markers; at the top, hold in both modes at SS and FF (-61.4 ps on shift
outputs, -11.1 and -8.4 ps into the partitions, -9.0 ps in `u_drain`), the top judged on
the signed-off partition with its own LEF in the database, every slew pin, routing
(45 markers in run 17), DRC and LVS (one short), port skew, the SRAM clock offset
(-89.6 ps for -100 ps), the east partition's scan output `scan_out[38]` (-32.5 ps in
run 17; met from run 24 on, +6.0 ps in run 29, once a redundant port buffer came out), and the far
drain port register whose clock leaf wire broke either the clock slew limit or its
port skew (moved towards its clock in run 24), and the skew from the top root to
partition flops (153.3 and 141.4 ps in run 25, 75.6 and 72.1 ps in run 26, once chains
of BUFx2 delay the west partitions' clock pins towards the east column's), and flat func
hold at FF (-0.3 ps at two ring inputs of `u_ch0` in run 26, +4.9 ps in run 27, once
BUFx2 repeaters delay those inputs), and the core_clk skew within the top (115.0 ps in
run 26, 55.5 ps in run 29, once run 28 took three of the tree builder's delay buffers
off the latest branches and put a BUFx12 in front of seven of the earliest). The ECO
stage repairs each mode in a
session of its own before one route, routes only the nets whose pins changed, adds
repeaters on long wires of failing setup paths and routes those wires on M4 and above,
sizes up buffers that drive pins over the slew limit, corrects the skew schedule on
extracted wires in both directions, reads a changed block LEF again, takes named
buffers out (clock-tree buffers among them, ahead of the skew schedule's correction), moves named cells, puts repeaters and chains of them on named pins, hardened blocks'
pins among them, and checks the layout
with the router's own checker after each route, routing both nets of each marker
again in the next round, shorted nets without their non-default rule (runs 16, 17 and
20 to 29 record each change and the run that called for it).

Open (the first two in `signoff/pending` with their figures):
- Top clock tree: core_clk insertion 474.5 ps for 350 ps on the signed-off layout (run
  29), after three attempts at the tree (stock tree, partition feed, SLVT buffers and
  gates), run 28's edits of the routed tree and the plan's trunk with the drain in the
  east channel (runs 30 and 31, 353.1 to 482.2 ps at global routing). The sixth attempt,
  the revision of run 32, moves the drain's read end to the east end of the middle
  region, splits the clock gates to 16 registers and balances the trunk on M5
  estimates with its stage nets on M6 and M7: its registers read 336.4 to 404.1 ps on
  global-routing parasitics (build B) and 309.1 to 368.5 ps (build C). Run 33 reads
  322.6 to 370.8 ps at the tree stage on placement estimates, and its routed top was not
  measured. The trunk reaches the east end of the middle region near 230 ps, and a rib,
  a tap, a clock gate and a leaf add about 110 to 150 ps.
- Flat timing in shift (run 29 with run 19's partition): hold -232.3 ps at SS and
  -180.6 ps at FF, on data inputs from a partition's ech_clk registers into its
  core_clk and ring_clk first synchroniser stages, which are scan flops and count in a
  capture pulse. The fix is in the flow: the partition's shift constraints give its
  core_clk and ring_clk pins the later arrival that the top delivers (260 and 370 ps at
  SS, 170 and 230 ps at FF) as a budget, so that its hold repair delays those inputs.
  Run 33 built both levels with it (668 hold buffers at SS and 7 at FF before routing),
  but flat timing waits for the ECO stages and was not read. Flat timing in func is met
  (run 29).
- One clean `make signoff`: the flow holds every class of fix that runs 15 to 29 made
  by hand as a step of its own or a general ECO step (the table in run 32's record).
  Run 33 routed both levels from a clean clone with 0 router violations and stopped in
  the partition's ECO, whose shift repair timed FF with the SS budget (fixed in commit
  005fce9, applied by hand in run 34). The top after global routing misses setup by
  8.4 ps on three scan outputs, which its ECO is to repair, and the `drn_*` ports no
  longer miss. The signed-off layouts are still those of runs 19 and 29.
- The top's placement on the partition's views at global routing is not kept: those
  views' LEF obstructions start at y = 0.517 um and the routed ones at 0.139 um, so the
  top's route stage builds the top again on the routed views (run 33, 1 h 34 min in
  place of about 1 h).

Noticed and left: two partition mutants that no port can see (a one-cycle-early return
to idle in the register state machine, and a delay of an operation that emits nothing),
and two that need 2^32 lost vectors; a fifth inverts data that the CRC operation never
uses. See run 4. The router's checker counts markers that sign-off does not (single-net
end-of-line keep-outs at pins), so the ECO's rounds route some nets that sign-off would
pass. The global router gives its clock layer range (M4 and above) only to clock nets
that reach no register clock pin, so a repeater's net in front of a clock pin goes on M2
and M3 (run 23). The placement estimate of an ECO's new long nets read 50 ps better
than sign-off on the scan output in run 23, and 2x lower slew on the moved register's
scan input in run 24. The what-if of run 28's tree edits read 68.2 ps of skew and the routed layout
54.2 ps, since the what-if estimates the changed nets by placement; that ECO's route,
among dense clock leaves with the tree's double-spacing rule, took four rounds and 2 h
20 min (run 28). The top's power read 85.4 mW in run 17 against 111.5 mW in run
13 and 111.6 mW in runs 20 to 27 (111.7 mW in run 29): run 17's sign-off counted the partitions without
power (its partition, run 16, had not passed), and the four partitions' 6.555 mW each
make up the difference.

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
| `make signoff RUN=N` | every level from RTL to GDS as resumable stages (`make -C flow signoff-stages`): the partition's build to global routing, its detailed route beside the top's placement on the partition's views at global routing, the top's detailed route on the routed views beside the partition's ECO and sign-off (the top is built again on the routed views where the partition's LEF changed, as in run 33), then the top's ECO on the final views, `signoff run --record` at both levels, the scan shift simulation, the four-state simulation, the measurement scripts and the hand-off of run N; each stage runs again only when its inputs' content changes; hours, outside CI |
| `make handoff RUN=N` | GDS, LEF, Liberty for each corner, netlist, SPEF, both modes' SDC as the timer writes them, the skew schedule's achieved offsets, timing, IR and power reports, flat timing and a manifest of the signed-off layouts of run N, in `build/flow/handoff/` |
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
