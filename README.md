# Honeyeater-ZFE

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue, and the engine reads a window of four range gates from
the buffered long-range cube, zooms each gate to 16 Doppler bins with a
chirp-z transform, sums the twelve virtual channels noncoherently, finds the
peak, zooms in angle on it and drops it when it matches a recent short-range
hit. It is built in ASAP7 for 1.2 GHz as six identical hardened partitions
(`zfe_partition`, five multiply-accumulate lanes and eight 256x64 SRAMs each)
under one top (`zfe`), with scan shift staggered over three clock phases.

![Routed top, run s13](doc/images/zfe_final.png)

The routed top: six partitions, the south row mirrored, with the top's logic
in the central channel and the two column channels, the cue and cube ports
on the west edge and the detection port on the east edge. The partition's
picture, the top's clock tree and the drop maps are in `doc/images`.

## Targets

Run s13 gives the figures below where a row names no other run. It is
`make signoff` from a clean checkout of commit dd81dab (RTL of commit
337cfbf, whose netlists equal those of 2e7ff7e) with an empty build folder,
an empty HOME and 8 threads, and the timing and drop summaries, the chain
maps and the pictures of `doc/` come from it. It is the first clean run at
this checkout's flow, whose ECO puts repeaters halfway along long routed
wires and adds a hold session in the shift mode's constraints, and every
figure of its top's sign-off equals that of run t16, which had run this ECO
from run s11's detailed route database in a worktree. Run s11 is the clean
run at the flow before, and run s10, at the flow before the copies of far
leaves' drivers at the clock tree, gives the figures that a row names it
for. The partition figures equal those of runs p5, s9, s10 and s11. The
bench figures come from commit a047480. The runs are described in `runs/`
(`runs/test_mode_checks.rst` for s12 and s13, `runs/top_slew_split.rst` for
s11 and t16), and release 1.0, made from run s9, in `doc/release.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock insertion and skew, whole block | 595 ps, 100 ps | 483.0 ps and **112.5 ps** at SS (fail), 330.7 and 81.0 ps at FF; s11: 482.5 and 112.4 ps at SS; s10: 460.5 ps and 95.1 ps at SS, 319.3 ps and 70.8 ps at FF (pass) | `make targets`, s13, s11 and s10 |
| Core clock insertion and skew, partition | 595 ps, 100 ps | 191.4 ps and 49.0 ps at SS, 124.0 and 31.6 ps at FF | `make targets`, s13 |
| Core clock | 833 ps | partition setup +8.84 ps at SS; top func +7.7 ps, shift and capture **-6.5 ps** at SS on 4 and 4; s11: func **-1.4 ps** on 1, shift and capture **-25.7 ps** on 8 and 7; s10: func -35.9 ps on 2 | sign-off, s13, s11 and s10 |
| Hold at SS and FF, three modes | met | partition +9.44 ps at FF (estimate); top met in every mode (+3.9 ps); s11: func met, shift and capture **-1.5 ps** at FF on 16 (`cube_tdest[0]` into `u_cube_port.main_dest[0]_reg`); s10: func -17.6 ps at FF on 17 | sign-off, s13, s11 and s10 |
| Slew | sign-off's limits | partition met; top **75 pins** over 0.32 ns at SS on six nets, worst 348.3 ps; s11 **76 pins**, worst 662.8 ps (s10: 24); clock pins met (s10: 81.25 ps at TT on 39 against 60 ps) | sign-off, s13, s11 and s10 |
| SLVT share of cells | at most 35% | 17.8% partition, 11.1% top | `make targets`, s13 |
| Hold buffers | at most 8% of cell area | 2.84% partition (1,251 hold repair buffers), 3.03% top (1,775 hold repair buffers and 168 ECO delay buffers) | `make targets`, s13 |
| Partition starting utilization | 53% | 53.6% at global placement | `make targets`, s13 |
| Top channels | at most 12 um, 6 um north and south | 11.88 um, 5.94 um | `make targets`, s13 |
| Outline | top at most 125,000 um², partition at most 17,100 um² | 473.04 x 261.36 um (123,634 um²); partition 142.128 x 118.8 um (16,885 um²) | sign-off, s13 |
| Static IR drop at 1.25 times each workload (estimate) | at most 3% (partition 0.5%) | partition 0.276% (cue workload) and 0.063% (continuous shift); top 1.683% and 1.681%, whole block 1.959% and 1.744% | `make targets`, s13 |
| Shift edge share | at most 40% of flops | 33.5% (group C) | chain maps, s13 |
| Chain length and spread | at most 250 flops, within 10% | 211 flops, 2.9% (205 to 211) | chain maps, s13 |
| Cue throughput | 8,192 lane cycles a cue | 1,638 cycles at 5 lanes, 8,190 | bench `+test=workload` |
| Partition cells | about 24,000 | 24,930 at synthesis, 26,575 placed | s13 (as p5) |
| Top cells | about 15,000; sign-off's size check 45,000 at synthesis | 25,034 at synthesis with the issue window's copies kept; 29,327 at final in t11 as the SLVT target counts them; 30,508 placed after the ECO in t10 without fill, decap and taps (by unit in the specification's Sizes) | s10, t11, t10 |
| Block cells placed | about 159,000 and 48 SRAMs | 189,958 and 48 SRAMs in t10 (top 30,508, six partitions of 26,575), 19% over: the top's own logic is 9,906 cells above its estimate at synthesis, and repair, hold and clock-tree buffers add 15,472 at both levels | p5, t10 |
| Bench | every run passes | 12 of 12 on the RTL, and the `scan_exit` run in CI; on the routed top sign-off's gate-level check passes 24 of 24 items | s13 |
| Mutants | 26 of 30, 14 of 20 | partition 29 of 30, 14 of 20; top 28 of 30, 17 of 20 | s3, function checks |
| Coverage | 90% lines and branches | 99.7% lines, 99.2% branches | function checks at a047480 |

## Status

Release 1.0 is made from run s9 (`doc/release.rst`). The partition is
**signed off**: `signoff run signoff/zfe_partition.toml` gives SIGNOFF PASS
with 28 checks passed in s9, s10, s11 and s13. The top is **not signed
off**.

* Run s13, `make signoff` from a clean checkout of dd81dab, took 3 hours
  17 minutes at 8 threads and passed 10 of 12 steps. The top's sign-off
  gives SIGNOFF OPEN with 27 checks passed: func setup and hold in every
  mode are met, shift and capture setup miss by 6.5 ps on 4 endpoints, 75
  pins on six nets miss the slew limit (the worst by 28 ps), and port skew
  misses by 5 ps. Routing, DRC and LVS pass. Flat timing fails in 3 of 12
  sessions, all at SS, and `make targets` passes 28 of 29: the whole
  block's skew at SS (112.5 ps) fails. Every figure of the top's sign-off
  equals that of run t16, which had run this flow's ECO in a worktree
  (`runs/top_slew_split.rst`, `runs/test_mode_checks.rst`).
* Run s11, at the flow before the repeaters on long routed wires, gave
  SIGNOFF OPEN with 27 checks passed too, with func setup -1.4 ps, shift and
  capture setup -25.7 ps and 76 slew pins, the worst missing by 343 ps.
* Run s10, at the flow before the copies of far leaves' drivers (commit
  3566984), passed every target of `make targets`, the whole block's clock
  among them, but its top's sign-off failed routing and LVS on one short
  that the ECO's last route left.

Six closure attempts after the clock plan (t11, t12, s9, s10, s11 and s13)
have missed the items below. They stay open in `signoff/pending` with their
best figures and causes. The hand-off views of release 1.0 come from s9's
routed databases; `make signoff` writes them from its own build.

| Item | State |
|---|---|
| Specification, interface, design review table, integration notes | closed (`doc/`); the clock plan's review rows C1, C3, C5 and C6 are open where marked |
| RTL of partition and top, at full size | closed, `LANES` = 5, frozen at 337cfbf, whose assertions judge only functional mode (the netlists equal those of 2e7ff7e) |
| Reference model, cases and testbench | closed, twelve runs pass on the RTL and on the routed top (s13); a thirteenth, `scan_exit` (functional traffic into a scan test and back with the assertions on), runs in CI outside sign-off's bench of twelve; the test clock controller's bench asserts the scan enable in func mode, in CI |
| Mutants and coverage | closed at the bars at both levels, in CI and in sign-off |
| Partition to GDS and sign-off | closed, SIGNOFF PASS (s13, as p5, s9, s10 and s11) |
| Top clock to 595 ps and 100 ps | **open**: s13 483.0/112.5 ps at SS and 330.7/81.0 ps at FF (s11 482.5/112.4 ps at SS); its late end is the 11 registers of `clknet_leaf_9_clock_top_clk_a_0_net_regs` behind the tree's repeater `wire4624`; s10, at the flow before the copies, met it (460.5/95.1 ps at SS) |
| Top setup and hold | **open**: s13 shift and capture setup -6.5 ps on 4 (the scan enable tree's last levels into the column gates), func setup and all hold met; s11 func setup -1.4 ps on 1, shift and capture setup -25.7 ps and hold -1.5 ps at FF |
| Top slew | **open**: s13 75 pins on six nets at SS (worst 348.3 ps: three nets of 37 to 91 loads and three long nets); s11 76 pins, the ends of long routed wires (worst 662.8 ps); clock pins met |
| Top port skew | **open**: s13 46.6 ps and s11 47.0 ps at SS against 41.65 ps (`u_cube_port.ready_reg_reg`, on a leaf 92 um from its driver); met in s10 |
| Top routing, DRC and LVS | pass in s11, t16 and s13 (detailed route and every ECO route without a marker); **fail** in s10, one short between `_01605_` and `_01669_` on M2 |
| Comparison with the RTL | closed: passes in s13's sign-off (equiv and rtl), with the RTL of 337cfbf |
| Flat timing | **open**: s13 fails in 3 of 12 sessions, all at SS (func setup -12.8 ps from `part_cube_valid[5]_reg` into `u_partition_5`, shift and capture setup -9.5 ps), every session at FF passes; s11 fails in 5 (func -45.5 ps, over a net with 380.7 ps of slew at the partition's pin), s10 in 6 |
| Targets | s13: 28 of 29 pass (the whole block's skew at SS fails); the hold buffer target counts the ECO's delay buffers; s10: 29 of 29 |
| Hand-off views and reports | closed: `make handoff` (both levels, every view, a manifest with each level's verdict), `make reports TOP_RUN=s13 PARTITION_RUN=s13` (timing and drop summaries), chain maps, integration notes |
| `make signoff` from a clean checkout | run s13 at dd81dab: 10 of 12 steps pass (flat timing and targets fail; the top's sign-off gives SIGNOFF OPEN), 3 hours 17 minutes at 8 threads |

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
test clock controller's bench, the bench's scan exit run, and the bench's
scan chain check on good and broken stand-ins, and ends with a line
`N passed, N failed`.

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
