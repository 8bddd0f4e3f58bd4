Scan ports, port registers and the second ECO route (run t7)
==============================================================

Run ``t7`` takes the causes found in run ``t6`` into the flow and rebuilds
the partition and the top from synthesis. The RTL is that of commit
2e7ff7e; the flow is that of commits 182de53 to 2ac5f39. The partition
went to GDS and signed off again. The top reached global route with its
timing nearly met, and its detailed route was stopped because it did not
converge, so the top's GDS and whole sign-off in the repository are still
those of run ``t6``.

Partition
---------

The partition was rebuilt with the new chain ends and scan budget.

.. code-block:: text

   report: eco slow setup WNS 8.8 ps, hold WNS 31.2 ps
   report: eco fast setup WNS 145.0 ps, hold WNS 9.4 ps
   SIGNOFF PASS zfe_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its sign-off figures: setup +8.84 ps at SS, hold +9.44 ps at FF, 26,575
cells placed, 20.33 mW at the cue workload with a drop of 0.221%, and
4.56 mW at continuous shift with a drop of 0.051%. ``make
scan-shift-partition`` passes (8 chains of 205 and 206 flops, 876 frames),
and every chain now begins and ends on a flop beside its pins.

Scan port paths
---------------

Sign-off times the scan ports in ``func`` at half a ``clk`` period, the
default budget, because the last flop of a chain drives ``scan_out`` in
every mode. The flow's own SDC gave them the shift mode's figure only, which
on ``clk`` is a negative outside delay, so no repair ever saw these paths,
and run ``t6`` ended 553 ps short at ``scan_out[71]``. The flat timing of
``t6`` showed the rest of the cause:

.. code-block:: text

     85.0  467.2   87.9 1062.3 ^ hold5973/Y (BUFx3_ASAP7_75t_R)
      8.2   86.3  497.2 1559.5 ^ u_partition_4/hold3532/Y (BUFx2_ASAP7_75t_R)
   ...
     87.3  518.0   81.6  856.3 ^ u_partition_4/_47608_/Y (BUFx2_ASAP7_75t_L)
          1630.9  536.4 1392.7 ^ scan_out[39] (out)

A scan port's net runs from the south edge across a partition row to a
partition pin or a chain end, 76 to 87 fF in the extraction, and a hold
buffer or a partition's port buffer drove it. Inside the partition the
chains began and ended wherever the serpentine did, so up to 300 ps of the
budget went inside it.

The flow now does the following.

* The partition's chains start and end on the free flops nearest their
  pins, and its scan ports get 70% of the period outside, because the top's
  own half period and its wire across a row lie between the partition pin and
  the chip's pin.
* The top's chains start and end on their group's flops nearest their pins,
  and the pins then move along the south edge under the chain ends.
* Every scan port gets a buffer at its pin and one beside the far end of its
  net. The long span between them is marked do-not-touch: in a first try,
  hold repair after the tree put a BUFx2 at its head, which drove 21.6 fF
  and left ``u_partition_5/scan_in[4]`` 98 ps short.
* The flow's SDC times the test ports on ``clk`` at half the period.

Port registers
--------------

The tree step now delays the clock of port registers that lie more than
15 ps ahead of the mean arrival, through up to eight buffers on a leaf net
of their own. In ``t7`` 82 of 278 port registers were early, on 14 leaf
nets. A clock gate that the tree builder clones is sized up to ICGx4,
because it gets no tree below it.

Second ECO route
----------------

When the ECO's detailed route stops on a pin without access point, as in
``t6`` (DRT-1231), the repaired database is kept and a third session takes
the wires off the touched nets and the nets of those pins, and routes again
under the same marker rule. A trial on ``t6``'s ECO database with the one
net of DRT-1231 cleared ended with the same 3 markers as detailed route,
after 85 minutes at three threads.

Comparison with the RTL
-----------------------

The ``rtl`` check of ``t6`` failed because synthesis merges registers that
the RTL writes as copies: the reset stage of each unit and partition, the
three port gates, each column's copy of the cue broadcast, the issue
window's first stages and a sign bit of the angle zoom. The check pairs
registers by name, and the merged copies found no partner, nor did the
logic that they feed. Keeping them (101 more flops) made the check pass on
an unplaced database of the new netlist. Taken through the layout, however,
global placement split column 0's magnitude unit between the west edge
channel and column channel 0, 150 um apart:

.. code-block:: text

   report: place cells 25955, flops 6359 (6348 scan), utilization 86.6%, WNS -114.8 ps
   report: cts slow setup WNS -218.0 ps, hold WNS 10.3 ps
   [ERROR GRT-0183] Net net3057: heap underflow during 3D maze routing.

The change was reverted for this run, so the ``rtl`` check still fails.
The merged port gate also costs timing: one register gates the cube, cue
and detection ports, and ``det_tvalid`` missed its budget by 100.6 ps after
the repair at global route, over 218 ps of wire from the west edge.

Detailed route
--------------

Detailed route ran at twelve threads from the global route of the table
below and stalled near 100 markers, where run ``t6``'s report after 16
iterations listed 8:

.. code-block:: text

   iteration   0      1     2     3     4    5    6    7    8    9   10   11   12   13   14   15
   markers 21295   6874  5857  1713  1115  828  580  488  351  295  234  189  150  112  104  103

Each iteration from the tenth on took 4 to 8 minutes, so the 36 iterations
would have ended near two hours in. The run was stopped after 82 minutes.
The report of iteration 8 puts 343 of its 351 markers in the central
channel's southern rows (y = 120 to 140 um), in three clusters at x = 100
to 120, 240 to 280 and 440 to 470 um, mostly on M2 to M4 and on ordinary
logic nets; 24 name a scan port's span. Two changes of this run add cells or
vias there and were not separated: the scan ports' far buffers beside the
south row's pins, and the core grid that now ends half a halo from the
partitions (commit 1c50d4b), which puts more VSS via stacks on the
channel's edge rows.

A trial then placed the top without the far buffers beside partition pins
(60 of the 156 spans kept far buffers) and routed it from its unrepaired
global route, since the repair after global route stopped there on another
router fault (``GRT-0229``, a vertical edge usage of 65534 against 3400).
It converged no better: 20,652, 7,212, 6,608, 2,507, 1,545, 1,264, 983 and
908 markers in iterations 0 to 7, against 488 for ``t7`` at iteration 7, and
was stopped. The two runs differ in more than the buffers (the trial's
setup was -161.1 ps after the tree, because hold repair buffered the spans
that were no longer kept, and it had no repair after global route), so the
trial clears neither candidate, and the cause of the stall stays open.

The congestion map of ``t7``'s global route
(``doc/images/zfe_t7_groute_congestion.png``) shows the central channel
near full along its whole length, as in ``t6``, with no overflow.

Repair after global route
-------------------------

The repair after global route stopped on a router fault in three of the
five top runs of this session, each time leaving the unrepaired database:

.. code-block:: text

   [ERROR GRT-0183] Net net3057: heap underflow during 3D maze routing.
   [ERROR GRT-0183] Net u_test_clock.enable_c: heap underflow during 3D maze routing.

The first came with the register copies kept, the second in a trial with
only the three port gates kept (placed WNS -28.3 ps, -50.8 ps after the
tree), and a third, ``GRT-0229``, in the trial without far buffers described
above. Neither net of the first two has a non-default rule. Where the repair ran, it left
setup worse than it found it: in ``t7`` -103.4 ps before and -133.8 ps
after, the worst at ``scan_out[25]``, whose span reads 50.3 fF and 239 ps
once the port buffer was sized up, and in a first trial with the old
partition -98.1 ps and -127.1 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage (SS unless named)
     - ``t6``
     - ``t7``
   * - Placed WNS
     - n/a
     - -12.7 ps
   * - After the tree, setup and hold (FF)
     - n/a
     - +5.5 ps, +9.9 ps
   * - Global route, before and after its repair
     - -55.2 ps, -7.9 ps
     - -103.4 ps, -133.8 ps (hold at FF -32.9 ps to -3.3 ps)
   * - Global route overflow
     - 0
     - 0
   * - Cells after global route
     - 29,501
     - 30,136
   * - Markers in detailed route
     - 8 after 16 iterations, 3 after 36
     - 103 after 16 iterations (stopped)
   * - Chains at the top (global route)
     - 78 of 205 to 211 flops
     - 78 of 205 to 211 flops

Not run on ``t7``: the top's ECO, GDS, whole sign-off, flat timing and the
target scripts. What was not checked in this run: whether the port clock
delays hold after routing, and whether the long spans route on M7 as the
timing assumed (their global-route guides run 110 to 170 um on M6 beside
128 to 135 um on M7).
