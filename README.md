# Honeyeater-ZFE

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue, and the engine reads a window of four range gates from
the buffered long-range cube, zooms each gate to 16 Doppler bins with a
chirp-z transform, sums the twelve virtual channels noncoherently, finds the
peak, zooms in angle on it and drops it when it matches a recent short-range
hit. It is built in ASAP7 for 1.2 GHz as six identical hardened partitions
(`zfe_partition`, five multiply-accumulate lanes and eight 256x64 SRAMs each)
under one top (`zfe`), with scan shift staggered over three clock phases.

![Routed top, run t12](doc/images/zfe_final.png)

The routed top: six partitions, the south row mirrored, with the top's logic
in the central channel and the two column channels, the cue and cube ports
on the west edge and the detection port on the east edge. The partition's
picture, the top's clock tree and the drop maps are in `doc/images`.

## Targets

Partition figures come from its sign-off run p5 (flow commit 182de53). Top
figures come from run t11 (RTL of commit 2e7ff7e, flow commits b0a3948 to
66af5cb with the ECO's detour step of 6ac7244, partition p5) unless another
run is named; run t12 (flow 79eb8c6 to 609cdd8), whose whole sign-off is
the latest, is named where its figures were taken in. The bench figures come
from commit a047480. The runs are described in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock insertion and skew, whole block | 595 ps, 100 ps | final database: 546.2 ps and **110.8 ps** at SS, 400.8 ps and **112.3 ps** at FF (fail; the free-clock registers set the early end, review C6); detailed-routed before the ECO: 533.4/97.9 ps and 378.4/89.9 ps (t10: 590.8/258.4 ps, 406.5/189.7 ps) | `make targets`, t11 |
| Core clock insertion and skew, partition | 595 ps, 100 ps | 191.4 ps and 49.0 ps at SS | `make targets`, p5 |
| Core clock | 833 ps | partition setup +8.84 ps at SS; top sign-off func setup **-59.6 ps** at SS on 10 endpoints (t10: -77.5 ps on 11); shift and capture -20.4 ps | p5, t11 |
| Hold at SS and FF, three modes | met | partition +9.44 ps at FF; top func **-9.2 ps** at FF on 4 endpoints, shift and capture **-56.7 ps** at FF on 222 (functional inputs, review C6) | p5, t11 |
| SLVT share of cells | at most 35% | 17.8% partition, 11.3% top | `make targets`, t11 |
| Hold buffers | at most 8% of cell area | 2.8% partition, 2.9% top | `make targets`, t11 |
| Partition starting utilization | 53% | 53.6% at global placement | `make targets`, p5 |
| Top channels | at most 12 um, 6 um north and south | 11.88 um, 5.94 um | `make targets`, t11 |
| Outline | top at most 125,000 um², partition at most 17,100 um² | 473.04 x 261.36 um (123,634 um²); partition 142.128 x 118.8 um (16,885 um²) | t11, p5 |
| Static IR drop at 1.25 times each workload | at most 3% (partition 0.5%) | partition 0.276% (cue workload) and 0.063% (continuous shift); top 1.683% and 1.681%, whole block 1.959% and 1.745% | `make targets`, p5, t11 |
| Shift edge share | at most 40% of flops | 33.5% (group C) | chain maps, t11 |
| Chain length and spread | at most 250 flops, within 10% | 211 flops, 2.9% (205 to 211) | chain maps, t11 |
| Cue throughput | 8,192 lane cycles a cue | 1,638 cycles at 5 lanes, 8,190 | bench `+test=workload` |
| Partition cells | about 24,000 | 24,930 at synthesis, 26,575 placed | p5 |
| Top cells | about 15,000; sign-off's size check 45,000 at synthesis | 25,034 at synthesis with the issue window's copies kept (t10: 24,906); 29,327 at final in t11 as the SLVT target counts them; 30,508 placed after the ECO in t10 without fill, decap and taps (by unit in the specification's Sizes) | `make synth-top`, t11, t10 |
| Block cells placed | about 159,000 and 48 SRAMs | 189,958 and 48 SRAMs in t10 (top 30,508, six partitions of 26,575), 19% over: the top's own logic is 9,906 cells above its estimate at synthesis, and repair, hold and clock-tree buffers add 15,472 at both levels | p5, t10 |
| Bench | every run passes | 12 of 12 on the RTL; on the routed top sign-off's gate-level check passes 24 of 24 items | t11 |
| Mutants | 26 of 30, 14 of 20 | partition 29 of 30, 14 of 20; top 28 of 30, 17 of 20 | s3, function checks |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | function checks at a047480 |

## Status

The partition is **signed off**: `signoff run signoff/zfe_partition.toml`
gives SIGNOFF PASS (run p5, as runs s3 and s5 before it). The top is **not
signed off**. Run t11, the first closure attempt with the clock latency
plan, gave SIGNOFF FAIL with 23 checks passed. Of its failures, rtl fails only because its pending row is stale
(the comparison with the RTL now passes, and the row is removed), crossings
is mended by a listed entry (seen to pass with `--only crossings`), and
routing and LVS fail on 18 markers where two scan spans met the supply over
`u_partition_5`; slack, clocks and electrical stay open under
`signoff/pending` as t12 now gives them. Run t12, the second attempt (guides for the trunk and
the spans, and the ECO's detour step), left 2 markers after detailed route
(t11: 21), and its ECO's routes 0. Its whole sign-off gives SIGNOFF FAIL,
25 checks passed, where routing and LVS fail only on the stale pending rows
of t11 (both pass, so the rows are removed) and slack, clocks and
electrical stay open: func setup -50.9 ps on 10 endpoints, hold -9.9 ps, and
shift and capture hold -20.3 ps on 9 endpoints (t11: 222). On its final
database the whole block's clock reads 472.7/105.8 ps at SS (skew 5.8 ps
over) and 333.1/85.8 ps at FF. The timing and drop summaries of `doc/` and
the pictures now come from t12 (`make reports TOP_RUN=t12 PARTITION_RUN=p5`):
its drop is 1.682% (cue workload) and 1.680% (continuous shift) at the top,
1.958% and 1.744% for the whole block, and every target of `make targets`
passes but the whole block's skew at SS. The targets table below still names
t11 where its figures were not taken in again;
`runs/top_detour.rst` gives what t12 reached.

| Item | State |
|---|---|
| Specification, interface, design review table, integration notes | closed (`doc/`); the clock plan's review rows C1 to C6 are open where marked |
| RTL of partition and top, at full size | closed, `LANES` = 5, frozen at 2e7ff7e |
| Reference model, cases and testbench | closed, twelve runs pass on the RTL and on the routed top (t11); the test clock controller's bench asserts the scan enable in func mode, in CI |
| Mutants and coverage | closed at the bars at both levels, in CI |
| Partition to GDS and sign-off | closed, SIGNOFF PASS (p5) |
| Top clock to 595 ps and 100 ps | **open**: met after detailed route in t11 (97.9 ps and 89.9 ps), 110.8 ps and 112.3 ps on its final database, from the free-clock registers' early arrival (review C6); t12, with the trunk straight, reads 454.8/88.2 ps at SS and 305.3/58.4 ps at FF after detailed route and 472.7/105.8 ps and 333.1/85.8 ps on its final database |
| Top setup and hold | **open**: sign-off func setup -59.6 ps on 10 endpoints after the ECO's detour step (from -209.9 ps), func hold -9.2 ps, shift and capture hold -56.7 ps on 222 functional inputs (t11); t12's timing checks: -50.9 ps, -9.9 ps, and -20.3 ps on 9 |
| Top slew | **open**: 57 pins over the limit at SS in sign-off (t11; t10: 105), long repeaters of the cue broadcast along the north edge channel; clock slew 126.0 ps at TT on 35 pins, which the ECO now repairs in passes |
| Top routing and LVS | **open** in t11 (18 markers, two scan spans over `u_partition_5`); passed in t10; t12, with the spans' M7 runs widened, left 2 markers after detailed route, at the detection FIFO's fence, and 0 after its ECO |
| Comparison with the RTL | **closed**: passes in t11's sign-off (equiv and rtl) |
| Flat timing | **open** on t11: the block sessions of every mode fail with sign-off's worst slacks; every partition session passes |
| Targets | **open** on t11: every target passes but the whole block's clock skew |
| Hand-off views and reports | written: `make handoff` (both levels, every view, a manifest) and `make reports` (timing and drop summaries from t11 and p5); release 1.0 is not made |
| `make signoff` from a clean checkout | last run at 20016da (run s7), not at this flow |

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
partition's bench where it stands, the four-state reset simulation, the
test clock controller's bench, and the bench's scan chain check on good and
broken stand-ins, and ends with a line `N passed, N failed`.

| Command | What it does |
|---|---|
| `make ci` | The checks above, about 20 minutes on 15 cores. |
| `make signoff` | Both levels from the sources to GDS, `signoff run` at both levels, the shift workload's drop, the project's own scripts, and the hand-off views. |
| `make handoff` | The hand-off views of both levels (GDS, LEF, Liberty, netlists, SPEF, SDC and a manifest) into `build/handoff`, from the final databases. |
| `make reports TOP_RUN=... PARTITION_RUN=...` | The timing and drop summaries of `doc/` from the latest sign-off, flat timing and targets. |
| `make final-partition abstract-partition` | The partition to GDS and its abstract and timing views. |
| `make final-top` | The top to GDS (needs the partition). |
| `make targets` | The project's target scripts on the latest databases, into `build/targets/targets.tsv`. |
| `make chain-maps` | The scan chain maps of `doc/` from the routed databases. |
| `make scan-shift-partition`, `make scan-shift-top` | The scan shift simulation of a level's netlist. |
| `make flat-timing` | Flat timing of the whole block in each mode at the slow and fast corners. |
| `make fourstate` | The four-state reset simulation in Icarus. |
| `make pictures` | The layout pictures of `doc/images` from the build databases, the top's clock tree among them. |
| `python3 model/zfe_model.py --out tests/cases` | Regenerates the test cases. |

`build/` holds every result and is never committed. Each stage keeps its
database and restarts only when the content of its inputs changes.

## Documents

* `doc/specification.rst`: the plan, with floorplan, clocking and budgets.
* `doc/interface.rst`: ports, packet formats, arithmetic and ordering rules.
* `doc/design_review.rst`: the review findings and what covers each.
* `doc/verification.rst`: the model, the testbench and what is not tested.
* `doc/integration.rst`: notes for chip integration, with the hand-off views.
* `doc/timing_summary.rst`, `doc/ir_summary.rst`: the timing of each mode and
  the drop of each workload, generated by `make reports`.
* `doc/scan_chains_*.tsv`: the chain maps of both levels.
* `runs/`: the table of runs and their records.
