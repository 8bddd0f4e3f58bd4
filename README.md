# Honeyeater-ZFE

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue, and the engine reads a window of four range gates from
the buffered long-range cube, zooms each gate to 16 Doppler bins with a
chirp-z transform, sums the twelve virtual channels noncoherently, finds the
peak, zooms in angle on it and drops it when it matches a recent short-range
hit. It is built in ASAP7 for 1.2 GHz as six identical hardened partitions
(`zfe_partition`, five multiply-accumulate lanes and eight 256x64 SRAMs each)
under one top (`zfe`), with scan shift staggered over three clock phases.

![Routed partition, run p5](doc/images/zfe_partition_final.png)

The routed partition (run p5): four facing SRAM pairs against the north edge,
the lanes and bank select between them and the port edge, and 207 pins on the
south edge.

![Routed top, run t10](doc/images/zfe_final.png)

The routed top (run t10): six partitions, the south row mirrored, with the
top's logic in the central channel and the two column channels, the cue and
cube ports on the west edge and the detection port on the east edge.

## Status

The partition is **signed off**: `signoff run signoff/zfe_partition.toml`
gives SIGNOFF PASS on its rebuild with scan chains that start and end beside
their pins (run p5, flow commit 182de53), as it did before (runs s3 and s5,
and t6 on a new machine). The top is **not signed off**: its whole sign-off
gives SIGNOFF OPEN, 26 checks passed, every miss under a pending row. Its
GDS and sign-off are those of run t10 (RTL of commit 2e7ff7e, flow commits
182de53 to f1cc596, on partition p5): the top rebuilt from its power grid,
whose M8 and M9 strap pairs now run every 6.25 um, to GDS, with the ECO's
new slew step. Routing, DRC, LVS (metal traced to the cells' pins),
equivalence, the gate-level runs of every workload, the static drop (VDD
1.48%, VSS 1.38% against 2%; run t9 2.85% and 3.28%), the power grid, clock
slew, crossings and constraints pass, and the run's figures are recorded in
`runs/signoff.csv`. Open at sign-off: slack (func setup -77.5 ps at SS on 11
endpoints and hold -0.47 ps at FF on 2, both at the angle zoom's `best_bin`
registers, which the ECO's clock slew buffer clocks 94 ps later than in run
t9; shift and capture setup pass), clocks (port skew 42.7 ps against 41.65
ps on 9 port registers), electrical (105 pins over the slew limit at SS,
against 281 in run t9) and the comparison with the RTL (synthesis merges
register copies that the RTL writes on purpose; keeping them split a unit in
placement, so that change is reverted, commit 7d8cdd4). RTL freeze is
declared at the RTL of commit 2e7ff7e (see the specification's known
limits). Every miss is listed in `signoff/pending`.

| Item | State |
|---|---|
| Specification, interface, design review table, integration notes | closed (`doc/`) |
| RTL of partition and top, at full size | closed, `LANES` = 5, top banks clock-gated; frozen at 2e7ff7e |
| Reference model, cases and testbench (twelve runs) | closed, all runs pass, on the RTL and on the routed top (run t10) |
| Mutants and coverage | closed at the bars at both levels, in CI |
| Partition to GDS and sign-off | closed, SIGNOFF PASS (runs s3, s5, p5) |
| Scan chains within 10% of each other | closed: 205 to 211 flops (chain maps in `doc/`) |
| Chain map, scan shift simulation, flat timing, target scripts | written, each seen to fail on a bad case; chain maps and scan shift pass at both levels on the routed databases (runs p5, t10); flat timing of the whole block fails in 4 of 12 sessions (func setup at SS, hold at FF in each mode); targets: the top's clock skew fails, the drop at 1.25 times each workload passes (run t10) |
| Top placed near the period | closed: -12.7 ps placed with ideal clocks, +5.5 ps after the tree (run t7) |
| Top central channel without overflow | closed: no overflow after the tree (runs t4, t5, t6, t7, t10; t8 and t9 share t7's global route) |
| Top clock tree to 595 ps and 100 ps | **open**: the whole block's insertion 590.8 ps at SS, skew 258.4 ps at SS and 189.7 ps at FF (run t10); sign-off: port skew 42.7 ps against 41.65 ps on 9 port registers, clock slew passes (run t10; t9 63.9 ps against 60 ps) |
| Top detailed route, GDS, whole sign-off | partly: routed to GDS with 0 markers and run whole (runs t8, t9, t10): SIGNOFF OPEN with 26 passed (t10), routing, DRC, LVS and drop pass; not signed off, misses in `signoff/pending` |
| `make signoff` from a clean checkout | run: both levels from the sources to GDS, the command at both levels and the project's scripts, on a clean clone of dcf37f0 with an empty HOME (run s6, 3 hours 54 minutes): partition SIGNOFF PASS, top SIGNOFF OPEN with 25 passed, figures equal to t8's; and on a clone of 20016da with that build folder, where the stamps reran the ECOs and every later step (run s7): the same verdicts, the top's final DEF equal to t9's; flat timing and targets fail as listed |
| IR runs of both workloads, flat timing of the whole block | partly: drop closed, cue workload VDD 1.48%, VSS 1.38%, shift VDD 1.22%, VSS 1.34% (run t10, against 2%; t9 2.85% and 3.28%); flat timing **open**, fails in 4 of 12 sessions (func setup -77.5 ps at SS as sign-off and -50.6 ps across the partition edge on `scan_in[44]`; hold -0.5 ps at FF in each mode) (run t10) |

## Targets

Partition figures come from the sign-off of its rebuild p5 (flow commit
182de53) where p5 is named, and otherwise from sign-off run s3 (commit
7eb945c), which run s5 repeated from a clean clone at flow commit 5b2d6ed.
Top figures come from run t10 (flow commits 182de53 to f1cc596: its routed
and extracted database, its whole sign-off, `make flat-timing`, `make
targets` and the chain maps), and where named from run t7 (to global
route, flow commits 182de53 to 2ac5f39), both from the RTL of commit
2e7ff7e.
The bench figures come from commit a047480. The runs are described in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 833 ps | partition setup +8.84 ps at SS (p5); top +5.5 ps at SS after the tree and -133.8 ps after global route and its repair (t7, flow); t10: sign-off func setup -77.5 ps at SS (`u_angle_zoom`'s `best_bin[0]_reg` to `angle_offset[15]_reg`, 11 endpoints, behind the ECO's clock slew buffer; t9 -57.3 ps on 6), shift and capture pass, flat -77.5 ps | p5, t7, t10 |
| Hold at SS and FF, three modes | met | partition +9.44 ps at FF (p5); top -0.47 ps at FF in sign-off on `best_bin[1]_reg/SI` (2 endpoints in func and capture, 1 in shift), flat -0.5 ps (t10; t9 passed, worst +1.2 ps) | p5, t10 |
| Core clock insertion and skew | 595 ps, 100 ps | partition 191.4 ps and 49.0 ps at SS; whole block 590.8 ps and 258.4 ps at SS, 406.5 ps and 189.7 ps at FF (routed) | `make targets`, t10 |
| SLVT share of cells | at most 35% | 17.8% partition, 10.1% top | `make targets`, t10 |
| Hold buffers | at most 8% of cell area | 2.8% partition, 5.1% top | `make targets`, t10 |
| Partition starting utilization | 53% | 53.6% at global placement | `make targets` |
| Top channels | at most 12 um, 6 um north and south | 11.88 um, 5.94 um | `make targets` |
| Static IR drop at 1.25 times each workload | at most 3% (partition 0.5%) | partition 0.276% (cue workload, 20.33 mW at 1.0 times) and 0.063% (continuous shift, 4.56 mW); top 1.848% and 1.678%, whole block 2.124% and 1.742%; at 1.0 times the top drops VDD 1.48%, VSS 1.38% at the cue workload (sign-off's bar 2%) | `make targets`, p5, t10 |
| Shift edge share | at most 40% of flops | 33.5% (group C) | chain maps, t10 |
| Chain length | at most 250 flops | 211 | chain maps |
| Chain spread | within 10% | 2.9% (205 to 211) | chain maps |
| Cue throughput | 8,192 lane cycles a cue | 1,638 cycles at 5 lanes, 8,190 | bench `+test=workload` |
| Partition cells | about 24,000 | 24,930 at synthesis, 26,575 placed | p5 |
| Top cells | about 15,000; sign-off's size check 45,000 at synthesis | 24,906 at synthesis (size check passes), 30,136 after global route, 30,514 after the ECO (30,447 in t9), without fill and taps | `make synth-top`, t7, t10 |
| Bench | every run passes | 12 of 12 on the RTL; on the routed top sign-off's gate-level check passes 24 of 24 items | t10 |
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
