The assertions in test mode, and the clean run at the slew split flow (runs s12, s13)
=====================================================================================

This record gives the assertions that fired in the scan sequence, the two
mends tried, the clean run of the first (``s12``, stopped at detailed route)
and the clean run of the second (``s13``), which is also the first
``make signoff`` at the flow of run ``t16``.

The assertions in test mode
---------------------------

The integration notes' scan sequence (Test, step 1) may begin in any state
of the engine. Entered while a cue still read the SRAMs, it made the
column's lockstep check fire:

.. code-block:: text

   cycle 20400: test_mode 1 and scan_en 1 with rst_n low
   cycle 20417: reset released, epoch 2
   cycle 20417: shift for 300 cycles
   [17054000] %Error: zfe_column.sv:288: Assertion failed in zfe_tb.dut.g_column[1].u_column.g_tags_west: 'assert' failed.

The checks of ``zfe_column``, ``zfe_dup_filter``, ``zfe_angle_zoom`` and
``zfe_det_fifo`` were armed by the first reset and never disarmed. In test
mode the units' reset is held inactive and the three phase groups pulse in
different counter states, so the units' state no longer follows the
functional rules that the checks assume. The bench's new ``scan_exit`` run
(``scripts/scan_exit_bench.sh``) takes the engine from functional traffic
into this sequence, through shift and capture, out of test mode with
``test_mode`` falling while ``rst_n`` is low, and through functional traffic
again. On the RTL of f08f67e it stops as above, 57 cycles after ``rst_n``
rises, with seeds 1 to 3.

First mend and run s12
----------------------

The first mend gave each of the four units a ``test_mode`` port, a register
that disarmed the checks at an edge in test mode and armed them at a reset
with ``test_mode`` at 0, and ``!test_mode`` in every check's condition.
The ``scan_exit`` run passed. Nothing but the assertions read the new ports
and register, yet the top's netlist changed at synthesis:

.. list-table::
   :header-rows: 1

   * - RTL
     - Top's cells at synthesis
     - Flops
     - Netlist MD5
   * - f08f67e
     - 25,040
     - 6,259
     - 08d0891b...
   * - first mend (ports, register, conditions)
     - 24,575
     - 6,259
     - 2ffecb3b...
   * - the ports alone
     - 24,542
     - 6,259
     - a9e671c5...
   * - the disarming register in ``zfe`` alone
     - 25,091
     - 6,259
     - e8e6a94f...

A line moved by a blank line leaves the netlist as it is, but any added
port, wire or register, even one that is removed as unused, moves the
order of the cells that ABC maps, and its mapping changes.

Run ``s12``, ``make signoff`` from a clean clone of the first mend's commit
at 8 threads, built the partition as before and took the top through
placement and the tree. Global route left no overflow in 5 min 46 s (21
extra iterations), and the repair after it stopped at its first step:

.. code-block:: text

   [ERROR GRT-0183] Net net3050: heap underflow during 3D maze routing.
   groute: repair after global route stopped, the unrepaired database stays: GRT-0183
   report: routed slow setup WNS -127.6 ps, hold WNS 18.8 ps

``net3050`` runs from ``place3051`` (BUFx6f at 214.2, 131.0 um, in the
central channel) to ``g_column[1].u_column.operand[4]_reg/D`` (308.8,
101.3 um, in the east column channel). Its global route goes west to the
west column channel, down it to the south edge channel, east along it and
up the east column channel: about 410 um of guides for 125 um of straight
way. The same heap underflow stopped the repair in runs ``t5`` and ``t15c``
on other nets. The run was stopped at detailed route, and the mend was
replaced.

Second mend
-----------

Each check of the four units now holds also while ``zfe.test_mode`` is 1 or
``zfe.sync_rst_n`` is 0, read from the top by name inside the assertion.
A scan test is left only through a reset that reaches the units while
``rst_n`` is still low (the interface, Test), so the checks act again only
on state that such a reset has cleared. Synthesis ignores the assertions,
and the top's netlist is the same file as at f08f67e (MD5 08d0891b...,
from CI's synthesis and from ``s13``'s). The ``scan_exit`` run passes, and
a copy whose checks rest only while ``test_mode`` is 1 fails it one cycle
after ``test_mode`` falls in the exit step, at the same lockstep check. The
run reaches only the column's check in its test-mode cycles.

Run s13
-------

``make signoff`` ran on a clean clone of dd81dab (the second mend and the
interface notes) with an empty build folder, an empty HOME and 8 threads,
from 22:21 to 01:39 (3 hours 17 minutes). It passed 10 of 12 steps; flat
timing and ``make targets`` failed. It is the first ``make signoff`` at the
flow of run ``t16``, whose ECO had run from ``s11``'s detailed route in a
worktree.

* Partition: SIGNOFF PASS, 28 checks passed. Its final database has the
  SHA-256 of ``s11``'s (0b0c4cb42e03).
* Top: SIGNOFF OPEN, 27 checks passed, with slack, clocks and electrical
  open, and every figure of the sign-off equal to ``t16``'s (record, 19 of
  19 items). Routing, DRC and LVS pass, and every route of the ECO left 0
  markers. The ECO's steps planned what ``t16``'s did: 153 delay buffers in
  the shift hold session, and 124 slew repairs (100 repeaters, 21 stronger
  drivers, 3 tie cells).
* ``make targets``: 28 of 29 pass. The whole block's clock reads 483.0 ps
  and 112.5 ps at SS (skew fails) and 330.7 ps and 81.0 ps at FF.
* Flat timing fails in 3 of 12 sessions, all the block's at SS.

.. code-block:: text

   SIGNOFF OPEN zfe (not signed off): 27 passed; open: slack, clocks, electrical
   port_skew/func/SS/clk  0.046645 ns (at most 0.04165), u_cube_port.ready_reg_reg/CLK at 0.4624
   slew/func/SS           75 pins over; worst _34731_/C 0.3483 ns (at most 0.32)
   flat: FAIL, 3 of 12 sessions

.. list-table::
   :header-rows: 1

   * - Figure
     - ``s11``
     - ``s13``
   * - Func setup at SS
     - -1.4 ps on 1
     - +7.7 ps
   * - Shift and capture setup at SS
     - -25.7 ps on 8 and 7
     - -6.5 ps on 4 and 4
   * - Hold, every mode, SS and FF
     - shift and capture -1.5 ps at FF on 16
     - met (+3.9 ps)
   * - Pins over the slew limit at SS
     - 76 (worst 662.8 ps)
     - 75 (worst 348.3 ps)
   * - Port skew at SS
     - 47.0 ps
     - 46.6 ps
   * - Whole block's clock at SS / FF
     - 482.5/112.4 ps, 330.3/80.6 ps
     - 483.0/112.5 ps, 330.7/81.0 ps
   * - Flat timing
     - 5 of 12 sessions fail
     - 3 of 12 fail (func setup -12.8 ps, shift and capture -9.5 ps, SS)
   * - Hold buffers, top / partition
     - 2.8% / 2.8% (``hold<N>`` only)
     - 3.03% (1,775 hold repair and 168 ECO delay buffers) / 2.84% (1,251, no delay buffers)

The hold-buffer target now counts the ECO's delay buffers, which moved the
top's figure from 2.8% to 3.03%; the self-test case that adds only delay
buffers fails the target, as it must. The causes of the open items are
those read on ``t16`` (``runs/top_slew_split.rst``). No change was tried for
them in this run.
