The top's clock built from a latency plan (run t11)
===================================================

Run ``t11`` rebuilds the top from synthesis (flow commits b0a3948 to
d2b34be) with a new clock distribution, the issue window's stages kept apart
in synthesis, and the ECO's clock repair and step order changed, by ``make
groute-top`` and ``make final-top`` at 8 threads. The RTL is that of commit
2e7ff7e and the partition is run ``p5``.

The window of run t10
---------------------

``make targets`` on run ``t10`` read the whole block's clock at 590.8 ps
with 258.4 ps of skew at SS and 406.5 ps with 189.7 ps at FF. The partition
pins arrived at 345.0 to 399.5 ps at SS, and with the partition's own 142.3
to 191.4 ps their registers lay at 474.3 to 590.8 ps, while the top's own
registers lay at 332.5 to 527.7 ps. Three causes stood out in a probe of
run ``t10``'s tree:

* The trunk ran from the pin east along the south channel, up the east
  column channel and back west to the middle, 280 um of wire and 180 ps at
  SS before the phase gates.
* Each phase net fed its two partitions and every bank gate and register of
  its phase across the whole central channel. The tree builder's trees
  under it averaged 247 um of wire to a sink and 4 to 6 levels, and their
  registers spread over 140 ps within one phase.
* Registers behind a bank gate came 50 to 100 ps later than those on the
  phase tree itself, and the one buffer that each bank gate was moved up
  did not make up for it.

The plan
--------

The specification's section on clock insertion now derives the targets.
The partition's tree is fixed, so the plan starts from its insertion
(120.5 to 168.9 ps at SS in its timing view), brings the six partition pins
to one arrival through matched branches, and starts the top's trees so that
their registers land where the partitions' do:

* The trunk runs straight north from the pin on M7 over the partition above
  it, which blocks M1 to M6 only, to the phase gates at the mean x of the
  partition pins.
* Each phase gate drives three branches of three BUFx12f of equal wire
  length (154 um) to the three columns' pin pairs. At its own column a
  buffer drives the phase's two partition pins, and at every column another
  buffer roots a tree of the top's registers nearest that column.
* After the tree builder, the registers are balanced in groups (each bank
  gate, each first buffer of a tree) by moving late gates nearer their root
  and putting BUFx4 ahead of early ones and of the partition drivers.

Trials at the tree
------------------

Trials on run ``t10``'s placement and on run ``t11``'s own placement found
four faults of the first scripts, each fixed before the run went on:

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Fix
   * - Phase C's partition pins 130 ps later than A's and B's before any
       padding
     - The branch buffers joined the fence of the detection FIFO, whose gate
       was their first load, and sat in the east edge channel.
     - A buffer joins a fence only when all its loads are in it.
   * - Phases A and C 200 ps past the aim
     - Two reset registers under a tree root that the tree builder had
       cloned walked up to the phase gate, which the balancing then padded
       nine times.
     - The phase gates are never a group.
   * - Whole groups 40 to 100 ps past the aim
     - Legalising every round moved stacked delay buffers far, and loaded
       the branches with their wires.
     - Pad without legalising, then legalise and pad the groups left early;
       bank gates move no higher than their root.
   * - After the repair of global route, 1,199.8 ps at ``peak_sum``
     - The tree builder's clone of ``u_peak``'s gate stood 220 um from the
       root of its original in column 0.
     - A clone hangs on the nearest root of its phase.

After the tree of the run, with wires estimated (``make targets`` timing,
``STAGE=cts``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``t10`` (routed)
     - Run ``t11`` (after the tree)
   * - Insertion at SS
     - 590.8 ps
     - 461.1 ps
   * - Skew at SS
     - 258.4 ps
     - 87.6 ps
   * - Insertion at FF
     - 406.5 ps
     - 322.7 ps
   * - Skew at FF
     - 189.7 ps
     - 67.4 ps
   * - Partition pins at SS
     - 345.0 to 399.5 ps
     - 263.5 to 269.8 ps
   * - Top registers at SS
     - 332.5 to 527.7 ps
     - 373.5 to 452.2 ps

The balancing took 245 BUFx4 in 7 rounds for 73 groups, and no port
register was left 15 ps ahead of the mean. The flow's report after the tree
read +5.2 ps setup at SS and +10.0 ps hold at FF (run ``t10``: +5.5 ps and
+9.9 ps).

Global route, detailed route and the ECO
----------------------------------------

Global route left no overflow. Before its repair the flow read -250.6 ps
at SS, and after it -457.0 ps, on the scan port spans into ``u_partition_1``
and ``u_partition_4`` (``scan_in[15]``: 610.8 ps on one span of 69.4 fF).
Those paths are timed by the flow's constraints at half a clock period but
cut in sign-off's func mode since commit 2c37c54; the flow's constraints
still time them. Apart from them the worst paths read -264.5 ps, at
``g_column[1].u_column.operand[4]_reg`` and the cue queue's entries, where
the repair's long-wire buffers drive the column's operand registers across
the middle of the central channel. Run ``t10`` read -133.8 ps here. The
middle of the channel, where the column's logic lies, now also holds the
three phase gates, the last trunk buffer, nine branch starts, three tree
roots and the partition driver of phase B, which is a likely cause; it is
not yet shown.

Detailed route stopped after its 36 iterations with 21 markers (4,432 s;
run ``t10`` reached 0 in 30). After the SLVT swaps the flow read -209.9 ps
at SS. The ECO's clock slew step sized up the drivers of 6 clock nets and
added no repeater. Its route stopped on a pin without access point
(DRT-1231, ``u_cue_queue.entry_payload[371]_reg/SE``), and the second route
first stopped on a held scan port span (ODB-0372), which commit 66af5cb
mends; run again, it left 19 markers against detailed route's 21, so its
database was kept. The markers lie on M6 and M7 over ``u_partition_5`` at
x 391 to 393 um, along a vertical M7 wire from y 9.9 to 122.7 um.

The clock picture (``doc/images/zfe_clock_tree.png``, from the
detailed-routed database) shows that the trunk did not take the straight
M7 wire over ``u_partition_4``: the router sent it east along the south edge
and up the column channel, as review row C2 predicted. The partition pins
came 69 ps later routed than estimated, and the whole block's window held
nonetheless (``scripts/targets/clock.tcl`` on the detailed-routed database,
extracted):

.. list-table::
   :header-rows: 1

   * - Corner
     - Partition pins
     - Earliest register
     - Latest register
     - Insertion
     - Skew
   * - SS
     - 333.0 ps at ``u_partition_0``
     - 435.5 ps, ``u_test_clock.state[1]_reg`` (free clock)
     - 533.4 ps, ``g_column[0].u_column.operand[6]_reg``
     - 533.4 ps
     - 97.9 ps
   * - FF
     - 246.6 ps at ``u_partition_0``
     - 288.5 ps, ``u_test_clock.state[1]_reg``
     - 378.4 ps, ``g_column[0].u_column.operand[6]_reg``
     - 378.4 ps
     - 89.9 ps

The ECO's delay step then added 66 delay buffers ahead of the data pins
that still missed hold at FF, with none left, and its route again kept 19
markers against 21 (2,372 s: each ECO route runs the router's full 36
iterations against the markers it cannot clear). The slew step, now the
last, found 287 pins over the 320 ps limit at SS (run ``t10``: 385 before
its slew step) and made 140 drivers stronger, with 1 net left. Its route
stopped on a pin without access point, and the second route kept 18
markers.

The detour step
---------------

The worst paths after routing all ran the same way. A BUFx24 in the central
channel at x 232 um drove a wire repeater that the repair after global
route had put in the west column channel (x 163 um, y 79 um), which drove
an operand register of the middle column in the east column channel (x 309
um, y 95 um): 240 to 324 ps of wire for 112 um of straight way through the
channels. Global route never takes a net over a partition, and it had sent
these nets round through the west column and south edge channels, since the
central channel between x 232 and 309 um was full; the repair then placed
its repeaters on that detour. The congestion map of global route shows the
central channel saturated from the west edge to x 310 um, in run ``t10``
as in ``t11``.

A new ECO step (``flow/zfe/eco_detour.tcl``, commit 6ac7244) lists each
repeater on a path that misses setup whose two wires take at least 100 ps
and whose pins lie at least 30 um beyond the straight way from its driver
to its load, moves it to the middle of that way, legalises it with every
other cell fixed, and routes its two nets within guides along the way. On
run ``t11``'s database, after the slew step, it listed 6 repeaters (paths
at -200.4 to -45.7 ps) and moved each within 3.5 um of its target; the
route stopped on a pin without access point, and the second route kept 18
markers (1,337 s). It was run by hand, with run ``t11``'s constraints, as
the last step of the ECO; the Makefile runs it there from commit 6ac7244.

The final database and sign-off
-------------------------------

The final stage and the GDS were run by hand with run ``t11``'s
constraints (the flow's constraints of commit 6ac7244 were withdrawn again
in 79eb8c6, so they equal t11's), then the bump feed points were checked
(``make check-bumps``: they match) and the whole sign-off ran with
``--record``. It gave SIGNOFF FAIL, 23 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``t11``
     - Run ``t10``
   * - rtl
     - fails only because nothing fails under its pending row: the
       comparison with the RTL passes, so the row is removed
     - open
   * - crossings
     - fails: the 48 partition scan inputs, which the func mode's cut on
       ``scan_in`` (session 11) makes asynchronous there; an entry in
       ``signoff/zfe.toml`` (commit 3d858fc) lists them, and ``signoff run
       --only crossings`` then passes, 8 of 8
     - passed
   * - routing, lvs
     - fail on the 18 markers: the M7 runs of ``scan_in_port_75`` and 76
       over ``u_partition_5`` dropped to M6 and met the supply
     - passed
   * - slack
     - func setup -59.6 ps at SS on 10 endpoints, ``threshold[4]_reg`` to
       ``u_angle_zoom.report_reg``; func hold -9.2 ps at FF on 4; shift and
       capture setup -20.4 ps (``u_test_clock.shift_applied_reg`` to a bank
       gate's SE) and output setup -4.4 ps; shift and capture hold -56.7 ps
       at FF on 222 endpoints
     - -77.5 ps setup on 11, -0.47 ps hold
   * - clocks
     - port skew 52.5 ps at SS on 3 of 251 port registers; clock slew
       126.0 ps at TT on 35 register pins
     - port skew 42.7 ps; clock slew passed
   * - electrical
     - 57 pins over the slew limit at SS (worst 0.51 ns)
     - 105 pins
   * - ir, power, drc, equiv, gatesim, mutants, bench
     - pass (drop on the shift workload passes too)
     - pass

``make flat-timing`` fails in the block sessions of every mode with the
same worst slacks (func -59.6 ps at SS and -9.2 ps at FF, shift -56.7 ps at
FF), and passes in every partition session. ``make targets`` passes every
target but the whole block's clock skew on the final database: 110.8 ps at
SS and 112.3 ps at FF, with insertion at 546.2 and 400.8 ps. On the
detailed-routed database it had read 97.9 and 89.9 ps; the ECO's delay
buffers and sized clock drivers moved the latest register
(``u_cube_port.bus_select[1]_reg``) 13 ps later at SS, while the earliest
stayed the free-clock register ``u_test_clock.state[1]_reg``.

Causes found
------------

* The free-clock registers. The plan clocks them through a chain of 17
  BUFx4 aimed, with the wires estimated after the tree, 20 ps ahead of the
  gated registers' median at SS (they drive the scan enable and the
  resets). Routing delays the gated tree, which is largely wire and runs
  through the trunk's second buffer, and not the chain, which taps the
  trunk's first buffer beside the clk pin; in this run the trunk itself
  took the detour round the east column channel (review C2), which run
  ``t12``'s straight guides remove. On the final database the free
  registers lead the port
  registers' mean arrival by 50.6 ps at SS (435.4 against 486.0 ps) and
  57.2 ps at FF (288.5 against 345.7 ps). They set the early end of the
  whole block's window at both corners, and in shift and capture, where
  every other register is on a scan clock, they alone give ``clk``'s mean
  arrival from which the port budgets count (274.4 ps at FF, against
  420.8 ps at ``u_cube_port.ready_reg_reg``): hence the 222 hold misses on
  the functional inputs. Aiming the chain on the routed database, a
  free-clock feed whose delay tracks the branches (a fourth branch of the
  same build), or port budgets in those modes counted from the scan
  clocks' registers, is the next fix; none is made.
* The central channel. Besides the operand detours, the repair's repeaters
  of the cue broadcast to ``u_partition_2`` run along the north edge
  channel from the west edge (``wire6358`` at x 9 um to ``wire6357`` at x
  155 um, 0.51 ns of slew), and a net of the tree root of phase B drops to
  M2 to M5 when the channel's M6 is taken (a trial showed it). The channel
  is 11.88 um, the requirements' limit is 12 um, the partitions own M1 to
  M6 and global route sees no M7 capacity over them; the top's east-west
  traffic has no other way. This bounds every repair of the top.
* The markers over ``u_partition_5``: two scan spans shared a column of
  three gcells (1.71 um) beside an M7 supply strap.

Next
----

Run ``t12`` (``runs/top_detour.rst``) keeps this placement, tree and global
route, and changes the guides (the trunk straight on M7, the spans' M7 runs
seven gcells wide) and the ECO (the detour step, clock slew in passes).
Still open from this run: the free-clock feed, the port register rule's
late side (review C3), and the north edge channel's long repeaters.
