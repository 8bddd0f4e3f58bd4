The trunk's and spans' guides and the ECO's detour step (run t12)
=================================================================

Run ``t12`` is the second closure attempt after the clock plan. It takes
run ``t11``'s findings (``top_clock_plan.rst``) into the guides and the ECO
and keeps everything before them, by ``make droute-top`` and ``make
final-top`` at 8 threads in a worktree of its own. The RTL is that of
commit 2e7ff7e and the partition is run ``p5``.

What changes
------------

* The clock trunk's net gets guides straight up M7 over ``u_partition_4``
  from the buffer beside the clk pin to the one in the central channel
  (commit 6ac7244, review row C2); run ``t11``'s went round the east column
  channel, 93.4 ps of wire and 281.6 ps of slew at SS.
* Each M7 run of a scan span is seven gcells wide (three before), since
  ``t11``'s 18 remaining markers lay where two spans shared three gcells
  beside an M7 supply strap over ``u_partition_5``.
* The ECO ends with the detour step (``flow/zfe/eco_detour.tcl``), its
  clock slew repair ran in up to three passes (commit 3d858fc, back to one
  in 609cdd8), and each retry runs until the router finds every pin
  (commit 08b3a96).

A trial that also timed setup from ``scan_in`` over six cycles in the
flow's constraints (commit 6ac7244) was withdrawn before the run
(commit 79eb8c6): from ``t11``'s placement it gave no gain after the repair
at global route (-285.9 ps at SS on other paths, against -264.5 ps) and it
changed the global route's layers, so that the net of the phase B tree root
that reaches the clone of ``u_peak``'s gate ran on M2 to M5 and clocked the
clone's registers 120 ps later at FF. With ``t11``'s constraints, run
``t12``'s placement, tree and global route repeat ``t11``'s figures (after
the tree +5.2 ps setup at SS and +10.0 ps hold at FF; after global route's
repair -457.0 ps).

Detailed route and the ECO
--------------------------

Detailed route ended with 2 markers after its 36 iterations (3,655 s; run
``t11``: 21), both M2 shorts at the detection FIFO's fence in the east edge
channel (x 460 um, y 125 um), where ``t11`` had one of its own: ``_01536_``
against a net of the FIFO's clock tree, and ``_01532_`` against
``_01605_``. Each of these three data nets joins a FIFO register's output
inside the fence (which takes ``u_det_fifo.*`` and ``det_t*_reg`` by name)
to an unnamed gate just outside it (``_37404_``, ``_37379_``,
``_37435_``), where the fence meets the east end of the central channel. After routing, the 6.0 by 5.3 um there (x 455.4 to
461.4 um, y 124.7 to 130.0 um) holds 144 cells on 44% of its area. Why the
router leaves these two is not found. A trial placement whose fence also
took the FIFO's unnamed gates that only fenced cells drive and load (64
gates) changed that corner little (105 cells on 33% at placement, against
123 on 35% in ``t11``), so it was not taken into the flow. None lies
on a scan span: the wider M7 runs cleared the 18 of ``t11``. The flow read
-316.6 ps at SS on the extracted routed database (``t11``: -348.3 ps) and
-180.2 ps after the SLVT swaps (``t11``: -209.9 ps), still on the middle
column's operand registers, which the detour step comes to last.

The straight trunk shows on the detailed-routed database
(``scripts/targets/clock.tcl`` on the extracted database, with run ``p5``'s
partition figures):

.. list-table::
   :header-rows: 1

   * - Corner
     - Run ``t11``, routed
     - Run ``t12``, routed
   * - SS
     - 533.4 ps insertion, 97.9 ps skew
     - 454.8 ps insertion, 88.2 ps skew (top registers 366.6 to 454.8 ps,
       partition pins at 253.3 ps)
   * - FF
     - 378.4 ps insertion, 89.9 ps skew
     - 305.3 ps insertion, 58.4 ps skew

The free-clock registers (``u_test_clock.state[1]_reg`` and the others on
the chain) now come 8.9 ps ahead of the top registers' median at SS (428.4
against 437.3 ps) and 17.6 ps at FF (273.1 against 290.7 ps), in the flow's
timing on the same extraction, and 32.7 ps and 40.1 ps ahead of
``u_cube_port.ready_reg_reg``, against 146.4 ps at FF in ``t11``'s sign-off.
The trunk's detour had made most of ``t11``'s lead (design review, row C6).

The ECO's clock slew repair, now in passes, sized up the drivers of 6
clock nets in its first pass, found 6 nets still over 62 ps in the second
and gave each a repeater, and found none in the third.

The ECO's route stopped on a pin without access point (DRT-1231), and so
did its second route, on ``g_column[2].u_column.g_slot[1].stored[35]_reg/SE``,
a pin that the first had not named. The ECO then went on from the database
with the SLVT swaps alone, without its 281 hold buffers and clock slew
repairs. That was stopped, and the retry changed (commit 08b3a96): a retry
that stops on new pins lists their nets and keeps the repaired database,
and the Makefile runs each retry up to three times. The ECO was run again
from its start. Its first retry stopped on the same pin and listed its net,
and the second routed with 2 markers, as many as detailed route left
(1,645 s, all 36 iterations against the two markers at the FIFO's fence).

That route's global route had sent two repaired clock nets 189 to 191 um
beyond their pins' box. Both were input nets of the repeaters that the
clock slew repair's second pass had put halfway to the far pins, in the
central channel: ``clknet_1_1__leaf_clock_top_clk_a_1_net`` ran from its
driver in the east column channel (x 309 um, y 102 um) round the south edge
to its repeater at x 251 um, y 128 um. After the route the flow read
-553.8 ps of setup at SS (``u_cue_decoder.ready_reg_reg``, 71 endpoints
below zero), against -180.2 ps before the repairs; the link between the two
was not traced, because the stopped make removed the ECO database. The
clock slew repair is back to one pass (commit 609cdd8), as in ``t11``, until
such repeaters get guides of their own, and the ECO ran a third time from
its start.

The third ECO:

* The clock slew repair sized up the drivers of 6 clock nets and added no
  repeater. The route of the repairs (162 cells, 337 nets) stopped on a pin
  without access point, the first retry on the new pin as before, and the
  second retry routed with 0 markers (1,313 s), against detailed route's 2:
  the FIFO corner's markers were cleared here. No net was sent beyond its
  pins' box.
* The delay step added 42 delay buffers, with no endpoint left, and routed
  them with 0 markers.
* The slew step found 268 pins over the 320 ps limit at SS, made 138
  drivers stronger and gave 3 scan enables tie cells of their own (1 net
  left), and routed them with 0 markers.
* The detour step listed 7 repeaters on paths at -194.4 to -2.1 ps (the
  six of ``t11`` and ``wire6199``), moved them onto their straight ways and
  routed their 14 nets with 0 markers.

The final stage read -50.9 ps setup at SS and -22.6 ps hold at FF in the
flow's timing (``t11``: -59.6 ps and -14.9 ps). ``scripts/targets/clock.tcl``
on the final database, with run ``p5``'s partition figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Earliest register
     - Latest register
     - Insertion
     - Skew
   * - SS
     - 366.9 ps, ``u_angle_zoom.part[0]_reg``
     - 472.7 ps, ``u_cube_port.bus_select[1]_reg``
     - 472.7 ps (limit 595)
     - 105.8 ps (limit 100, fail)
   * - FF
     - 247.3 ps, ``u_angle_zoom.running_reg``
     - 333.1 ps, ``u_cube_port.bus_select[1]_reg``
     - 333.1 ps
     - 85.8 ps (pass)

As in ``t11``, the ECO moved the latest register,
``u_cube_port.bus_select[1]_reg``, later (454.8 to 472.7 ps at SS; ``t11``:
533.4 to 546.2 ps), while the earliest stayed; which of its clock repairs
does so is not yet traced.

Sign-off's timing checks alone (``signoff run signoff/zfe.toml --only
slack,clocks,electrical`` into a folder of their own), against run
``t11``'s whole sign-off:

.. list-table::
   :header-rows: 1

   * - Item
     - Run ``t12``
     - Run ``t11``
   * - func setup at SS
     - -50.9 ps on 10 endpoints (136.9 ps in all), ``threshold[4]_reg`` to
       ``u_angle_zoom.report_reg``
     - -59.6 ps on 10 (200.2 ps)
   * - func hold at FF
     - -9.9 ps on 8, ``cube_tvalid`` to ``u_cube_port.main_valid_reg``
     - -9.2 ps on 4
   * - shift and capture setup at SS
     - -20.9 ps on 14, ``u_test_clock.state[0]_reg`` to phase gate B's
       enable
     - -20.4 ps on 4, and det_tlast's output -4.4 ps
   * - shift and capture hold at FF
     - -20.3 ps on 9, ``cube_tvalid`` to ``u_cube_port.main_valid_reg``
     - -56.7 ps on 222
   * - slew over the limit
     - 60 pins at SS, 46 at TT, 53 at FF (worst ``wire6357/A`` 0.51 ns)
     - 57, 44 and 42
   * - port skew
     - 59.0 ps at SS on 2 of 251 port registers,
       ``u_cube_port.ready_reg_reg`` at 465.1 ps against the mean of
       406.1 ps
     - 52.5 ps on 3
   * - clock slew at TT
     - 131.8 ps at ``part_cube_valid[4]_reg`` on 35 register pins
     - 126.0 ps on 35

``make flat-timing`` fails in the block session of every mode and passes
in every partition session: func setup -50.9 ps at SS, shift and capture
setup -47.2 ps at SS (sign-off's own check reads -20.9 ps there), func hold
-9.9 ps and shift and capture hold -20.3 ps at FF.

The whole sign-off (``--record``) gave SIGNOFF FAIL with 25 checks passed.
Routing and LVS failed only because nothing failed under their pending rows
of run ``t11``: both pass, and the rows are removed. Crossings, rtl, equiv,
DRC, the drop and gate-level simulation pass, and slack, clocks and
electrical stay open with the figures above, now under ``signoff/pending``.
The scan shift simulation passes (78 chains, 896 frames). The drop on the
shift workload, ``make targets`` and the reports were still running when
this record was written; the documents' drop figures and summaries stay
those of run ``t11``.

What to look for on the final database: whether the ECO keeps the
whole block's window that detailed route gave (run ``t11``'s ECO widened it
from 97.9 to 110.8 ps at SS), and whether shift and capture hold on the
functional inputs now pass with the free registers' smaller lead.
