# Honeyeater-ZFE

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue, and the engine reads a window of four range gates from
the buffered long-range cube, zooms each gate to 16 Doppler bins with a
chirp-z transform, sums the twelve virtual channels noncoherently, finds the
peak, zooms in angle on it and drops it when it matches a recent short-range
hit. It is built in ASAP7 for 1.2 GHz as six identical hardened partitions
(`zfe_partition`, five multiply-accumulate lanes and eight 256x64 SRAMs each)
under one top (`zfe`), with scan shift staggered over three clock phases.

![Routed top, run s9](doc/images/zfe_final.png)

The routed top: six partitions, the south row mirrored, with the top's logic
in the central channel and the two column channels, the cue and cube ports
on the west edge and the detection port on the east edge. The partition's
picture, the top's clock tree and the drop maps are in `doc/images`.

## Targets

Every figure below comes from run s9, the release run of 1.0: `make signoff`
from a clean checkout of commit 0a70a4d with an empty build folder (RTL of
commit 2e7ff7e), unless another run is named. Its partition figures equal
those of run p5. The bench figures come from commit a047480. The runs are
described in `runs/`, and the release in `doc/release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock insertion and skew, whole block | 595 ps, 100 ps | 480.8 ps and **116.4 ps** at SS (fail), 338.4 ps and 93.2 ps at FF; best attempt t12 with 472.7/105.8 ps and 333.1/85.8 ps | `make targets`, s9 |
| Core clock insertion and skew, partition | 595 ps, 100 ps | 191.4 ps and 49.0 ps at SS, 124.0 and 31.6 ps at FF | `make targets`, s9 |
| Core clock | 833 ps | partition setup +8.84 ps at SS; top func setup **-44.4 ps** at SS on 10 endpoints (t12: -50.9 ps); shift and capture **-10.8 ps** on 11 | sign-off, s9 |
| Hold at SS and FF, three modes | met | partition +9.44 ps at FF; top func **-15.3 ps** at FF on 9 endpoints, shift and capture **-26.1 ps** at FF on 9 (`cube_tvalid` into `u_cube_port.main_valid_reg`) | sign-off, s9 |
| Slew | sign-off's limits | partition met; top **71 pins** over 0.32 ns at SS; clock pins **78.4 ps** at TT on 23 against 60 ps | sign-off, s9 |
| SLVT share of cells | at most 35% | 17.8% partition, 11.3% top | `make targets`, s9 |
| Hold buffers | at most 8% of cell area | 2.8% partition, 2.7% top | `make targets`, s9 |
| Partition starting utilization | 53% | 53.6% at global placement | `make targets`, s9 |
| Top channels | at most 12 um, 6 um north and south | 11.88 um, 5.94 um | `make targets`, s9 |
| Outline | top at most 125,000 um², partition at most 17,100 um² | 473.04 x 261.36 um (123,634 um²); partition 142.128 x 118.8 um (16,885 um²) | sign-off, s9 |
| Static IR drop at 1.25 times each workload | at most 3% (partition 0.5%) | partition 0.276% (cue workload) and 0.063% (continuous shift); top 1.682% and 1.680%, whole block 1.958% and 1.743% | `make targets`, s9 |
| Shift edge share | at most 40% of flops | 33.5% (group C) | chain maps, s9 |
| Chain length and spread | at most 250 flops, within 10% | 211 flops, 2.9% (205 to 211) | chain maps, s9 |
| Cue throughput | 8,192 lane cycles a cue | 1,638 cycles at 5 lanes, 8,190 | bench `+test=workload` |
| Partition cells | about 24,000 | 24,930 at synthesis, 26,575 placed | s9 (as p5) |
| Top cells | about 15,000; sign-off's size check 45,000 at synthesis | 25,034 at synthesis with the issue window's copies kept; 29,327 at final in t11 as the SLVT target counts them; 30,508 placed after the ECO in t10 without fill, decap and taps (by unit in the specification's Sizes) | s9, t11, t10 |
| Block cells placed | about 159,000 and 48 SRAMs | 189,958 and 48 SRAMs in t10 (top 30,508, six partitions of 26,575), 19% over: the top's own logic is 9,906 cells above its estimate at synthesis, and repair, hold and clock-tree buffers add 15,472 at both levels | p5, t10 |
| Bench | every run passes | 12 of 12 on the RTL; on the routed top sign-off's gate-level check passes 24 of 24 items | s9 |
| Mutants | 26 of 30, 14 of 20 | partition 29 of 30, 14 of 20; top 28 of 30, 17 of 20 | s3, function checks |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | function checks at a047480 |

## Status

Release 1.0 is made from run s9 (`doc/release.rst`). The partition is
**signed off**: `signoff run signoff/zfe_partition.toml` gives SIGNOFF PASS
with 28 checks passed in s9, and so does `signoff run --release`. The top is
**not signed off**: its sign-off in s9 gives SIGNOFF OPEN with 27 checks
passed and slack, clocks and electrical open under `signoff/pending`, and
`signoff run --release` gives SIGNOFF FAIL on the same three. Routing, DRC,
LVS, the comparison with the RTL, the gate-level bench, crossings and the
drop all pass. Three closure attempts after the clock plan (t11, t12 and s9)
have missed the items below, which stay open with their best figures and
causes; the hand-off views come from s9's routed databases.

After the release, run t14 (`runs/top_groute_passes.rst`) repairs the top's
slew again after global route with the new nets routed, which leaves 11 pins
over the limit at that stage against s9's 76, and reads -72.1 ps after the
ECO's threshold voltage swaps against s9's -180.2 ps. Its flow change is the commit
after the release commit (`flow/zfe/groute.tcl`), so `make signoff` at this
checkout builds the top with it and does not repeat s9; t14 did not reach its final
database in this session, and no `make signoff` has run at that flow.

| Item | State |
|---|---|
| Specification, interface, design review table, integration notes | closed (`doc/`); the clock plan's review rows C1, C3, C5 and C6 are open where marked |
| RTL of partition and top, at full size | closed, `LANES` = 5, frozen at 2e7ff7e |
| Reference model, cases and testbench | closed, twelve runs pass on the RTL and on the routed top (s9); the test clock controller's bench asserts the scan enable in func mode, in CI |
| Mutants and coverage | closed at the bars at both levels, in CI and in sign-off |
| Partition to GDS and sign-off | closed, SIGNOFF PASS (s9, as p5) |
| Top clock to 595 ps and 100 ps | **open**: 480.8/116.4 ps at SS and 338.4/93.2 ps at FF on s9's final database; best t12 with 105.8 ps at SS; the early end is `u_angle_zoom.running_reg` and the late end `part_cube_valid[4]_reg`, which the ECO's clock repair moved to a near leaf |
| Top setup and hold | **open**: sign-off func setup -44.4 ps on 10 endpoints, func hold -15.3 ps at FF, shift and capture setup -10.8 ps and hold -26.1 ps at FF (s9) |
| Top slew | **open**: 71 pins over the limit at SS (s9), repeaters of global route's repair on nets that run round the partitions (run t14 mends this at global route); clock slew 78.4 ps at TT on 23 pins (t12: 131.8 ps on 35) |
| Top routing, DRC and LVS | closed: routing, DRC and LVS pass in s9's sign-off (the router's own count after detailed route and the ECO is 2 markers at the detection FIFO's fence; sign-off's routing and DRC checks pass) |
| Comparison with the RTL | closed: passes in s9's sign-off (equiv and rtl) |
| Flat timing | **open** on s9: the block sessions of every mode fail (func setup -61.3 ps, shift and capture setup -47.2 ps, hold -15.3 and -26.1 ps at FF); every partition session passes |
| Targets | **open** on s9: 28 of 29 pass, the whole block's skew at SS fails |
| Hand-off views and reports | closed: `make handoff` (both levels, every view, a manifest naming s9), `make reports TOP_RUN=s9 PARTITION_RUN=s9` (timing and drop summaries), chain maps, integration notes |
| `make signoff` from a clean checkout | run s9 at 0a70a4d: 10 of 12 steps pass (flat timing and targets fail), 4 hours 57 minutes at 8 threads |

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
* `doc/release.rst`: the release notes of 1.0, with its run and what remains open.
* `doc/timing_summary.rst`, `doc/ir_summary.rst`: the timing of each mode and
  the drop of each workload, generated by `make reports`.
* `doc/scan_chains_*.tsv`: the chain maps of both levels.
* `runs/`: the table of runs and their records.
