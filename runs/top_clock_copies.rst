The causes of the top's open items, and trials of far-leaf copies (runs t14, t15a, t15b, t15c)
===============================================================================================

This record reads the causes of the items that release 1.0 (run ``s9``)
left open at the top, ends run ``t14``, gives run ``s10`` and tries one
change to the top's clock tree in three runs. The RTL is that of commit 2e7ff7e and the
partition is ``s9``'s, whose figures equal ``p5``'s. Every figure is at SS
unless a corner is named. "The flow's timing" means an OpenSTA session of
the flow (``flow/zfe/setup.tcl``, the flow's constraints and derates) on the
stage's database with the parasitics named.

Run t14 to sign-off
-------------------

Run ``t14`` (``runs/top_groute_passes.rst``) had saved its ECO database
after the delay step when the last session ended. This session ran the
remaining steps of the ECO's recipe on it in the same order, at 6 threads
and niced beside ``s10`` (the slew step's plan and route, its retries, the
detour step's lists, route and retries), then ``final-top`` and
``signoff run signoff/zfe.toml -j 2`` in the same worktree. Sign-off gave
SIGNOFF FAIL with 25 checks passed: routing and LVS fail on the short
below, rebuilt fails because the worktree ran no bump step (no
``build/zfe/final/zfe.power.toml``), and slack, clocks and electrical are
open. Detailed route
of ``t14`` and of ``s10`` gave the same count after every iteration (4
markers after the last), and their global route reports are the same line
for line, so ``t14`` is the top of ``s10`` up to its ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s9``
     - ``t14``
   * - The ECO's slew plan and detour runs
     - 141 repairs, 10 runs
     - 115 repairs, 7 runs
   * - Final setup, WNS / TNS (flow, SS)
     - -44.4 / -181.4
     - -35.9 / -312.3
   * - Sign-off func setup
     - -44.4 ps on 10 endpoints
     - -35.9 ps on 2 endpoints (``threshold[5]_reg`` to
       ``u_angle_zoom.report_reg``), 44.9 ps in all
   * - Sign-off func hold at FF
     - -15.3 ps on 9 (``cube_tvalid`` into ``u_cube_port.main_valid_reg``)
     - -17.6 ps on 17 (``chain_sum[77]_reg`` into ``peak_sum[17]_reg``);
       -2.2 ps at TT on 2
   * - Sign-off shift and capture hold at FF
     - -26.1 ps on 9
     - shift -2.0 ps on 5; capture -17.6 ps on 16
   * - Sign-off port skew
     - 67.0 ps (``u_cube_port.ready_reg_reg``), fail
     - pass
   * - Sign-off clock slew at TT
     - 78.4 ps on 23 pins
     - 81.25 ps on 39 pins (``u_cue_queue.entry_payload[18]_reg``)
   * - Sign-off slew at SS
     - 71 pins
     - 24 pins (worst ``u_angle_zoom.issue_index[6]_reg/D``, 0.398 ns)
   * - The whole block's clock on the final database (``scripts/targets/clock.tcl``)
     - 480.8 / 116.4 ps at SS, 338.4 / 93.2 ps at FF
     - 460.5 / 95.1 ps at SS, 319.3 / 70.8 ps at FF (both pass)
   * - Sign-off routing and LVS
     - pass
     - **fail**: one short on M2 between ``_01605_`` and ``_01669_`` at
       x 460.2 um, y 125.1 um

The short lies at the detection FIFO's fence, beside the east edge, where
detailed route of ``t14`` left its 4 markers (2 shorts, 2 spacing). Each
route of the ECO counts when it leaves no more markers than detailed route
did, whatever their kind: the detour step's route left 1 marker, this
short, and the step kept its database.

Run s10
-------

Run ``s10`` is ``make signoff`` on a clean clone of commit 3566984, the flow
of ``t14``, with an empty build folder, an empty HOME and 8 threads, from
02:24 to 07:04. Its partition gives SIGNOFF PASS with 28 checks passed. Its
top's global route reports equal ``t14``'s line for line, its detailed route
counts equal ``t14``'s after every iteration (4 markers, 3,653 s), and its
sign-off's slack, clocks, electrical and LVS items equal ``t14``'s: SIGNOFF
FAIL with 25 checks passed, routing and LVS failed on the same short, and
slack, clocks and electrical open. Its ``make targets`` passes all 29
targets, the whole block's clock among them (460.5 / 95.1 ps at SS,
319.3 / 70.8 ps at FF). Flat timing fails in 6 of 12 sessions, the
block's. Its timing and drop summaries, chain maps and pictures are those of
``doc/`` at the commit that adds this record.

The causes read on s9 and t14
-----------------------------

Clock slew (``s9``: 23 pins over 60 ps at TT). The pins over the limit are
the loads of two buffers of one register tree,
``clkbuf_3_7__f_clock_top_clk_c_1_net_regs`` (16 pins, 72.4 to 78.4 ps)
and ``clkbuf_3_2__f_clock_top_clk_c_1_net_regs`` (7 pins). Both are the
lowest level of the tree builder's H-tree and stand in the central channel
at y 127 to 135 um, while their registers lie in the east column channel
at y 57 to 77 um, 60 to 77 um away. The routed net of the first, mostly on
M7, reads 22 fF and 2.8 kOhm in sign-off's extraction. The ECO had sized
the first to a BUFx16f, whose output slew (12.6 ps) is not the cause. The
same nets read up to 61 ps at TT after global route (the router's wires in
the flow's timing), so the miss is there from the tree on. Over all 6,267
register clock pins of ``s9``'s final database, no pin within 40 um of its
driver (cell origins) read more than 39.5 ps at TT, and pins 60 um and more
away read up to 78.4 ps. In ``t14`` the 39 pins over the limit are of the
cue queue's entry trees of the same kind.

Port skew (``s9``: 67.0 ps, ``u_cube_port.ready_reg_reg`` at 473.6 ps
against the mean of 406.7 ps). The cube port's registers hang on
``clkbuf_leaf_29_clock_top_clk_c_0_net_regs`` at x 7.7 um, which
``clkbuf_2_1__f_clock_top_clk_c_0_net_regs`` at x 99.9 um drives over 92 um.
That input wire took 15 ps after global route, and 61 ps on the final
database. Its extracted resistance was 3.0 kOhm after detailed route and
8.4 kOhm after the ECO, routed mostly on M2 to M4 (60 um of M2, 48 um of
M3, 75 um of M4) while its global route guides lay on M6. The ECO's clock
repair had moved ``part_cube_valid[4]_reg``, 71 um from that level-2 buffer,
from its net to a near leaf, and a net whose pins change is routed again.
So one register's move made the leaf behind it 46 ps later. The same move
gives three more misses. It caused ``s9``'s hold miss at FF into
``u_cube_port.main_valid_reg``: that register, on the same leaf, took its
clock 100 ps after the port register from which the input budget counts,
and the ECO's delay step gave it one buffer (its 143.5 ps of setup slack
over 80 ps a buffer). It set the late end of the whole block's window
(``part_cube_valid[4]_reg`` at 480.8 ps, now on ``clkbuf_leaf_30``). It
gave the shift and capture hold misses on the same input. Run ``t13`` had
found the same chain with the buffer's sizing (``runs/top_clock_leaf.rst``).
``t14``'s ECO made the same move, but its port skew passes.

Hold at FF in ``t14`` (-17.6 ps, ``chain_sum[77]_reg`` into
``peak_sum[17]_reg``; ``s9`` read +8.7 ps on this path). The capturing
register sits behind the cloned gate ``clone_1_u_peak.u_best_gate.u_icg``,
whose delay chain starts at ``clock_delay_30`` on the root net
``clock_top_clk_b_1_net``. That net read 3.75 kOhm in the ECO's extraction
before its slew step and 4.81 kOhm on the final database, and the input of
``clock_delay_30`` came 20 ps later (186.4 against 166.5 ps at FF, flow's
derates). No step of the ECO names the net: the router moved it while it
routed the slew and detour steps' nets beside it. The delay step runs
before those steps, so it did not see the miss.

The early end of the whole block's window (``s9``: ``u_angle_zoom.running_reg``
at 364.4 ps). Its tree ``clock_top_clk_b_1_net_regs`` was balanced by the
middle of its registers' arrivals, which spread 65 ps at the tree
(378.9 to 443.6 ps over all groups). The balancing moves whole groups, and
this register is at the early end of its group.

Far-leaf copies at the tree (runs t15a, t15b, t15c)
----------------------------------------------------

The trials change ``flow/zfe/cts.tcl`` only, in a worktree at commit 3566984
with ``s9``'s build copied to placement. They run the clock tree stage at 1
or 4 threads and global route, and ``t15b`` runs detailed route at 6 threads.
After the tree builder, and before the balancing counts the arrivals, every
register whose clock pin lies more than 40 um from the buffer that drives
it goes to a new buffer beside it. No figure here comes from sign-off. The
whole block's clock is ``scripts/targets/clock.tcl`` on the stage's
database (the wires estimated at the tree and global route, extracted after
detailed route), and clock slew is read in the flow's timing at TT.

* ``t15a``: a BUFx8 one level below the far registers' driver. 335
  registers on 47 buffers. At the tree the whole block's skew rose from
  87.6 to 108.1 ps at SS, with ``u_cue_issue.ready_reg[1]_reg`` 20 ps later
  than before. Stopped at global route.
* ``t15b``: a copy of the far registers' driver, driven from the same net,
  so that they keep its level of the tree. A driver left without loads
  goes. 335 registers on 47 copies, 19 drivers removed.
* ``t15c``: as ``t15b``, with one copy for each cluster of far registers
  within 30 um of each other. 49 copies. The repair after global route
  stopped in the router (GRT-0183, heap underflow on ``net4459``) and the
  stage kept its unrepaired database, so ``t15c`` was not judged further.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s9`` / ``t14``
     - ``t15b``
   * - Whole block at the tree, SS and FF (ps)
     - 461.1 / 87.6, 322.7 / 67.4 (``s9``)
     - 461.1 / 86.0, 336.3 / 80.8
   * - Clock pins over 45 ps at TT after global route
     - 54 pins on 8 nets (``t14``)
     - 1 pin
   * - Setup after global route and its repair, WNS / TNS (ps)
     - -457.0 / -6,200.2 (``t14``)
     - -331.5 / -1,515.3
   * - Pins over the slew limit after global route
     - 11 (``t14``)
     - 12
   * - Detailed route
     - 4 markers, 4,855 s (``t14``)
     - 0 markers, 3,502 s
   * - Whole block after detailed route, SS and FF (ps)
     - 454.1 / 88.3, 304.5 / 57.7 (``t14``)
     - 482.9 / **108.7**, 330.6 / 80.9
   * - Clock pins over 55 ps at TT after detailed route
     - not read
     - 1: ``push_reg`` at 151.5 ps

In ``t15b`` one copy took all eight far registers of
``clknet_3_2__leaf_clock_top_clk_c_1_net_regs``: seven in the east column
channel, and ``push_reg`` 120 um west of them in the central channel. The
copy stands among the seven, and ``push_reg``'s clock pin read 151.5 ps.
``t15c``'s clusters answer that, but its global route was not judged. The
late end after detailed route, ``g_column[0].u_column.operand[6]_reg`` at
482.9 ps (``t14``: 454.1 ps), is on a branch that no copy touches. Its
clock path crosses the same buffers in both runs, and each of their routed
wires took 5 to 8 ps more in ``t15b``. So the window after detailed route
moves by some 30 ps between two routes of nearly the same tree. The 100 ps
window has less margin than that.

``t15b`` to sign-off
--------------------

``t15b`` then ran the ECO at 6 threads with one more change, to the ECO's
clock repair: a net that also drives tree buffers or gates keeps its pins
and its driver, after the ``s9`` move above. A session with that repair
alone, on ``s9``'s detailed route database, left
``clknet_2_1__leaf_clock_top_clk_c_0_net_regs`` as it was and moved the
other two registers as before. In ``t15b`` it left no net: one net was over
62 ps at SS, and its far register ``push_reg`` moved to a near leaf 29.2 um
away. Then ``final-top``, the bump step and ``signoff run signoff/zfe.toml
-j 5`` ran in the same worktree. The flow files of the commit that adds
this record hash to the stamps of its clock tree, global route and detailed
route stages. Its ECO and final stages ran with one more line in
``flow/zfe/setup.tcl``, ``t15c``'s cluster span, which no stage after the
tree reads; with that line the stamps of those stages match too. Flat
timing ran beside sign-off. That sign-off gave SIGNOFF FAIL with 27 checks
passed: record failed, since ``runs/signoff.csv`` held run ``t12``'s
figures. A second sign-off with ``--record`` (``-j 3``, its own ``--out``)
wrote ``t15b``'s figures there and gave SIGNOFF OPEN with 27 checks passed,
with slack, clocks and electrical open.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``t14``
     - ``t15b``
   * - The ECO
     - 4 markers after its retries, 65 delay buffers, 115 slew repairs,
       7 detour runs, 1 marker (a short) left
     - 0 markers after every route, 15 delay buffers, 123 slew repairs,
       0 detour runs
   * - Final setup, WNS / TNS (flow, SS)
     - -35.9 / -312.3
     - -25.7 / -95.8
   * - Sign-off func setup
     - -35.9 ps on 2 endpoints
     - -1.4 ps on 1 (``chain_sum[21]_reg`` into ``chain_sum[57]_reg``)
   * - Sign-off func hold
     - -17.6 ps at FF on 17, -2.2 ps at TT
     - met
   * - Sign-off shift and capture setup
     - met
     - -25.7 ps on 8 in shift and 7 in capture
       (``u_test_clock.shift_applied_reg`` into the scan enable of
       ``g_column[1].u_column.g_slot[3].u_gate.u_icg``)
   * - Sign-off shift and capture hold at FF
     - shift -2.0 ps on 5, capture -17.6 ps on 16
     - -1.5 ps on 16 in each (``cube_tdest[0]`` into ``u_cube_port.main_dest[0]_reg``)
   * - Sign-off clock slew at TT
     - 81.25 ps on 39 pins
     - met
   * - Sign-off port skew
     - met
     - 47.0 ps at SS on 2 of 251 (``u_cube_port.ready_reg_reg`` at
       462.6 ps against the mean of 415.6 ps), 42.1 ps at TT
   * - Sign-off slew at SS
     - 24 pins
     - 76 pins (worst ``wire4588/A``, 0.66 ns)
   * - Sign-off routing and LVS
     - fail, one short
     - pass
   * - The whole block's clock on the final database
     - 460.5 / 95.1 ps at SS, 319.3 / 70.8 ps at FF
     - 482.5 / **112.4** ps at SS, 330.3 / 80.6 ps at FF

The copies took clock slew from 39 pins over the limit to none, and with
no register far from its buffer the ECO's clock repair had one register to
move. Detailed route left no marker, and no ECO route made one. The worst
slew pin, ``wire4588/A``, is the input of a repeater at x 91.6 um, y 126.1
um, in the central channel. The repeater ``wire4589`` drives it from x 155.0
um, y 48.3 um, 141 um away. Global route already read 543 ps there, and its
repair passes did not mend it. Why ``t15b`` has 76 such pins against
``t14``'s 24 was not read. The window's late end is the routed branch
above.

The ECO's last route, tried on t14
----------------------------------

One more step after the detour step's retries was tried on a copy of
``t14``'s ECO database, at 2 threads. It ran the router's own check over the
whole database (``drt::check_drc``): 242 markers with the router's rules,
of which 1 short. It then took the wires off the short's two nets and
routed them again within new global guides. The route went from 6 markers
at its first iteration to 1, and was still at 1 after 22 iterations and 59
minutes, when it was stopped. No database was kept, the short's nets and
their neighbours at the fence were not read further, and the step is not in
the flow.
