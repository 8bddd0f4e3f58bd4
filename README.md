# Honeyeater-ZFE

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue, and the engine reads a window of four range gates from
the buffered long-range cube, zooms each gate to 16 Doppler bins with a
chirp-z transform, sums the twelve virtual channels noncoherently, finds the
peak, zooms in angle on it and drops it when it matches a recent short-range
hit. It is built in ASAP7 for 1.2 GHz as six identical hardened partitions
(`zfe_partition`, five multiply-accumulate lanes and eight 256x64 SRAMs each)
under one top (`zfe`), with scan shift staggered over three clock phases.

![Routed partition, run p4](doc/images/zfe_partition_final.png)

The routed partition (run p4): four facing SRAM pairs against the north edge,
the lanes and bank select between them and the port edge, and 207 pins on the
south edge.

![Routed top, run t6](doc/images/zfe_final.png)

The routed top (run t6): six partitions, the south row mirrored, with the
top's logic in the central channel and the two column channels, the cue and
cube ports on the west edge and the detection port on the east edge.

## Status

The partition is **signed off**: `signoff run signoff/zfe_partition.toml`
gives SIGNOFF PASS (run s3, commit 7eb945c), and a clean clone's
`make signoff` rebuilt it to the same views and passed again (run s5, flow
commit 5b2d6ed), as did its rebuild on a new machine in run t6. The top is **not signed off**. Run t6 (RTL of commit
2e7ff7e, flow commits up to f211b4c) rebuilt both levels on a new machine
and took the top to GDS with repair after global route, which halved the
port paths' misses and the slew misses of run t5. Its whole
`signoff run signoff/zfe.toml` passes equivalence and the gate-level runs
of every workload, continuous shift included, for the first time. Slack,
clocks, electrical, drop, routing (three shorts at a partition corner),
LVS (two of them) and the comparison with the RTL stay open. The VSS drop
was traced to the grid and is fixed in the flow (commit 1c50d4b) but not
yet taken through the layout. RTL freeze is declared at the RTL of commit
2e7ff7e (see the specification's known limits). Every miss is listed in
`signoff/pending`. Three fixes found by run t6 are not yet in its layout:
the grid's VSS vias (committed), a way past the ECO route's stop on a pin
without access point (an in-session retry was tried and failed, so the
ECO now keeps its route only when it leaves no more markers than detailed
route) and the scan ports' buffers (not made).

| Item | State |
|---|---|
| Specification, interface, design review table, integration notes | closed (`doc/`) |
| RTL of partition and top, at full size | closed, `LANES` = 5, top banks clock-gated; frozen at 2e7ff7e |
| Reference model, cases and testbench (twelve runs) | closed, all runs pass, on the RTL and on the routed top (run t6) |
| Mutants and coverage | closed at the bars at both levels, in CI |
| Partition to GDS and sign-off | closed, SIGNOFF PASS (runs s3, s5) |
| Scan chains within 10% of each other | closed: 205 to 211 flops (chain maps in `doc/`) |
| Chain map, scan shift simulation, flat timing, target scripts | written, each seen to fail on a bad case; chain maps and scan shift pass at both levels on the routed databases (runs t5, t6); flat timing of the whole block fails in 6 of 12 sessions; targets: the top's clock insertion and skew fail (run t6) |
| Top placed near the period | partly: -48.4 ps placed with ideal clocks, on the scan enable (5.8% of the period), -8.5 ps after the tree (run t4) |
| Top central channel without overflow | closed: no overflow after the tree (runs t4, t5, t6) |
| Top clock tree to 595 ps and 100 ps | **open**: the top's sinks 271 to 465 ps at SS after global route (run t5); sign-off: port skew 88.7 ps against 42 ps, clock slew 97.1 ps against 60 ps on a cloned gate's registers (run t6) |
| Top detailed route, GDS, whole sign-off | partly: routed to GDS and run whole (runs t5, t6); t6 keeps three router shorts; not signed off, misses in `signoff/pending` |
| IR runs of both workloads, flat timing of the whole block | **open**: cue workload VDD 2.84%, VSS 24.27%; shift VDD 2.85%, VSS 16.14% (run t6); the VSS cause found and fixed in the flow, not yet rerun; flat timing fails (func -494.0 ps at SS, run t6) |

## Targets

Partition figures come from sign-off run s3 (commit 7eb945c) unless a run is
named; run s5 repeated them from a clean clone at flow commit 5b2d6ed. Top
figures come from runs t4 (flow commit 37d33f4), t5 (flow commit 9e5e2c3)
and t6 (flow commits up to f211b4c), all from the RTL of commit 2e7ff7e;
t5's and t6's are from their routed and extracted databases and whole
sign-off runs unless named as estimated. The bench figures come from commit
a047480. The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 833 ps | partition setup +9.1 ps at SS; top -41.4 ps at SS in the flow after its ECO; sign-off func setup -242 ps (scan_in to SI) and output setup -553 ps (to scan_out); flat -494.0 ps | s3, t6 |
| Hold at SS and FF, three modes | met | partition +5.3 ps at FF; top -24.9 ps at FF (func, 50 endpoints), -26.2 ps at SS in shift (a scan_in port path) | s3, t6 |
| Core clock insertion and skew | 595 ps, 100 ps | partition 198 ps and 56 ps at SS; the top's sinks 271 to 465 ps at SS after global route, whole block 602.8 ps and 292.6 ps at SS, 418.0 ps and 208.1 ps at FF (routed) | `make targets`, t6 |
| SLVT share of cells | at most 35% | 16.8% partition, 10.4% top | `make targets`, t6 |
| Hold buffers | at most 8% of cell area | 2.7% partition, 4.3% top | `make targets`, t6 |
| Partition starting utilization | 53% | 53.6% at global placement | `make targets` |
| Top channels | at most 12 um, 6 um north and south | 11.88 um, 5.94 um | `make targets` |
| Static IR drop at 1.25 times each workload | at most 3% (partition 0.5%) | partition 0.29% at 1.25 times the cue workload (0.23%, 20.3 mW) and 0.07% for continuous shift (0.055%, 6.5 mW); top at 1.0 times the cue workload VDD 2.84%, VSS 24.27%, at continuous shift 2.85% and 16.14% (sign-off's bar 2%; the VSS figure is a grid fault, fixed in the flow since) | s3, s4, t6 |
| Shift edge share | at most 40% of flops | 33.5% (group C) | chain maps, t6 |
| Chain length | at most 250 flops | 211 | chain maps |
| Chain spread | within 10% | 2.9% (205 to 211) | chain maps |
| Cue throughput | 8,192 lane cycles a cue | 1,638 cycles at 5 lanes, 8,190 | bench `+test=workload` |
| Partition cells | about 24,000 | 24,930 at synthesis, 26,493 placed | s3 |
| Top cells | about 15,000; sign-off's size check 45,000 at synthesis | 24,906 at synthesis (size check passes), 29,206 after the tree, 29,501 routed, without fill | `make synth-top`, t6 |
| Bench | every run passes | 12 of 12 on the RTL and on the routed top | t6 |
| Mutants | 26 of 30, 14 of 20 | partition 29 of 30, 14 of 20; top 28 of 30, 17 of 20 | s3, function checks |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | function checks at a047480 |

## Using the repository

You need the installed tools of this machine: `signoff` (the project's
sign-off, configured in `signoff/`), Yosys with its built-in SystemVerilog
frontend, OpenROAD with OpenSTA, Verilator, Icarus Verilog, Python 3 with
NumPy, KLayout with its Python module, ImageMagick for the pictures, and the
ASAP7 platform under `$FLOW_HOME/platforms/asap7`. Only `signoff` decides
whether a level is signed off; the scripts of `scripts/` measure what it does
not (flat timing, scan shift, chain maps and the specification's targets).

The test command is `make ci`. It runs the function checks of the top
(lock, design, bench, coverage and mutants), the partition through global
placement with the floorplan and scan check, the top's synthesis, the scan
shift simulation of the placed partition with the chain map and simulation
seen to fail on a cut chain, the early constraint checks at both levels, the
partition's bench where it stands, the four-state reset simulation, and the
bench's scan chain check on good and broken stand-ins, and ends with a line
`N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | The checks above, about 20 minutes on 15 cores. |
| `make signoff` | Both levels from the sources to GDS, `signoff run` at both levels, the shift workload's drop, and the project's own scripts. |
| `make final-partition abstract-partition` | The partition to GDS and its abstract and timing views. |
| `make final-top` | The top to GDS (needs the partition). |
| `make targets` | The project's target scripts on the latest databases, into `build/targets/targets.tsv`. |
| `make chain-maps` | The scan chain maps of `doc/` from the routed databases. |
| `make scan-shift-partition`, `make scan-shift-top` | The scan shift simulation of a level's netlist. |
| `make flat-timing` | Flat timing of the whole block in each mode at the slow and fast corners. |
| `make fourstate` | The four-state reset simulation in Icarus. |
| `make pictures` | The layout pictures of `doc/images` from the build databases. |
| `python3 model/zfe_model.py --out tests/cases` | Regenerates the test cases. |

`build/` holds every result and is never committed. Each stage keeps its
database and restarts only when the content of its inputs changes.

## Documents

* `doc/specification.rst`: the plan, with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, packet formats, arithmetic and ordering rules.
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/verification.rst`: the model, the testbench and what is not tested.
* `doc/integration.rst`: notes for chip integration.
* `runs/`: the table of runs and their records.
