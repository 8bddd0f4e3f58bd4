The top's ECO against the sign-off's port budgets (run t9)
==========================================================

Run ``t9`` is run ``t8`` up to detailed route (the same routed database),
with the ECO run again from it by ``make final-top`` at 6 threads (flow
commit 20a2827), then the final stage, GDS and a whole sign-off. The RTL is
that of commit 2e7ff7e and the partition is run ``p5``.

Why the ECO and sign-off disagreed
----------------------------------

On ``t8`` sign-off read -160.3 ps at SS on ``det_tready`` to
``det_tdata[17]_reg``, while the ECO had read -25.9 ps on the same path. The
port budgets count from the mean clock arrival of the top's registers:
the constraints measure it when they are read and time each port against a
register whose arrival lies at the mean. The ECO's sessions read the
constraints before the parasitics, so the mean was measured without wires
and fell on another register. The same final database and parasitics, read
in both orders (a probe, flow constraints, SS):

.. list-table::
   :header-rows: 1

   * - Order
     - Register taken as the mean
     - Worst setup
     - Total
   * - constraints, then parasitics (the ECO of ``t8``)
     - ``column_channel[0]_reg``
     - -240.7 ps
     - -19,086.8 ps
   * - parasitics, then constraints (as sign-off)
     - ``u_angle_zoom.best_bin[1]_reg``
     - -160.3 ps
     - -7,225.5 ps

The second order gives sign-off's figure to the tenth of a picosecond. A
second fault was found on the way: ``extract_parasitics`` does not
annotate the timer, so the setup slack that the delay step of ``t8`` wrote
after its extraction was read without wires, and a list step on the ECO
database read -25.9 ps on the path until the written parasitics were read
back.

Where the path's hold buffers came from
---------------------------------------

Four of the five hold buffers on ``t8``'s worst path (``hold7988``,
``hold8165``, ``hold8116``, ``hold8115``, 168 ps at SS) came from the
ECO's own hold repair, which measured the mean without wires; at FF the
worst hold slack through each of them read 79 to 118 ps on the final
database (a probe, flow constraints read before the parasitics). The first (``hold7830``) comes from the global route's repair.

The changes (commit 20a2827):

* every top ECO session reads the parasitics first and the constraints
  after them (``flow/stages/eco.tcl`` only for the top: the partition,
  signed off with the old order, keeps it until it is rebuilt);
* the setup steps read their extraction back before timing;
* a new step, ``flow/zfe/eco_unbuffer.tcl``, lists at SS the hold repair's
  buffers on paths within the setup margin and takes off at FF each one
  whose output keeps its hold slack less its delay above 20 ps; the merged
  nets are routed within the union of their parts' guides, since the
  incremental global route stopped on a merged net (``GRT-0703``) in a
  trial.

A trial of that step on ``t8``'s ECO database (before the parasitics were
read back) took 35 buffers off and routed the 16 merged nets to 0 markers
in 7 minutes at 6 threads.

ECO of ``t9``
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``t8``
     - ``t9``
   * - Routed database, SS (ECO session)
     - not read in this order
     - WNS -76.5 ps, hold at FF -43.1 ps
   * - SLVT swaps
     - 
     - 187 cells, WNS -56.6 ps
   * - Routed repairs (``eco_route``)
     - 732 cells added (489 hold buffers)
     - 278 cells added; 0 markers
   * - Hold buffers taken off
     - (no step)
     - 3 listed on paths within 5 ps, none taken off
   * - Delay buffers for hold
     - 82 on 37 endpoints
     - 33 on 25 endpoints, 57 nets routed to 0 markers
   * - Cells without fill
     - 30,950
     - 30,447

The final stage (``flow/stages/final.tcl``, shared with the partition,
still reads the constraints first, so its figures are not sign-off's):

.. code-block:: text

   report: final cells 95326, flops 6258 (6249 scan), utilization 95.7%, WNS -57.3 ps, TNS -262.1 ps
   report: final slow setup WNS -57.3 ps, hold WNS 14.1 ps
   report: final fast setup WNS 95.3 ps, hold WNS -28.7 ps

Sign-off
--------

The whole ``signoff run signoff/zfe.toml -j 8 --record``:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed, 281 s
   OPEN  slack        53 of 54 items passed, 285 s
           fail setup/func/SS: -0.057272 ns (at least 0), g_column[2].u_column.magnitude[1]_reg/QN to g_column[2].u_column.own_line[16]_reg/D; 6 of 13307 endpoints miss, by 0.1831 ns in all
   PASS  routing      6 of 6 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 476 s
   OPEN  clocks       29 of 33 items passed, 493 s
   OPEN  ir           0 of 2 items passed, 496 s
   PASS  gatesim      24 of 24 items passed, 642 s
   OPEN  rtl          3 of 6 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1994 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zfe (not signed off): 25 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, faults, record

Worst slack of each mode and corner (sign-off's reports, clock groups):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - -57.3
     - +76.9
     - +116.0
     - +22.1
     - +16.5
     - +9.6
   * - ``shift``, ``capture``
     - +16.5
     - +80.0
     - +115.9
     - +40.4
     - +25.2
     - +15.8

Sign-off's worst hold over all path groups is +1.2 ps. The detection port's
path now meets setup with 43.2 ps (a probe, flow constraints): it keeps the
global route's ``hold7830``, swapped to SLVT, and none of the ECO's. The
worst path left runs inside column 2:

.. code-block:: text

   449.2 ^ g_column[2].u_column.magnitude[1]_reg/CLK
   508.0 ^ g_column[2].u_column.magnitude[1]_reg/QN (SDFHx1_ASAP7_75t_SL)
   538.8 ^ place4125/Y (BUFx12_ASAP7_75t_SL)       52.9 fF
   726.1 ^ _24417_/Y (OA31x2_ASAP7_75t_SL)          187.3 ps, the wire of net4124
   ...
  1187.1 v g_column[2].u_column.own_line[16]_reg/D
  1147.1 ^ own_line[16]_reg/CLK, required 1129.8; slack -57.3 ps

``net4124`` spans about 153 um between its pins (``t8``) and reads 337 ps of slew at its
far pin: the placement's repeater drives the whole span, and the ECO adds no
repeater on a routed net (see below).

Slew: stronger drivers, a trial that failed
-------------------------------------------

A trial script (not committed) swapped the driver of each net with a pin
over the slew limit for a stronger cell of its family and threshold voltage
and routed the nets on the swapped cells again, in the incremental global
route: on ``t9``'s ECO database it listed 388 pins over 320 ps on 98 nets
and swapped 86 drivers (most of them the placement's BUFx2 repeaters on
spans of about 280 um, to BUFx4 or BUFx5). Legalisation moved them 2.1 um at
most. Detailed route of the 194 touched nets then reported
``checkConnectivity break`` 4,595 times and "pin not visited" 5,786 times,
on nets that the step had not touched as well, and the session ended
without a marker count and without saving.
The cause was not traced. The two test clock gates' scan enables, the worst
pins (0.51 ns and 0.42 ns), sit on nets from one tie cell each
(``TIELOx1``); a tie cell beside each of its loads would clear them and was
not tried. The slew misses therefore stay as they were.

Left as they were
-----------------

* Clock port skew 44.0 ps against 41.65 ps (17 of 281 port registers,
  ``u_cube_port.main_data[63]_reg`` at 462.5 ps against the mean of 418.5 ps)
  and clock slew 63.9 ps at TT on 4 pins: unchanged, since the ECO leaves
  the tree as it was.
* The drop (VDD 2.85%, VSS 3.28% at 132.53 mW): unchanged, same grid.
* The comparison with the RTL: unchanged.

Repeated by ``make signoff``
----------------------------

Run ``s6`` ran ``make signoff`` on a clean clone of dcf37f0 with an empty
HOME at 8 threads: both levels from the sources to GDS, the command at both
levels, both shift workload drops and the project's scripts, in 3 hours 54
minutes beside other runs. The partition gave SIGNOFF PASS; the top gave
SIGNOFF OPEN with 25 passed and the final figures of ``t8`` to the tenth
(WNS -99.0 ps, TNS -2,230.3 ps, 95,735 cells with fill), although its
detailed route ran at 8 threads where ``t8``'s ran at 7. Run ``s7`` then ran
``make signoff`` on a clone of 20016da with ``s6``'s build folder: the
stamps reran the partition's ECO (its script had changed; its database came
out equal, so nothing after it reran) and the top's ECO onward, and the
top's final DEF equals that of ``t9``, which ran the ECO at 6 threads. Both
runs ended with 10 steps passed and 2 failed (flat timing and targets, as
listed in ``signoff/pending``).
