# Tonasket-CRE

Tonasket-CRE is the checkpoint-and-replay capture engine of an emulator ASIC, in ASAP7. It
snapshots the shadow-chain state of four emulation quadrants at a set interval and logs
their primary inputs every emulated cycle, so that waveforms can be regenerated later by
re-emulating from the nearest snapshot. Each quadrant feeds one channel partition
(`cre_chan`, placed four times), which packs CRC-protected records and hands them to the
1.0 GHz core clock through a flop FIFO. The top level (`cre_top`) stages the records of
all four channels in twelve SRAM banks and drains them on one 128-bit port, each
snapshot ahead of the log records stamped at or after it.

![cre_top after placement](doc/img/cre_top_place.png)

## Status

This is the trial netlist: specification, reference model, ordering models, full RTL of
both levels, the self-checking testbench, constraints for both modes, and both levels
carried through placement. Clock trees, routing, GDS and the full sign-off have not been
run, so nothing is signed off yet.

Figures come from the runs in `runs/runs.rst`: run 4 at commits 597cd1b and 3c236e8
(testbench, mutants) and run 5 at commit 4c7f3af (placement at SS, 0.63 V, 100 C, with 5% OCV, the
specification's uncertainty, scan flops and clock gates, ideal clocks). Placement
figures rest on unrouted, extracted-free estimates and on the SRAMs' single timing view.

| Target | Specification | cre_chan | cre_top | Run | State |
|---|---|---|---|---|---|
| setup slack after placement, core_clk | at least -50 ps (5% of the period) | +140.0 ps | -1.4 ps | 5 | met |
| setup slack after placement, ech_clk | at least -62 ps | +343.9 ps | +316.2 ps | 5 | met |
| strip aspect ratio | 6:1 | | 6.000:1 (550.8 x 91.8 um) | 5 | met |
| channel between partitions | at most 12 um | | 10.3 um | 5 | met |
| starting utilization | 58% partition, 52% top | 57.2% | 48.7% | 5 | open at the top |
| SLVT share of cells | at most 32% | 15.6% | 17.7% | 5 | met at placement |
| vectors and snapshots lost at full rate | 0 | 0 | 0 | 4 | met |
| drain words per core cycle with a backlog | at least 1.0 | 1.0 | 1.0 | 4 | met |
| mutants caught, all and control | 26 of 30, 14 of 20 | 29, 14 | 27, 18 | 4 | met |
| setup and hold at SS and FF after routing, both modes | no negative slack | | | | not run |
| insertion delay, unscheduled skew, skew schedule | 350/595 ps, 80/100 ps, 20 ps | | | | not run |
| hold buffers | under 8% of cell area | | | | not run |
| static IR drop | 1.0% partition, 2.0% top | | | | not run |
| sign-off | SIGNOFF PASS | | | | not run |

Closed: the specification and review table, the reference model, both Murphi models,
the full RTL of both levels, the testbench (12 runs, 25.8 s on an idle machine, 97.7%
line and 95.2% branch coverage), constraints for both modes, and both levels placed on
the 6:1 floorplan within 5% of the period. `signoff run --only lock,design,bench` and
`signoff run --early` pass at both levels.

Open: the top's starting utilization (48.7% against 52%, bounded by the geometry; see
run 5 and `signoff/pending`), the surviving mutants that the bars allow but that still
want better tests or a proof (run 4), an unconfirmed case in which the 64-cycle idle close
of the log seemed not to act while the partition's FIFO was full (run 4), and everything
from the clock trees on.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, clocking, floorplan, sizes |
| `doc/interface.rst` | ports, records, registers, handshakes and ordering rules |
| `doc/design_review.rst` | review findings and the test or run that covers each |
| `doc/models.rst` | the Murphi models of the ordering rules |
| `runs/runs.rst` | the table of runs, with a record of each run that decided something |

## Building and testing

The project needs the tools of an ASAP7 physical-design machine: OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python 3 with pytest,
and the `signoff` command, which is the project's sign-off. Only its SIGNOFF PASS counts
as signed off.

| Command | What it does |
|---|---|
| `make ci` | the test command: unit benches, model tests, `signoff run --only lock,design,bench,mutants` at both levels, the partition from RTL through global placement with the flow's checks, `signoff run --early` and the floorplan and scan check |
| `make model` | both Murphi models (Debian package `rumur`), outside CI |
| `make -C flow chan-place top-place` | both levels through placement |
| `make coverage` | line and branch coverage of the testbench |

Build results go to `build/`, which may be a link to a cache folder.
