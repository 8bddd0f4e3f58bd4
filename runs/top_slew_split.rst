The clean run at the leaf copies, the causes of its open items, and repeaters on long routed wires (runs s11, t16)
===================================================================================================================

This record gives run ``s11``, ``make signoff`` from a clean checkout of
commit 23c168b (the flow with the copies of far leaves' drivers,
``runs/top_clock_copies.rst``), reads the causes of its top's open items,
and tries a change to the ECO's slew step and a second hold session in
run ``t16``. The RTL is that of commit 2e7ff7e. Every figure is at SS
unless a corner is named. "The flow's timing" means an OpenSTA session of
the flow (``flow/zfe/setup.tcl``, the flow's constraints and derates) on
the stage's database with the parasitics named.

Run s11
-------

``make signoff`` ran on a clean clone of 23c168b with an empty build
folder, an empty HOME and 8 threads, from 08:11 to 11:37 (3 hours 26
minutes). It passed 10 of 12 steps; flat timing and ``make targets`` failed.

* Partition: SIGNOFF PASS, 28 checks passed.
* Top: SIGNOFF OPEN, 27 checks passed, with slack, clocks and electrical
  open. Routing, DRC and LVS pass; every route of the ECO left 0 markers.
* ``make targets``: 28 of 29 pass. The whole block's clock reads 482.5 ps
  and 112.4 ps at SS (skew fails) and 330.3 ps and 80.6 ps at FF.
* Flat timing fails in 5 of 12 sessions, all of them the block's.

The top's databases of every stage from floorplan to final have the same
MD5 sums as those of run ``t15b``, which was built from ``s9``'s placement
in a worktree, so every figure of ``t15b`` is also ``s11``'s. Only the
input stamps of floorplan and placement differ.

Causes of the open items
------------------------

Each was read on ``s11``'s (``t15b``'s) final database.

* **Shift and capture setup, -25.7 ps on 8 and 7 endpoints.** The path runs
  from ``u_test_clock.shift_applied_reg`` through the scan enable's buffer
  tree to the scan enable of the column gates, such as
  ``g_column[1].u_column.g_slot[3].u_gate.u_icg/SE``. The flow's timing in
  its own constraints, on sign-off's SS parasitics, reads the same
  -25.7 ps, so the ECO sees it. The tree's first net, ``net3788``, runs
  from ``place3789`` (BUFx16f after the slew step) at 231, 4 um in the south
  edge channel to three loads at 159, 41, at 159, 94 and at 225, 126 um:
  300 um of wire on M6 and M7, which take 147 ps to ``place3788``. The
  detour step lists no run here, because both nets of ``place3788`` have
  more than one load and the way from the south edge channel is not one
  of its straight ways.
* **Slew, 76 pins at SS.** The pins are the ends of long nets, most with one
  load, driven by repeaters of the placement and of the repair after global
  route: 117 to 235 um of straight way. ``net4588`` runs from ``wire4589``
  at 155, 48 um to ``wire4588`` at 92, 126 um, 141 um of straight way, over
  425 um of routed wire. The ECO's slew step had sized 120 drivers up, among
  them ``wire4589`` to a BUFx24, and the wire still gave ``wire4588/A``
  662.8 ps: a stronger driver does not shorten the wire. The ECO's listing
  read 319 pins over the limit before that step.
* **Port skew, 47.0 ps at SS.** ``u_cube_port.ready_reg_reg`` and the five
  other registers of ``clknet_leaf_29_clock_top_clk_c_0_net_regs`` stand
  at the west edge (x 5 to 15 um). Their leaf buffer stands 92 um from its
  driver ``clkbuf_2_1__f_clock_top_clk_c_0_net_regs``, which drives 148 um
  of M6 to six leaves, and the leaf reads 62.7 ps with its input wire.
* **The whole block's skew, 112.4 ps at SS.** Of 6,261 top clock pins, 11
  lie above 470.1 ps (the earliest, 370.1 ps at
  ``u_angle_zoom.best_bin[1]_reg``, plus 100 ps), all on
  ``clknet_leaf_9_clock_top_clk_a_0_net_regs``, whose registers are
  ``g_column[0]`` operand registers at the west edge. Its path runs from
  ``clkbuf_2_2__f_clock_top_clk_a_0_net_regs`` (152, 126 um) through the
  tree builder's repeater ``wire4624`` (BUFx6f, 86 um away, 57.9 ps) to the
  leaf 95 um further (52.2 ps). 97 pins lie below 382.5 ps. No change was
  tried.
* **Flat timing, func setup -45.5 ps.** The path runs from
  ``part_cube_valid[5]_reg`` through ``place3952`` (a BUFx5 after the slew
  step) over a long net to ``u_partition_5/cube_tvalid``, which it reaches
  with 380.7 ps of slew, and on into the partition's SRAM address register.
  The flow's timing of the top, on sign-off's SS parasitics and the
  partition's timing view, reads +17.3 ps for the same path, while flat
  timing takes 430 ps from the pin to the register where the view allows
  384 ps. Whether the view's tables reach that slew was not read.

Run t16: repeaters halfway along long routed wires, and hold in shift
---------------------------------------------------------------------

Two changes to the ECO, run from ``s11``'s detailed route database (the
same file as ``t15b``'s) in a worktree at 6 threads:

* The slew step plans, for a net whose routed wire from the driver to the
  worst pin is 100 um or longer, a BUFx8 of the driver's flavour at the
  point halfway along that wire, which drives the loads whose wire passes
  that point. The wire is read from the database as a graph of its pieces.
* A second hold session of the delay step times the constraints of
  ``shift`` and puts delay buffers ahead of the data pins that miss hold
  there, with names of their own.

The shift hold session found 145 endpoints within the 10 ps margin at FF,
mostly ``u_cue_decoder.beat_data`` registers behind the cue port, and added
153 buffers; its route left 0 markers. The slew step's listing planned 100
repeaters, 21 stronger drivers and 3 tie cells (124 nets). The first three
trials of its route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Guides of the two nets of a split
     - Outcome
   * - 1
     - a copy of the old net's guides on the repeater's net; the repeater's
       pins on M1 to M3
     - the router refused the guides as unconnected (DRT-0218) in the
       first route and in its retry; the database without the slew repairs
       stayed
   * - 2
     - as 1, with the repeater's pins on M1 to M7
     - one worker of the router's first pass ran alone for over 30 minutes
       (seen in the debugger); stopped, as was a run limited to 6
       iterations
   * - 3
     - each net over its own side of the old wire, every piece on M2 to M7
     - routed in 30 minutes with 0 markers; the detour step then moved 4
       runs, among them 4 of the new repeaters, and routed with 0 markers

Sign-off of trial 3 (``signoff run -j 7 --record`` in the worktree, which
held no sign-off of the partition, so levels failed; SIGNOFF FAIL, 26
passed, with slack, clocks and electrical open):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s11``
     - ``t16``, trial 3
   * - Pins over the slew limit, SS / TT / FF
     - 76 / 61 / 71 (worst ``wire4588/A`` 662.8 ps)
     - 3 / 1 / 23 (worst ``wire4588/A`` 346.5 ps)
   * - Func setup
     - -1.4 ps on 1
     - -8.4 ps on 2 (``chain_sum[22]_reg`` to ``chain_sum[57]_reg``)
   * - Shift and capture setup
     - -25.7 ps on 8 and 7
     - -65.8 ps on 89 and 87
   * - Shift and capture hold at FF
     - -1.5 ps on 16
     - met
   * - Port skew at SS
     - 47.0 ps
     - 47.5 ps

The scan enable's path became slower: ``place3789`` now drives the new
repeater ``eco_split_93`` in the west column channel, and from
``place3789/Y`` to ``place3788/Y`` the path takes 217 ps against 172 ps
before. The split nets had been routed on M2 to M5 where the old wire ran
on M6 and M7, since their guides offered every layer over every piece.

Trial 4 gives each piece of the old wire a guide on the layer that it took,
with the layers below it at its two ends, where vias joined it, and keeps
the repeater's pins on M1 to M7. It ran from the same database as trial 3,
the copy taken after the shift hold session, with the same plan of 124
nets: the slew step's route took 889 s and left 0 markers, the detour step
listed 5 endpoints within 0 ps of setup at SS and moved 1 run, and its route
left 0 markers. The ECO's sessions up to the shift hold session ran by
``make`` and the rest, in the recipe's order, by a script; the flow of the
commit that adds trial 4 is this one. Sign-off ran with ``-j 12 --record``
after the partition's sign-off of ``s11`` had been copied into the worktree.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s11``
     - ``t16``, trial 4
   * - Verdict
     - SIGNOFF OPEN, 27 passed
     - SIGNOFF OPEN, 27 passed; routing, DRC and LVS pass
   * - Func setup
     - -1.4 ps on 1
     - met
   * - Shift and capture setup
     - -25.7 ps on 8 and 7
     - -6.5 ps on 4 and 4 (the same column gates' scan enable)
   * - Hold, every mode, SS and FF
     - shift and capture -1.5 ps at FF on 16
     - met
   * - Pins over the slew limit, SS / TT / FF
     - 76 / 61 / 71 (worst ``wire4588/A`` 662.8 ps)
     - 75 / 70 / 78 (worst ``_34731_/C`` 348.3 ps)
   * - Port skew at SS
     - 47.0 ps
     - 46.6 ps
   * - Whole block's clock at SS / FF (the clock script)
     - 482.5/112.4 ps, 330.3/80.6 ps
     - 483.0/112.5 ps, 330.7/81.0 ps
   * - Flat timing
     - 5 of 12 sessions fail
     - 3 of 12 sessions fail, all at SS: func setup -12.8 ps (the same path through ``eco_split_91``), shift and capture setup -9.5 ps

The 75 pins of trial 4 lie on six nets: three nets of 37 to 91 loads over
36 to 53 um (``net3944`` from ``place3945``, BUFx10, 61 loads, 348.3 ps;
``net3939``; ``net4206``) whose drivers the step sized up, which in trial 3
stayed under the limit, and three long nets, two of them cue broadcast
nets from INVx4 drivers over 393 um of straight way, whose first half the
driver still drives unsized (``column_zoom_start[0]``, 327.8 ps). The
router's routes of these nets differ between trials 3 and 4, whose plans are
the same. The scan enable's first net, split by ``eco_split_93`` in the west column
channel, now takes 159 ps from ``place3789/Y`` to ``place3788/Y`` against
172 ps in ``s11``, and the column gates' scan enable arrives 19 ps earlier:
they miss by 6.5 ps, behind the tree's two last levels of 44 and 50 loads
(209 ps).
