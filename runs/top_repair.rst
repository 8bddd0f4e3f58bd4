Top repair after global route
=============================

Run ``t6`` rebuilds both levels from the sources on a new machine, at the
RTL of commit 2e7ff7e, and takes the top to GDS with four changes that the
sign-off of ``t5`` called for. The partition came out as in ``s5``: +9.1 ps
setup at SS after its ECO, 26,501 cells, in 25 minutes from synthesis to its
timing views at eight threads. The top's stages ran at twelve threads.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Cause in ``t5``
   * - Repair of slew, load, setup and hold on the global route's wires, in
       the router's incremental mode
     - 349 slew misses and scan port nets 920 ps short at sign-off. The
       placement estimate runs nets straight over the partitions, the router
       round them.
   * - M6 straps offset by 0.3 um
     - The lower M6 pair's VSS strap fell into the partition halo, so the
       central channel had one VSS strap on M6 against two VDD straps.
   * - Free-clock registers split into clusters of at most 20 um, each on
       its own buffer chain
     - One chain's last buffer drove registers far apart (197 ps of clock
       slew at TT).
   * - Partition scan inputs held at 0 in the sign-off's comparisons
     - equiv failed on the 48 pins that the RTL ties low and the flow joins
       to the scan ports.

Global route and repair
-----------------------

The route left no overflow, as in ``t5``, and the repair after it ran
through, where ``t5``'s had stopped on the router's heap underflow
(GRT-0183). No net carried a non-default rule in either run, so the cause of
that stop is not known.

================================  ===============  ===============
Global route, ``t6``              Before repair    After repair
================================  ===============  ===============
Setup WNS at SS                   -55.2 ps         -7.9 ps
Setup TNS at SS                   -2,951.7 ps      -26.3 ps
Hold WNS at SS / FF               +23.6 / -11.0    +26.1 / +10.0
Cells                             29,206           29,501
================================  ===============  ===============

Repair resized 52 cells and added 220 buffers for 122 slew and one
capacitance miss, then 32 buffers and 168 resizes for setup and 44 hold
buffers. The stage took 611 s.

After the tree the free registers formed three clusters (7, 1 and 1
registers). The reset synchronizer's clock pin sees 12.6 ps of slew at SS
with the placement's estimate. The worst clock pins are now elsewhere: a clock
gate that the tree builder had cloned (``clone_1_u_peak.u_best_gate.u_icg``,
an ICGx1 in the column channel at x = 313 um) drives its 20 registers with
no tree below it, 203 ps at SS, and a resizer's buffer on a clock net drives
three clock pins over about 120 um, 205 ps. The ECO sizes up the first and
buffers the second.

Detailed route
--------------

The first detailed route of ``t6`` came down to three shorts at its 35th
iteration, about 90 minutes after it started, and kept them to its 43rd. The
shorts lie at the north-east corner of ``u_partition_5``: two on M2 between
internal nets and ``det_tdata[17]`` and ``det_tdata[19]`` just above the
partition's edge, and one on M6 between a net and the partition's own
obstruction. Its 43rd iteration, a stubborn-tile pass, took 19 minutes
alone, so the run was stopped there, and the top now stops detailed route
after 36 iterations and leaves the markers' nets to the ECO's route.

ECO
---

The ECO started from 3 markers and read -94.2 ps setup at SS and -20.9 ps
hold at FF on the extracted route. The SLVT swaps (305 cells) took setup to
-41.4 ps; the LVT swaps on hold paths (25 cells) left hold at -24.9 ps at FF
with 57 endpoints short. The routed repairs then sized up the cloned clock
gate to ICGx4, buffered two more clock nets, added hold buffers (394 cells
in all) and took the wires off 791 nets, five of them the markers' nets. Two
minutes into its first iteration the detailed route stopped on a pin without
an access point (DRT-1231, the scan enable pin of
``g_column[1].u_column.g_slot[3].stored[57]_reg``, on a net that the ECO had
not touched), so the database with the swaps alone went to GDS, as the script
provides. The flow's last figures there: -41.4 ps setup at SS, -24.9 ps hold
at FF, 29,501 cells (94,776 with fill).

A retry was tried on a copy of the ECO database (five threads, while
sign-off ran): on DRT-1231 it took the wires off the pin's net and ran
detailed route again in the same session. That second route kept all 6,176
markers of the first pass through every iteration, and the script saved the
result. The retry is therefore not used. The ECO's route now keeps its
result only when it ends with no more markers than detailed route left, and
otherwise the database with the swaps alone stays, as in ``t6``. A retry in
a fresh session, from the saved swaps, is not written yet.

Whole sign-off of ``t6``
------------------------

``signoff run signoff/zfe.toml -j 10 --record`` on the routed top. Against
``t5``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``t5``
     - ``t6``
   * - slack, func setup at SS
     - -470 ps (scan_in to a scan input)
     - -242 ps, 60 endpoints
   * - slack, func output setup at SS
     - -920 ps (to scan_out)
     - -553 ps, 60 of 147 outputs
   * - slack, func hold at FF
     - -25.3 ps, 64 endpoints
     - -24.9 ps, 50 endpoints
   * - slack, shift at SS
     - -32.7 ps setup, -7.9 ps hold
     - -4.1 ps setup, -26.2 ps hold (scan_in[59])
   * - clocks, port skew at SS
     - 89 ps, 17 of 275 registers
     - 88.7 ps, 21 of 275
   * - clocks, clock pin slew at TT
     - 197 ps, 50 pins (free-clock registers)
     - 97.1 ps, 43 pins (the cloned gate's registers)
   * - electrical, slew at SS
     - 349 pins, worst 1.571 ns
     - 130 pins, worst 0.609 ns (the SE pin of phase gate C)
   * - electrical, port buffers
     - not among its failures
     - 59 scan ports meet logic directly
   * - ir at the cue workload
     - VDD 2.84%, VSS 24.45%
     - VDD 2.84%, VSS 24.27% (a later run of power and ir)
   * - equiv
     - 48 partition scan inputs differ
     - passes
   * - gatesim
     - shift run fails on the final netlist
     - every run passes
   * - routing, lvs
     - pass
     - three shorts (two in lvs)

The verdict was SIGNOFF FAIL with 20 checks passed. equiv, gatesim and
record failed only on their stale pending rows, which are removed. levels
failed because the rebuilt partition's GDS had not yet been judged by a run
of its own in this build, and power counted each partition at 0 mW for the
same reason (10.39 mW in all). ``signoff run signoff/zfe_partition.toml`` on
the rebuilt partition then gave SIGNOFF PASS (28 passed, record within 2% of
the partition's row), and a run of power, ir and levels at the top passed
levels and power (132.15 mW) and read the drops in the table. drc passed on
its 260 windows. The run's figures in ``runs/signoff.csv`` were not kept,
because of the partition's missing power.

The shift workload now runs on the routed top: 130.84 mW, VDD 2.85% and
VSS 16.14% (at ``free_clock_2_1``, also in the channel's first row). The
command counts each partition there at its cue power, so the figure is high.

The project's scripts on ``t6``: ``make chain-maps`` gives the chains of
``t5`` again, and ``make scan-shift-top`` passes. ``make flat-timing``
fails in the six block sessions (func setup -494.0 ps at SS and -279.5 ps at
FF, hold -24.9 ps at FF in every mode, shift and capture setup -4.1 ps at
SS), against -862.4 ps func setup in ``t5``. ``make targets`` gives the whole
block 602.8 ps of insertion and 292.6 ps of skew at SS, 418.0 ps and
208.1 ps at FF, SLVT 10.4% and hold buffers 4.3% at the top. Its drop
script had refused a report whose ir check was open (pending) rather than
failed; it now accepts one.

Causes found
------------

* The VSS drop is a grid fault, not a workload. The central channel's first
  and last rows have VSS rails on the partition halo's edge, where the core
  grid's M5 straps end, so pdngen put no via stacks on those two rails. Their
  cells' ground then runs along M1 and M2 to the nearest column channel, up
  to about 75 um away; the peak sits at x = 238 um, between two column
  channels. A power stage with the core grid half a halo from the
  partitions puts 114 VSS stacks on the channel's rails in a 30 um window
  against 102 (VDD 108 both times). The change is committed (1c50d4b) and
  has not been taken through placement and routing.
* The scan ports lost their buffers: the placement buffers every port
  before it stitches the chains, and a scan input or output that synthesis
  had left unconnected is then joined straight to a partition pin or a scan
  input. A trial of ``buffer_ports`` on the placed top buffered them but
  also put a second buffer on every output that had one, so the fix belongs
  in the stitch, and is not made yet.
* The worst setup paths at the ports start at scan inputs and end at scan
  outputs, whose chains begin and end on registers far from their ports
  (``scan_in[69]`` to ``column_data[97]_reg``, ``u_cube_port.bus_select[5]_reg``
  to ``scan_out[71]``); the repair after global route halved them but cannot
  close a wire of several hundred um within the port budgets. The chains
  need to start and end near their ports.
* The worst flow path runs from ``det_tready`` to the detection FIFO's
  output registers, which see the clock at 375 ps against the mean of
  531 ps that the port budgets count from. The same early branch shows as
  port skew.
