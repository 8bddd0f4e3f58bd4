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
   * - ``t4``
     - trunk through the channels, chains ordered by clock gate, free
       registers behind buffer chains
     - 334 to 533
     - 363 to 533
     - 360 to 416
     - 1,395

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

After the tree and its repair ``t4`` stands at +4.1 ps setup at the slow
corner and +8.8 ps hold at the fast one, with 29,279 cells.

Global route after the tree
---------------------------

The router writes its congestion report only where overflow is left. The
flow had read the previous run's report after a clean route and stopped; it
now removes the old report first and also reads the router's final table.
``t4`` routes globally with no overflow. The congested middle of the central
channel pushes some short nets into long detours (one at 90 fF and 850 ps of
wire before repair), which the repair after global route buffers.
