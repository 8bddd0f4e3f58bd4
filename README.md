# Honeyeater-ZFE

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue, and the engine reads a window of four range gates from
the buffered long-range cube, zooms each gate to 16 Doppler bins with a
chirp-z transform, sums the twelve virtual channels noncoherently, finds the
peak, zooms in angle on it and drops it when it matches a recent short-range
hit. It is built in ASAP7 for 1.2 GHz as six identical hardened partitions
(`zfe_partition`, five multiply-accumulate lanes and eight 256x64 SRAMs each)
under one top (`zfe`), with scan shift staggered over three clock phases.

![Placed partition, run p3](doc/images/zfe_partition_place.png)

The placed partition (run p3): four facing SRAM pairs against the north edge,
the lanes and bank select between them and the port edge, and 207 pins on the
south edge.

## Status

The design is **not signed off**. The specification, the RTL of both levels,
the reference model, the testbench, the constraints of every mode and the flow
through placement exist. The partition is placed at full size, and the top is
placed and globally routed with congestion in its central channel. No level has
a clock tree, routing, GDS or a whole `signoff run` yet. Every miss is listed in
`signoff/pending`.

| Item | State |
|---|---|
| Specification, interface, design review table, integration notes | closed (`doc/`) |
| RTL of partition and top, at full size | closed, `LANES` = 5 |
| Reference model, cases and testbench (eleven runs) | closed, all runs pass |
| Mutants and coverage | closed at the bars, five survivors explained in `doc/verification.rst` |
| Constraints by level and mode, early checks | closed, both levels SIGNOFF PARTIAL with nothing failed |
| Partition placed near the period | closed, +4.1 ps at the slow corner |
| Top placed near the period, central channel without overflow | **open**: -90.8 ps placed, overflow 7,622 at global route |
| Scan chains within 10% of each other | **open**: 200 to 222 flops, 11% apart |
| Clock trees, routing, GDS, whole sign-off, IR, flat timing, scan shift simulation | **open**, not started |

## Targets

Partition figures come from commit 68060cb (run p3). Top figures come from
the RTL of commit 2eae5b5 and the flow of commit fa7b3b5 (run t2), and the
bench figures from commit 9525ccb. The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 833 ps | partition placed WNS +4.1 ps; top placed -90.8 ps (functional), -2,020 ps at global route | p3, t2 |
| Setup at SS and hold at SS and FF, three modes | met | not run (no clock tree) | |
| Core clock insertion and skew | 595 ps, 100 ps | not run | |
| SLVT share of cells | at most 35% | 21.6% partition, 9.5% top, at synthesis | `make synth-partition`, `make synth-top` |
| Hold buffers | at most 8% of cell area | not run | |
| Partition starting utilization | 53% | 54.0% at global placement | p3 |
| Top channels | at most 12 um | 11.66 um between columns and at the edges, 11.88 um between rows | t2 |
| Static IR drop at 1.25 times each workload | at most 3% | not run | |
| Shift edge share | at most 40% of flops | 34% (group B: 3,984 top and 3,284 partition flops of 21,209) | p3, t2 |
| Chain length | at most 250 flops | 206 partition, 222 top | p3, t2 |
| Chain spread | within 10% | 11% (200 to 222) | t2 |
| Cue throughput | 8,192 lane cycles a cue | 1,638 cycles at 5 lanes, 8,190 | bench `+test=workload` |
| Partition cells | about 24,000 | 24,930 at synthesis | `make synth-partition` |
| Top cells | about 15,000 | 46,162 at synthesis, 11,357 flops | `make synth-top` |
| Bench | every run passes | 11 of 11 | `signoff run --only bench` |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | `signoff run --only mutants` |
| Coverage | 90% lines and branches | 99.9% lines, 99.4% branches | `signoff run --only coverage` |

## Using the repository

You need the installed tools of this machine: `signoff` (the project's
sign-off, configured in `signoff/`), Yosys with its built-in SystemVerilog
frontend, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3 with
NumPy, and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the function checks of the top
(lock, design, bench, coverage and mutants), the partition through global
placement with the floorplan and scan check, the top's synthesis, the early
constraint checks at both levels, the partition's bench where it stands, and
the four-state reset simulation, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | The checks above, about 20 minutes on 15 cores. |
| `make place` | Both levels through placement, `build/zfe_partition` and `build/zfe`. |
| `make groute-top` | The top through global route, with the congestion report. |
| `make fourstate` | The four-state reset simulation in Icarus. |
| `make pictures` | The layout pictures of `doc/images` from the build databases. |
| `python3 model/zfe_model.py --out tests/cases` | Regenerates the test cases. |
| `signoff run signoff/zfe.toml --only bench` | The eleven testbench runs. |

`build/` holds every result and is never committed. Each stage keeps its
database and restarts only when the content of its inputs changes.

## Documents

* `doc/specification.rst`: the plan, with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, packet formats, arithmetic and ordering rules.
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/verification.rst`: the model, the testbench and what is not tested.
* `doc/integration.rst`: notes for chip integration.
* `runs/`: the table of runs and their records.
