The ECO's clock leaves and detour runs (runs t13a, t13, t13c and s8)
====================================================================

Run ``t13`` is the third closure attempt after the clock plan. It takes
run ``t12``'s findings into the ECO and keeps everything before it: a
worktree at commit 8fa9f1d with ``t12``'s build copied up to its detailed
route (same inputs, so the stamps keep every stage before the ECO), and
``make final-top`` at 6 threads. The RTL is that of commit 2e7ff7e and the
partition is run ``p5``. Run ``s8`` is ``make signoff`` from a clean clone
of the same commit with an empty build folder, at 8 threads and with an
empty HOME, the release run of issue 17.

The causes
----------

The ECO of run ``t12`` took the whole block's skew from 88.2 ps after
detailed route to 105.8 ps on its final database, at SS. Reading the clock
paths of ``u_cube_port.pending_reg`` on both databases, in the flow's
timing with the extracted wires:

* After detailed route the tree's level-2 buffer
  ``clkbuf_2_1__f_clock_top_clk_c_0_net_regs`` (a BUFx12f at x 99.9 um)
  drove six leaf buffers from x 7.7 to 156.4 um and one register,
  ``part_cube_valid[4]_reg``, 70 um away; that register's clock pin read
  78.3 ps of slew at SS. The leaf ``clkbuf_leaf_29`` at x 7.7 um, which
  clocks the cube port's six registers, took 59.3 ps.
* The ECO's clock slew repair sized the level-2 buffer up to a BUFx16f,
  whose legalisation moved it 2 um, and its net was routed again: the same
  leaf then took 91.2 ps, and the cube port's registers came 35 ps later
  (461.1 to 496.2 ps with the flow's 5% derate).

That one move made the whole block's skew miss (``u_cube_port.bus_select[1]_reg``
the latest register), sign-off's port skew miss (``u_cube_port.ready_reg_reg``
at 465.1 ps against the mean of 406.1 ps) and the hold misses at FF from
``u_cube_port.main_dest`` into ``part_cube_valid`` and ``bus_select`` and
from ``cube_tvalid`` into ``main_valid_reg``, and it drew the hold buffer
that cost ``ready_reg_reg`` its setup.

The two worst setup paths left in sign-off each ran through two repeaters
that the repair after global route had put on a detour, which the detour
step did not take, since it moved only single repeaters:

* ``threshold[4]_reg`` (x 161 to 191 um, central channel) to
  ``u_angle_zoom.report_reg`` (-50.9 ps, func): ``wire6340`` in the west
  column channel (x 163 um, y 49 um) and ``wire6339`` in the south edge
  channel (x 263 um, y 5 um) on the way to the comparator at x 313 um,
  y 112 um, 172 ps of wire and 300 um beyond the straight way.
* ``u_test_clock.state[0]_reg`` (south edge, x 313 um) to phase gate B's
  enable (x 246 um, central channel; -20.9 ps in shift and capture):
  ``wire6217`` (x 206 um, y 5 um) and ``wire6216`` (x 163 um, y 86 um),
  160 ps of wire and 172 um beyond the way.

What changes
------------

Commit 8fa9f1d:

* The ECO's clock slew repair moves a register whose clock pin is over
  62 ps at SS to the nearest clock net of its own gate or root that a tree
  buffer drives within 50 um and that clocks registers already
  (``flow/zfe/eco_route.tcl``). Only where none lies near is the driver
  sized up, as before. A tree buffer left without loads is removed.
* The detour step lists runs of repeaters, each the only load of the one
  before, and spreads a run's repeaters evenly along the straight way from
  its driver to its load, with guides along it for every net of the run
  (``flow/zfe/eco_detour.tcl``). A second listing in ``shift``'s
  constraints adds to the plan.

On ``t12``'s detailed-routed database the clock repair moved three
registers (``part_cube_valid[4]_reg`` to a leaf 11.2 um away,
``push_reg`` 29.2 um, ``u_cue_issue.ready_reg[1]_reg`` 33.0 um, whose
level-1 buffer then drove nothing and went) and sized three drivers, where
``t12`` had sized six. The three registers then read 17.0 to 20.4 ps of
slew at SS, and ``part_cube_valid[4]_reg`` came at 459.2 ps, with the
cube port's leaf. On ``t12``'s final database the detour listing found
both runs above, and ``shift``'s listing none besides them.

Run t13a: the ECO at 8fa9f1d
----------------------------

The first ECO at commit 8fa9f1d, at 6 threads, routed its repairs and its
retries until the second retry, which left 3 markers at the corner of the
detection FIFO's fence (about x 460 um, y 125 um): an M2 short between
``_01615_`` and ``det_tdata[20]``, an M6 short between two repeater nets and
an M3 spacing marker on a net against VSS. The retry list held only the nets
of pins without access, not the nets of these markers, so the retries could
not mend them, and the ECO kept the database from before its repairs: the
clock moves and 162 hold cells were lost. The run was stopped there.

Commit 26cc93e: where a route ends with more markers than detailed route
left, the nets of its markers join the retry list, and the repaired database
stays.

Run t13: the ECO with marker nets retried
-----------------------------------------

The same worktree with commit 26cc93e. Its third retry took the 4 marker
nets and routed with 2 markers, detailed route's own, so the repairs stayed.
The delay step added hold cells on 58 endpoints and routed with 0 markers;
the slew step took 138 drivers, 0 markers. The detour step moved only 3
runs, 0 markers: its listing found a path's load pin by the plain instance
name, so it passed over every run that ends on a register with a bracketed
name (commit 0a70a4d mends this; commit ba58654 lists the single detoured
repeaters of a run that is not listed whole).

On its final database, in the flow's timing, setup at SS read -201.9 ps,
through ``wire6203`` into ``g_column[1].u_column.operand[4]_reg``, a run
that the listing had passed over, and hold at FF -28.6 ps. Flat timing of
``t13``: the block sessions read func setup -201.9 ps, shift -104.4 ps,
capture -48.3 ps, and func hold at FF -15.6 ps, shift and capture -26.4 ps;
every partition session passed, so 6 of 12 sessions failed. The scan shift
simulation passed. Its whole sign-off was running when the machine was shut
down; no verdict was read.

Run t13c: one more detour pass
------------------------------

A copy of ``t13``'s ECO database at commit 0a70a4d, with one more detour
pass and the final stage. The fixed listing found 7 runs:

.. list-table::
   :header-rows: 1

   * - Run of repeaters
     - Worst slack (ps, flow, SS)
   * - ``place2902``, ``wire6203``
     - -201.9
   * - ``place2899``, ``wire6204``
     - -178.7
   * - ``place2904``, ``wire6202``
     - -121.0
   * - ``place2901``, ``wire6210``
     - -106.2
   * - ``place2906``, ``wire6200``
     - -100.5
   * - ``wire6342``, ``wire6341``
     - -50.7
   * - ``place2847``, ``wire6212``, ``wire6211``
     - -44.7

Its 22 nets were routing when the machine was shut down; no figure after
the move was read.

Run s8: make signoff at 8fa9f1d
-------------------------------

``make signoff`` from a clean clone of 8fa9f1d with an empty build folder,
8 threads and an empty HOME. The partition gave SIGNOFF PASS with 28 checks
passed and ``p5``'s figures exactly (setup +8.84 ps, hold +9.44 ps). The
top's detailed route came out byte for byte as ``t12``'s (3,328 s, 2
markers). Its ECO's second retry left the same 3 markers as ``t13a``, so
its repairs were lost too, and the final database read -201.3 ps setup at
SS and -10.4 ps hold at FF in the flow's timing. The top's layout took 3
hours 5 minutes. The run was stopped at the top's sign-off, since its ECO
was known to lack the fix of 26cc93e.

What stays open from these runs
-------------------------------

* The repair after global route spaces the repeaters of long nets up to
  about 210 um (``wire6358``, a BUFx24 at x 8.9 um, y 186 um, drives
  ``wire6357`` at x 155 um, y 253 um with 0.51 ns of slew). A repair with a
  wire length bound, at the stage where the router's wires are known, is
  the next fix for the electrical class; it needs a run from global route
  and was not made.
* Shift setup from ``shift_applied`` to the scan enables and the column
  gates runs through a weak scan enable tree (a BUFx2 with 13 loads). A
  trial of threshold voltage swaps on shift's paths on ``t12``'s routed
  database took shift's worst slack from -171.7 to -73.9 ps with 431
  swaps; it is not in the flow.
* Every build of these runs was lost with the machine. The release run
  ``s9`` rebuilt from commit 0a70a4d.

Run s9: the release run
-----------------------

``make signoff`` from a clean clone of 0a70a4d with an empty build folder,
8 threads and an empty HOME, from 20:59 to 01:56, with ``signoff run
--release`` at both levels on its databases. It is the third closure attempt
after the clock plan, with the changes of this record in the ECO.

* The partition: SIGNOFF PASS, 28 passed, with ``p5``'s figures; the
  release bars pass too.
* The top's detailed route: 2 markers in 3,877 s. The ECO's second retry
  left 3 markers at the detection FIFO's fence corner, as in ``t13a`` and
  ``s8``; its third retry took their nets and routed with 2, so the repairs
  stayed. The clock repair moved ``part_cube_valid[4]_reg`` and ``push_reg``
  to near leaves, removed a tree buffer left without loads and sized 3
  drivers. The delay step added 80 hold buffers (0 endpoints left), the slew
  step made 138 drivers stronger and added 3 tie cells, and the detour step
  moved 10 runs of repeaters (the worst before it ``wire6217`` and
  ``wire6216`` at -21.5 ps), each route with 0 markers.
* Final database, in the flow's timing: setup -44.4 ps at SS (t13 -201.9 ps,
  t12 -50.9 ps), hold -28.3 ps at FF.
* Sign-off: SIGNOFF OPEN, 27 passed, open slack, clocks and electrical.
  Func setup -44.4 ps on 10 endpoints (``threshold[4]_reg`` to
  ``u_angle_zoom.report_reg``, through ``wire6340`` and ``wire6339`` as in
  ``t12``; the detour plan did not list them), func hold -15.3 ps at FF on 9 (``cube_tvalid`` into
  ``u_cube_port.main_valid_reg``), shift and capture setup -10.8 ps on 11
  (``u_test_clock.shift_applied_reg`` to a column gate's scan enable) and
  hold -26.1 ps at FF on 9; port skew 67.0 ps at SS on 2 of 251 registers
  (``u_cube_port.ready_reg_reg`` at 473.6 ps against the mean of 406.7 ps);
  clock slew 78.4 ps at TT on 23 pins (t12: 131.8 ps on 35); 71 pins over
  the slew limit at SS (t12: 60), the worst ``wire6327/A`` at 0.44 ns.
  ``--release`` gives SIGNOFF FAIL on the same three checks.
* ``make targets``: 28 of 29 pass; the whole block's clock is 480.8/116.4 ps
  at SS and 338.4/93.2 ps at FF (t12: 105.8 and 85.8 ps), from
  ``u_angle_zoom.running_reg`` (364.4 ps) to ``part_cube_valid[4]_reg``
  (480.8 ps), the register that the clock repair moved to a near leaf, which
  on ``t12``'s database had come at 459.2 ps.
* Flat timing fails in the 6 block sessions (func setup -61.3 ps, shift and
  capture -47.2 ps; hold -15.3 and -26.1 ps at FF); the scan shift
  simulation, chain maps and four-state simulation pass.

The ECO's clock leaf moves took the clock slew miss down and the detour runs
the worst path's run, but the window at SS and the port skew did not close,
and the slew class grew. Run ``t14`` (``runs/top_groute_passes.rst``) takes
the slew class at its cause, at global route.
