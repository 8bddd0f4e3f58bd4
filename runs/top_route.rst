Top clock tree and route
========================

Run ``t4`` takes the top from placement to GDS at RTL 2e7ff7e. The trials
below were run on its placed and clock-tree databases, one change at a time,
and judged at global route. Each figure names the trial that gave it.

Global route at placement
-------------------------

The placed top of run ``t3`` was routed globally without a tree, 15 extra
iterations, four threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (M6 of it)
     - Central channel
   * - ``g1``
     - none: density 0.60, layer adjustment 0.25
     - 7,605 (7,325)
     - 52
   * - ``g2``
     - placement density 0.45
     - 6,096 (5,830)
     - 258
   * - ``g3``
     - placement density 0.38
     - 6,950 (6,926)
     - 32
   * - ``g4``
     - layer adjustment 0.10
     - 0
     - 0

The router's guides of ``g3`` show why: across the central channel the
horizontal layers carry about 8 guides a gcell on M2, 6.5 on M4 and 4.5 on
M6, three quarters of what a quarter's adjustment leaves, and the busiest
20 um of the channel needs about 516 tracks against about 540. A lower
density moved cells into the 6 um north and south channels and did not free
the central one. The placer's routability mode saw 70% of its tiles
overflowed, because the router gives no capacity over the partitions, and
did not inflate any cell. The flow now keeps a tenth of each layer free.

Clock tree
----------

Arrivals at the slow corner, estimated from the placement with clock wires on
M5. Depth 1 counts registers under a phase gate only, depth 2 those under a
phase gate and a bank gate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Depth 1 (ps)
     - Depth 2 (ps)
     - Partition pins (ps)
     - Hold buffers
   * - ``t3``
     - stock root, balancing buffers removed
     - 368 to 485
     - 414 to 574
     - 321 to 396
     - 1,524, hold -74.7 ps left
   * - ``c1``
     - trunk straight over the partition, phase gates in the middle, bank
       gates one buffer nearer the root
     - 269 to 413
     - 315 to 510
     - 281 to 339
     - 7,486
   * - ``c3``
     - trunk along the south channel, chains ordered by clock gate, free
       registers behind buffer chains
     - 334 to 533
     - 363 to 533
     - 360 to 416
     - 1,395
   * - ``t4``
     - as ``c3``, trunk from the foot of the column channel, no cells in the
       north and south channels, gate clusters at most 40 um wide
     - 347 to 542
     - 364 to 541
     - 383 to 435
     - 1,548

In ``t3`` the clock took 188 ps from the port to the phase gates: the tree
builder's first buffer sat in the column channel 100 um from the port, and
the port's driver charged that wire alone. ``c1`` builds the trunk by hand
and gives the tree builder only the nets below the clock gates. The tree
builder clones a gate whose registers lie far apart, and with a list of nets
it leaves the clone's clock pin unconnected, so the flow connects it where
the original's is.

``c1`` still stitched its chains by location across gated branches, and hold
repair added 7,486 buffers. Chains that take one gate's flops before the next
cut that to 2,499 in the first ``t4`` tree. The same tree with the tree
builder's spacing rule on its 1,066 nets left 830 overflow in global route,
and none without it.

Global route gives no capacity over a partition, on M7 as on the layers that
the partition owns, so a net that must cross one is routed straight over it
as overflow. The first trunk ran over the partition from the port to the
middle of the central channel, and three scan nets that hold repair had
split in the south channel did the same: 4 nets, 828 overflow. The trunk now
runs along the south channel to the column channel, up it and back to the
middle. With the free-clock registers on the trunk, 250 ps ahead of the rest,
their scan enable and resets missed hold at 4,944 endpoints; each group of
them now hangs behind a chain of buffers that brings it to 50 ps ahead of the
gated registers' median (16 buffers for the 8 near the port, 11 for the one
in the middle).

``c3`` stood at +4.1 ps setup at the slow corner and +8.8 ps hold at the
fast one after the tree and its repair, with 29,279 cells, but its global
route left a register beside the reset pin, in the south channel, on a clock
branch that detoured 550 ps through a column channel. ``t4`` therefore moves
every cell that global placement leaves in the north and south channels
into the nearest channel that reaches the central one (125 cells), and
starts the trunk at the foot of the column channel. Blockages over those
channels instead stopped global placement from converging (GPL-0305) and
failed the tap cells' placement check. After its tree and repair ``t4``
stands at -8.5 ps setup (one endpoint) and +8.4 ps hold, with 29,185 cells.

Global route after the tree
---------------------------

The router writes its congestion report only where overflow is left. The
flow had read the previous run's report after a clean route and stopped; it
now removes the old report first and also reads the router's final table.

``t4`` routes globally with no overflow in 30 extra iterations. The congested
middle of the central channel pushes some short nets into long detours: the
operand registers of column 1, which the placer had put in the column channel
beside the magnitude unit, got 87 fF and 583 ps of wire from their select
logic 115 um away (-461.6 ps before repair). Repair of slew and setup after
global route brought setup to -61.6 ps on 63 endpoints, at the enable of a
cube port clock gate. With the global route's parasitics 3,051 endpoints then
missed hold by up to 295 ps, and hold repair had not ended after 50 minutes,
so it was stopped. The flow no longer repairs hold after global route.

The stage as committed (slew and setup repair only, then incremental global
route) ended at -213.4 ps setup at the slow corner and -383.2 ps hold at the
fast one with global route parasitics, 29,646 cells, in 2,110 s. Detailed
route started from it; its result is not recorded here.

Global route with the layers' resistance (run ``t5``)
-----------------------------------------------------

The clock paths of ``t4`` after global route showed where its hold misses
came from. The worst (-383.2 ps at FF) launched from a column register at
282 ps and captured at 740 ps: its branch ran from the phase gate's H-tree
root through a 59 fF net, 426 um of guides for 216 um of bounding box, a
third of it on M2 and M3, into a bank gate in a column channel (250 ps for
that one stage). The tree builder had also moved phase gate A from the middle
of the central channel to the centroid of its registers in a column channel,
so the net from the trunk to the gate ran 441 um for 130 um of bounding box.
The tree's delays were estimated on M5; the router gave the long branches
detours on the lower layers.

``t5`` routes the same tree (the ``cts`` database of ``t4``) with the layers'
resistance in the router's cost (``global_route -resistance_aware``):

======================================  =============  =============
After global route, before repair       ``t4``         ``t5``
======================================  =============  =============
Overflow                                0              0
Setup WNS at SS                         -461.6 ps      -52.6 ps
Setup TNS at SS                         -34,606.6 ps   -2,847.9 ps
Hold WNS at SS / FF                     not reported   +21.7 / -12.9 ps
Clock arrival at SS, top sinks          332 to 830 ps  271 to 465 ps
======================================  =============  =============

The arrival row counts the top's registers and the partition clock pins; the
``t4`` figures are from its database after repair (``u_partition_3`` pin the
latest). Repair after the resistance-aware route stopped in
``repair_design`` at its first step, on the router's heap underflow
(GRT-0183, net ``net3845``), once with the router's incremental mode and once
without it (two trial runs), so the stage now routes, reports and saves, and
the cells are repaired by ECO on the routed database. The stage took 704 s at
eight threads, against 2,110 s for ``t4`` with its repair.

Detailed route and ECO
~~~~~~~~~~~~~~~~~~~~~~

The detailed route of ``t4``'s database (the stock route cost) came down to
8 violations by its 23rd iteration and was stopped there, since ``t5``
replaced it. The detailed route of ``t5`` converges more slowly, with its markers in the
middle of the central channel (y = 124 to 130 um): 18,562 after the first
iteration, 328 after the sixth, 90 after the sixteenth, 251 after the
seventeenth, 6 after the thirty-first and none after the thirty-fifth, in
11,820 s at eight threads.

The ECO stage after it is scripted in two steps: SLVT swaps on the paths
that miss setup, as at the partition, then ``flow/zfe/eco_hold.tcl``, which
swaps SLVT data cells on the paths within the hold margin to LVT where the
cell keeps 40 ps of setup slack, and adds hold buffers with an incremental
route only when ``ECO_HOLD_BUFFERS`` is 1. On ``t5``'s global-route database
with estimated wires (a trial of the script, not a run of the flow) 20
endpoints lay within the 10 ps margin (the worst at +4.4 ps at FF) and no
cell on them could be swapped: the worst ten listed are ``det_tdata`` output
registers driving their ports with no cell between, which only buffers can
delay.

In ``t5`` the setup swaps took the top from -106.1 ps to -69.7 ps at SS (230
cells to SLVT; -34.0 ps when the database is timed afresh), and the hold
swaps changed 14 cells without moving the worst hold slack (-25.3 ps at FF,
63 endpoints short). Inside that session the worst setup slack read
-640.7 ps after the hold swaps while report_checks listed -34.0 ps; the final
stage, in a session of its own, read -34.0 ps and +110.7 ps at FF. The
stage's figures after swaps are therefore taken from the next session.

Whole sign-off of ``t5``
~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zfe.toml -j 8`` on the routed top, with the bump feed
points of ``make bumps``, 4,026 s: lock, size, design, bench, coverage,
mutants, corners, exceptions, constrained, sdc, lvs, levels, goals and drc
(on 260 of the die's 1,296 windows) pass, and so do the checks whose
pending rows had said that the top had no layout (rebuilt, antenna,
placement, grid, structure, macros, parasitics, routing, power, drc), whose
rows are removed. The verdict read SIGNOFF FAIL through those rows alone.
The command gives the top 131.96 mW at the cue workload. Crossings failed
on the unlisted reset synchronizer; with its
``[[crossing]]`` entry a run of that check alone passes. Open:

* slack: func setup -470 ps at SS from ``scan_in[69]`` to a scan input, and
  func output setup -920 ps to ``scan_out[71]``, whose chain ends on a cube
  port register far from the port (one repeater stage of the wire drives
  96 fF and takes 546 ps at FF); the other chains ordered by clock gate may
  end as far from their ports (not checked); func hold
  -25.3 ps at FF on 64 endpoints; shift setup -32.7 ps and hold -7.9 ps.
* clocks: port skew 89 ps at SS against 42 ps on 17 of 275 port registers,
  and 197 ps of clock slew at TT on 50 pins of the free-clock registers.
* electrical: 349 pins over the slew limit at SS, the worst 1.571 ns,
  because nothing repaired slew after global route.
* ir at the cue workload: VDD 2.84%, VSS 24.45% against 2%. The VSS drop
  peaks at a clock buffer in the middle of the central channel, which points
  at a missing ground path there; it is not traced yet.
* equiv: the 48 partition scan inputs differ from the synthesised netlist,
  as the flow stitches them.
* rtl: 3 of 69 outputs, 2,652 of 6,235 registers' next states and 211
  partition inputs differ from the RTL, and 207 RTL registers have no partner
  in the netlist (the detection FIFO's among them). Not traced yet; the
  equivalence of the final netlist with the synthesised one fails only on
  the partition scan inputs.
* gatesim: the shift workload fails on the final netlist, because the bench
  checks that ``scan_out`` is 0 before scan insertion. The shift drop run
  (``--only power,ir -D workload=test=shift``) fails on the same check.

The project's own scripts on ``t5``: ``make chain-maps`` and
``make scan-shift-top`` pass (78 chains, 896 frames, 21,663 shifted and
32,202 captured bits); ``make flat-timing`` fails in 6 of 12 sessions, every
one at the block (func -862.4 ps setup at SS and -25.3 ps hold at FF, shift
-32.7 ps and -18.6 ps, capture -7.4 ps and -25.3 ps); ``make targets`` gives
the whole block 603.4 ps of insertion and 305.5 ps of skew at SS (411.9 ps
and 210.0 ps at FF), against 595 ps and 100 ps, and passes the SLVT share
(9.8%) and hold buffer area (4.3%) at the top.
