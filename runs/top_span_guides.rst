Straight scan port spans and the top's first converged route (run t8)
=====================================================================

Run ``t8`` is run ``t7`` up to global route, with the scan port spans'
guides drawn again (flow commit 77c8399), then detailed route, the ECO with
its routed repairs changed and a last step of delay buffers for hold (flow
commits fbfb2e7, ff5e928 and d100a14), GDS and a whole sign-off. The RTL is that of commit 2e7ff7e and the partition is run
``p5``.

Why ``t7``'s detailed route stalled
-----------------------------------

Global route never takes a net over a partition, not even on M7, which the
partitions leave free. On ``t7``'s routed database the gcell grid reports
every M7 gcell over a partition as full (capacity 9, usage 9, at gcells
(60, 60) and (100, 100)), and no guide on any layer crosses a partition. Each
of the 156 scan port spans (a port buffer on the south or north edge to a
chain end beside a partition pin) therefore ran along the central channel to
a column channel and back:

.. code-block:: text

   scan_out[25]: guides M2 14 um, M4 39 um, M5 42 um, M6 56 um, M7 151 um
                 50 fF, 239 ps at SS after the port buffer was sized up

The spans thus took tracks in the central channel, which the top's own logic
already fills to 87% of its free area, and slowed detailed route there.

The flow's global route now has a second step (``flow/zfe/guides.tcl``):
each span's guides are drawn again as a via stack at each end, one M7 run
from the far end's column to the port's row, and a jog on M6 to the port
buffer's column, each box widened by a gcell. The specification's clocking
and scan section says so.

Detailed route
--------------

The same global-route database (its placement and guide dumps equal those
of ``t7`` byte for byte, apart from the spans) routed to zero markers:

.. list-table::
   :header-rows: 1

   * - Run
     - Markers by iteration
     - Time
   * - ``t6``
     - 8 after 16 iterations, 3 kept from the 35th
     - stopped
   * - ``t7``
     - 1,115 after 4, 103 after 16
     - stopped
   * - ``t8``
     - 22,621, 5,447, 4,419, 962, 300, 191, 145, 97, 67, 67, ..., 0 at the 29th
     - 56 minutes at 7 threads

ECO
---

The ECO swaps cells to SLVT on paths within 5 ps of failing, then adds
buffers for clock slew and hold in a session of its own and routes them;
that route stops on a pin without an access point (``DRT-1231``, on
``u_cue_decoder.beat_data[10]_reg/SE``), and a second route in a fresh
session takes the wires off the listed nets and routes them again.

The first final of ``t8`` read -1,559.9 ps at SS, on ``net7891``: pins
within 54 um, guides over 272 um (x 12 to 154 um, y 125 to 255 um), 114 fF
in the extraction and 1,738 ps. The net was new: the ECO's
``repair_design`` had found 66 slew misses and put 56 buffers on long nets
in the central channel, and the incremental global route, which keeps to
free capacity, sent 31 of the new nets out through the outer channels (51 to
239 um beyond their pins' box; the next largest excess among the 1,452
rerouted nets is under 20 um). What was tried, in order:

.. list-table::
   :header-rows: 1

   * - Change to the ECO
     - Result
   * - Route the listed nets globally again before the second route (commit
       fbfb2e7)
     - the same guides and the same -1,559.9 ps: the incremental global
       route keeps a net's route where it still reaches every pin. A probe
       on the ECO database gave the same 579 guides after reconnecting every
       pin and after moving the driver, none after clearing the guides
       first, and a whole ``global_route`` on the routed database returned
       in 4 s without routing.
   * - Guides over each detoured net's pins' box on M2 to M7
     - the second route ran 96 minutes at 8 threads without an end (the
       first had taken 14) and was stopped
   * - Guides as a comb (a trunk on M6 or M5 at the pins' median, a branch
       to each pin, a via stack at each pin), in a trial
     - ran 30 minutes at 6 threads without an end, stopped
   * - No ``repair_design`` in the ECO (commit ff5e928), in a trial
     - no net detoured, 732 cells added (489 hold buffers), second route
       converged in 16 minutes at 8 threads (markers 1,117, 257, 210, 55,
       21, 20, 20, 0); final -99.0 ps at SS

The last is the flow now. Its slew misses stay for sign-off's electrical
check. The second route now lists every net whose guides run more than 20
um beyond its pins' box; seen on the database with ``repair_design``, it
lists the 31 nets. The repository's ECO database is that trial's, copied
into the build folder: its scripts are those of commit ff5e928, except that
the second route's script still held the comb step, which drew no net
there.

One point was seen and left alone: in the session that swaps cells,
``eco_hold`` reports a worst slack of -534.3 ps at SS, which a fresh
single-corner session does not see (the clock gate path that it names has
+117 ps there, and the next step's session reads -56.6 ps).

Delay buffers for hold
~~~~~~~~~~~~~~~~~~~~~~

That ECO's final read hold -41.6 ps at FF, and sign-off -42.0 ps at FF and
-20.1 ps at TT on 19 endpoints, which the hold repair had left (RSZ-0064).
Each had at least 239 ps of setup slack at SS, read in a single-corner
session. The ECO therefore has a last step (commit d100a14) in two
single-corner sessions: the slow one extracts the routed database and
writes every data pin's setup slack, the fast one chains BUFx2 ahead of
each pin within the hold margin of 10 ps, one buffer for each 80 ps of
setup slack at most and four at most, and routes the new nets. On ``t8`` it
put 82 buffers on 37 endpoints, and their 119 nets routed to 0 markers
(131, 38, 28, 2, 2, 4, 0) in 15 minutes. It ran as a trial at 6 threads on
this stage's database, whose result was copied into the build folder; the
flow runs it at the stage's thread count.

Final and sign-off
------------------

The final stage extracts the routed top and reads it at both corners:

.. code-block:: text

   report: final cells 95735, flops 6258 (6249 scan), utilization 95.7%, WNS -99.0 ps, TNS -2230.3 ps
   report: final slow setup WNS -99.0 ps, hold WNS 22.1 ps
   report: final fast setup WNS 93.6 ps, hold WNS 5.0 ps

(95,735 cells with the fillers.) The whole sign-off of the top, run with
``--record``:

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        51 of 54 items passed
   PASS  routing      6 of 6 items passed
   OPEN  clocks       29 of 33 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  rtl          3 of 6 items passed
   PASS  drc          3 of 3 items passed, 2195 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN zfe (not signed off): 25 passed; open: rtl, ir, slack, clocks, electrical; not applicable: frozen, antenna, faults, record

A run before the delay buffers gave the same except that hold missed
(-42.0 ps at FF) and that routing and LVS failed only on their stale
pending rows, which were then removed. The misses, each listed in
``signoff/pending``:

* slack: func setup -160.3 ps at SS on ``det_tready`` to
  ``det_tdata[17]_reg`` through five hold buffers (109 endpoints), shift and
  capture -149.0 ps;
* clocks: port skew 43.5 ps against 41.65 ps (16 of 281 port registers),
  clock slew 63.9 ps against 60 ps on 4 pins;
* electrical: 278 pins over the slew limit at SS, the worst a test clock
  gate's scan enable (0.512 ns against 0.32 ns);
* drop at the cue workload (132.63 mW): VDD 2.85%, VSS 3.28% against 2%;
  VSS was 24.27% in ``t6``, before the grid fix of commit 1c50d4b;
* the comparison with the RTL, unchanged from ``t6``.

Worst path
----------

The worst setup path of the flat timing in ``func`` at SS (``make
flat-timing``, shortened; shift and capture miss by -149.0 ps on the same
port):

.. code-block:: text

                 0.0    0.0   clock clk (rise edge)
               508.7  508.7   clock network delay (propagated)
               450.0  958.7 v input external delay
   1.6   17.1    3.5  962.2 v det_tready (in)
   1.3   13.9   32.9  995.1 v hold7830/Y (BUFx2_ASAP7_75t_R)
  11.2   25.1   24.0 1019.1 v input288/Y (BUFx6f_ASAP7_75t_L)
   0.6   12.8   42.4 1061.4 v _36944_/Y (AO21x2_ASAP7_75t_SL)
   2.2   18.9   34.5 1095.9 v hold7988/Y (BUFx2_ASAP7_75t_R)
  33.7   33.2   30.1 1125.9 v place3793/Y (BUFx10_ASAP7_75t_SL)
   0.6   11.2   42.9 1168.9 v hold8165/Y (BUFx2_ASAP7_75t_R)
   0.7   11.2   28.8 1197.7 v hold8116/Y (BUFx2_ASAP7_75t_R)
  12.9   76.1   61.4 1259.0 v hold8115/Y (BUFx2_ASAP7_75t_R)
   6.4   45.7   84.7 1343.7 v _37222_/Y (OA211x2_ASAP7_75t_L)
   3.5   61.0   43.2 1386.9 ^ _37223_/Y (AOI21x1_ASAP7_75t_L)
         61.1    1.6 1388.5 ^ det_tdata[17]_reg/D (SDFHx1_ASAP7_75t_L)
               393.3 1226.3   clock network delay (propagated)
                     -218.3   slack (VIOLATED)

The input's budget counts from the clock's arrival at 508.7 ps, while the
capturing register's clock arrives at 393.3 ps, and five hold buffers (199
ps) sit on the path. Seen, not yet acted on: the detection port's registers
are clocked 115 ps before the arrival that its budget counts from, which
is a likely cause of both the hold buffers and the setup miss; this was
reasoned from the report, not traced further.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - ``t6``
     - ``t8``
   * - Markers after detailed route
     - 3 (kept from the 35th iteration)
     - 0 at the 29th iteration
   * - Sign-off func setup
     - -242 ps (scan input), output -553 ps
     - -160.3 ps (``det_tready``)
   * - Sign-off hold at FF
     - -24.9 ps
     - passes (-42.0 ps before the delay buffers)
   * - Port skew, clock slew at TT
     - 88.7 ps, 97.1 ps
     - 43.5 ps, 63.9 ps
   * - Pins over the slew limit
     - 130
     - 278
   * - Drop at the cue workload, VDD and VSS
     - 2.84%, 24.27%
     - 2.85%, 3.28%
   * - Routing, LVS, DRC
     - 3 shorts, 2 shorts, pass
     - pass, pass, pass
   * - Flat timing of the block, func setup and hold at FF
     - -494.0 ps, -24.9 ps
     - -218.3 ps, +2.9 ps
   * - Whole block's clock insertion and skew (``make targets``)
     - 602.8 ps, 292.6 ps
     - 594.6 ps, 264.7 ps
   * - Cells after the ECO, hold buffers' share of area
     - 29,501, 4.3%
     - 30,950, 5.8%

``make scan-shift-top`` passes on ``t8`` (78 chains, 896 frames), and the
four-state reset simulation passes. What was not done on ``t8``: an ECO
round for the remaining setup and slew misses; the cause of the remaining
drop over the partitions was not traced.
