Honeyeater-ZFE integration notes
================================

Honeyeater-ZFE is delivered as one hard block, 473.04 x 261.36 um as built
(run ``t10``), with six hardened partitions of 142.128 x 118.8 um in two
rows of three. It takes the long-range cube from the range FFT and cues from
the short-range chain on its west edge, and returns detections to the
tracker's DMA on its east edge. The clock, the reset and the test ports are
on the south edge. The block routes its signals on M1 to M7 and its supply on
M8 and M9, with bumps above it. You place it with the west edge toward the
range FFT and the east edge toward the DMA, because the stream budgets below
assume short wires on those sides.

The formats, packet rules and outcomes at the ports are given in the
Honeyeater-ZFE interface, and the sizes and margins in the Honeyeater-ZFE
specification. This page covers what the SoC must provide and what it
receives. The figures of the routed block are generated into two pages of
their own, the Timing summary and the Static drop summary, by ``make
reports``.

Pins by edge
------------

Every signal pin lies on one edge, as the specification's Die section plans
it. The table gives the routed top of run ``t10``, with positions measured
from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span
   * - West
     - ``cube_*``, ``cue_*``
     - 149
     - M4
     - y from 88.0 to 173.3 um
   * - East
     - ``det_*``
     - 67
     - M4
     - y from 111.7 to 149.7 um
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_frame``,
       ``scan_in[77:0]``, ``scan_out[77:0]``
     - 161
     - M5
     - x from 90.8 to 420.3 um, the five control pins at 235.4 to 237.7 um
   * - Top face
     - ``VDD``, ``VSS``
     - 2
     - M9
     - bump pads, see Power and bumps

The scan pins stand under the ends of their chains, so their order along the
south edge follows the floorplan rather than the bit number. Take their
positions from the LEF view.

Clocks and modes
----------------

The block has one clock input, ``clk``, which must run at 1.2 GHz (833 ps) in
every mode. It has no asynchronous clock and no other clock input. In the
test modes the block divides ``clk`` by six itself, so the SoC never supplies
a scan clock. ``test_mode`` selects the mode and is static, and ``scan_en``
chooses between shift and capture frame by frame.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks as seen at the ports
   * - ``func``
     - 0
     - 0
     - ``clk`` times every port.
   * - ``shift``
     - 1
     - 1
     - Three scan clocks of 200 MHz (4,998 ps), one a phase group, rising
       0, 833 and 1,667 ps after the ``clk`` edge at which ``scan_frame``
       rises. The scan ports of each group are timed against its own clock.
   * - ``capture``
     - 1
     - 0
     - The three scan clocks rise together, at that ``clk`` edge.

The stream ports stay timed on ``clk`` in every mode, and are closed while
``test_mode`` is 1. The partitions of group A are ``u_partition_0`` and
``u_partition_3``, of group B ``u_partition_1`` and ``u_partition_4``, and
of group C ``u_partition_2`` and ``u_partition_5``. The top's own chains are
shared equally among the groups (interface, section Test).

The port budgets count from the mean clock arrival at the block's port
registers, not from the ``clk`` pin. Balance the SoC's clock so that the port
registers of the neighbouring blocks see the same arrival as the block's own
port registers, and the stream budgets then hold without skew tuning at
either side. The arrival at the port registers and the block's insertion
delay are given by the block's Liberty view. They depend on the top's clock
tree, so take them from the view of the release rather than from an earlier
run. The specification sets at most 595 ps of insertion and 100 ps of skew
(section Clock insertion).

Reset
-----

``rst_n`` is low active and asynchronous, and is synchronized inside the
block, so you can assert and release it at any time. Hold it low for at
least 16 cycles of a running ``clk``, in every mode. Within that time every
register reaches its reset state, while the SRAMs keep their contents. The
interface (section Reset) gives the full behaviour.

.. list-table:: Port behaviour around a reset
   :header-rows: 1

   * - Time
     - Ports
   * - First or second rising edge of ``clk`` after ``rst_n`` falls
     - ``cube_tready``, ``cue_tready`` and ``det_tvalid`` go to 0. A transfer
       that completed before this edge is lost with the rest of the state.
   * - While the logic behind a port is in reset
     - These three stay at 0. They are driven by registers on ``clk`` and never
       change between clock edges.
   * - After the fifth rising edge after ``rst_n`` rises (the sixth when
       ``rst_n`` rises within the synchronizer's setup window)
     - ``cube_tready`` and ``cue_tready`` rise. A transfer in their first cycle
       at 1 is taken.

After a reset the block holds no frame. Beats are discarded until a beat with
the frame start mark, and cues wait until that frame's last beat has been
written. The SoC must therefore send a whole frame after every reset before it
can expect detections. The cue queue, the detection FIFO, the duplicate
history and the configuration registers are cleared, so the SoC must also
resend its configuration packet if it used values other than the reset values.

In the test modes ``test_mode`` holds the units' own reset inactive, so a
reset there reaches only the flops on the free clock, the reset synchronizer
and the test clock controller. The controller's counter is held in state 0,
and ``scan_frame`` is 1 while ``rst_n`` is low.

Streams and port budgets
------------------------

All three streams are AXI4-Stream on ``clk``. Every stream port is registered
next to its pin, so no output depends combinationally on an input. The budget
is the part of the cycle that the SoC may use outside the block, counted from
the mean clock arrival at the port registers. For an input it is the latest
arrival after the clock edge, and for an output it is the time that the SoC
needs from the pin to its own register. Hold is checked against an outside
delay of 0 ps on every port except ``rst_n``. The stream budgets apply in
every mode, and the specification derives them (section Stream ports).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Peer
     - Budget outside the block
   * - ``cube_tdata[63:0]``, ``cube_tdest[3:0]``, ``cube_tuser[10:0]``,
       ``cube_tlast``, ``cube_tvalid`` in, ``cube_tready`` out
     - west
     - range FFT
     - 330 ps
   * - ``cue_tdata[63:0]``, ``cue_tlast``, ``cue_tvalid`` in, ``cue_tready`` out
     - west
     - short-range chain
     - 375 ps
   * - ``det_tdata[63:0]``, ``det_tlast``, ``det_tvalid`` out, ``det_tready`` in
     - east
     - tracker DMA
     - 450 ps
   * - ``scan_in``, ``scan_out``
     - south
     - tester or test access logic
     - 40% of the 4,998 ps test frame (1,999 ps) against the bit's phase
       clock, in ``shift`` and ``capture``
   * - ``scan_en``, ``test_mode``
     - south
     - tester or test access logic
     - 1,999 ps against the clock of group A
   * - ``scan_frame``
     - south
     - tester or test access logic
     - half a ``clk`` period (416.5 ps)
   * - ``rst_n``
     - south
     - reset controller
     - one ``clk`` period to the synchronizer, with no hold requirement

A frame is 12,288 beats, and ``cube_tuser[10]`` must be 1 on its first beat
and ``cube_tlast`` on its last. With no cue waiting, the block takes one beat a
cycle, so a frame takes 10.24 us. A cue takes ``8192/LANES`` cycles, 1,638
cycles (1.37 us) at the built five lanes, and each cue gives at most one
detection. The range FFT must be able to hold its output while
``cube_tready`` is 0, which can last several cue times when cues are queued.
``det_tready`` may be held at 0 for any time without loss, but the block then
stops taking cues.

Sign-off of run ``s9`` misses the port budgets in ``func`` for hold at FF,
the worst from ``cube_tvalid`` into ``u_cube_port.main_valid_reg``
(-15.3 ps), and in ``shift`` and ``capture`` on the same path by 26.1 ps: in
those modes only the free-clock registers stay on ``clk``, so the budgets
count from their arrival, which comes ahead of the port registers' (design
review, row C6). Sign-off's port skew check, which holds every port register
within 41.65 ps of the mean arrival, is missed by 25.4 ps at SS on 2 of 251
port registers (``u_cube_port.ready_reg_reg`` at 473.6 ps against the mean
of 406.7 ps), so the budgets of those registers' ports can be short by that
much. Run ``t10`` met every budget, with a port skew miss of 1.1 ps.

Test
----

The scan protocol is set out in the interface (section Test) and timed in
the specification (section Scan ports). Connect each ``scan_in`` and
``scan_out`` bit to a tester channel or to the SoC's test access logic. There
are 78 chains, 48 through the partitions and 30 of the top's own flops.

The test clock controller counts six ``clk`` cycles a test frame, from state
0 to 5, and ``scan_frame`` is 1 in state 0. The rising ``clk`` edge at which
``scan_frame`` rises is time 0 of the frame, and every scan port is timed
from it.

.. list-table:: Scan port windows in a test frame
   :header-rows: 1

   * - Phase group
     - Scan clock rises in ``shift``
     - ``scan_in`` may change
     - ``scan_out`` valid
     - ``scan_en`` may change
   * - A
     - 0 ps
     - 0 to 2,000 ps
     - 3,000 to 5,000 ps
     - 0 to 2,000 ps
   * - B
     - 833 ps
     - 833 to 2,833 ps
     - 3,833 to 5,833 ps
     - 0 to 2,000 ps
   * - C
     - 1,667 ps
     - 1,667 to 3,667 ps
     - 4,667 to 6,667 ps
     - 0 to 2,000 ps

``scan_en`` is one port for all three groups. The controller samples it at
the edge that ends state 3 and applies it at the edge that ends state 4, so a
value driven in frame ``k`` governs the pulses of frame ``k+1``, and every
chain changes between shift and capture at the same frame boundary. A scan
test runs as follows.

#. With ``clk`` running, set ``test_mode`` and ``scan_en`` to 1 and hold
   ``rst_n`` low for at least 16 cycles, then release it.
#. Find the next rising edge of ``scan_frame`` and take it as time 0.
#. Shift for 211 frames, the longest chain, which is 1.05 us. In each frame
   drive each ``scan_in`` bit and sample each ``scan_out`` bit in the windows
   of its phase group.
#. Drive ``scan_en`` to 0 in frame ``k`` and back to 1 in frame ``k+1``.
   Frame ``k+1`` then captures, with all three groups clocked together at
   its time 0, and shifting resumes in frame ``k+2``.
#. Shift again to unload the response while the next pattern is loaded.
#. Leave test mode as the interface's Test section gives, with ``test_mode``
   falling while ``rst_n`` is low.

A chain shifts at its group's next scan clock edge, so ``scan_out`` of a
group B or C chain stays valid into the next frame, as the table shows. The
scan shift simulation of each level's netlist (``make scan-shift-partition``
and ``make scan-shift-top``) runs this protocol, with capture frames, through
every chain.

Chain map
~~~~~~~~~

The chain maps ``doc/scan_chains_zfe.tsv`` (the whole block) and
``doc/scan_chains_zfe_partition.tsv`` (one partition) list each chain with
its ``scan_in`` and ``scan_out`` bit, phase group, length, number of
inversions, and first and last flop. The block's map names a partition's
flops under its instance. Each map ends with the flops on each shift edge.
``make chain-maps`` traces them from the routed databases with
``scripts/chain_map.tcl``, and the maps of this release come from run
``s9``, whose maps equal those of runs ``p5`` and ``t11``.

.. list-table:: Shift edges of the whole block (run ``s9``)
   :header-rows: 1

   * - Phase group
     - Chains
     - Flops
     - Share of the scanned flops
   * - A
     - 26
     - 5,362
     - 33.3%
   * - B
     - 26
     - 5,354
     - 33.2%
   * - C
     - 26
     - 5,388
     - 33.5%

The chains hold 205 to 211 flops, against the specification's limits of 250
flops, 10% spread and 40% of the flops on one shift edge. Every scan flop
shifts out through its inverting ``QN``, so a chain with an odd inversion
count returns its data inverted, and the tester must allow for it.

No chain crosses between phase groups, so no chain has a lockup latch. The
chain map script traces each chain from its ``scan_out`` back to its
``scan_in`` and fails when a chain holds flops of two phase groups, or
reaches any cell other than a buffer or an inverter between two flops, so a
map that is written holds no crossing. Hold between the groups' flops is
checked by sign-off in ``shift`` on the routed top, where the three scan
clocks are 833 ps apart.

Power and bumps
---------------

The block has one supply, VDD and VSS at 0.7 V. Its M8 and M9 straps are fed
from bumps on a 50 um grid, starting 25 um from the die's lower left corner,
with 16 um pads. VDD and VSS alternate in a checkerboard, and each bump feeds
the M9 straps of its rail under its pad. Align the SoC's bump grid with the
block's, and route no SoC signal over the block, since M1 to M9 are all in
use there.

.. list-table:: Bump map (x and y of the pad centres in um, north at the top)
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 25
     - 75
     - 125
     - 175
     - 225
     - 275
     - 325
     - 375
     - 425
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

This gives 23 VDD and 22 VSS bumps. ``signoff/zfe.power.toml`` holds the feed
points that sign-off's drop analysis uses, and ``make check-bumps`` compares
it with the routed top.

The static drop may reach 3% on each rail at 1.25 times the power of each of
two workloads, back-to-back cues in all partitions and continuous shift with
random data. It is shared between the levels, because their drops add along
the supply path (specification, section Power grid and static IR drop). The
drop in the package and above the bumps is not included.

.. list-table:: Drop shares at 1.25 times each workload's power (run ``s9``)
   :header-rows: 1

   * - Level
     - Limit
     - Cues
     - Shift
   * - Partition
     - 0.5%
     - 0.276%
     - 0.063%
   * - Top, counted from the bumps
     - 2.5%
     - 1.682%
     - 1.680%
   * - Whole block, the sum of both
     - 3.0%
     - 1.958%
     - 1.743%

At its own power the block takes 133.4 mW with back-to-back cues (sign-off
run ``s9``, typical corner). The top's analysis of the shift workload counts
each partition at its cue power, so its 131.1 mW and its drop are upper
bounds. With the partitions at their own shift power of 4.56 mW the block
takes about 36 mW in shift. The Static drop summary gives each rail, the
worst instances and the drop maps. Every SRAM figure rests on the macro's
abstract model and is an estimate.

Hand-off views
--------------

You gather the hand-off views from the final databases of both levels, and
name the runs that built them as the table of runs does::

    make handoff HANDOFF_PARTITION_RUN=s9 HANDOFF_TOP_RUN=s9

They go to ``build/handoff/zfe/`` and ``build/handoff/zfe_partition/``, or
under the folder that you set in ``HANDOFF_OUT``. The target reads the
databases, the partition's abstract views and the sign-off results as they
stand and rebuilds none of them. It fails and names every view that it could
not write when a database is missing, when a copied view is older than its
database, or when sign-off timed another database or other mode constraints
than the checkout holds. ``make signoff`` runs it last, also after a failed
check. The files of the top are listed below, and the partition's have the
same names with ``zfe_partition``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``zfe.gds``
     - Layout with the six partitions' layouts merged in. The SRAM cells are
       empty, because the kit has no SRAM layout.
   * - ``zfe.lef``
     - Abstract: outline, signal pins, VDD and VSS, and blockages on every
       layer.
   * - ``zfe_slow.lib``, ``zfe_typical.lib``, ``zfe_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF, each written in a
       session of its own with the partition's model of the same corner.
   * - ``zfe.synth.v``
     - Netlist after synthesis, before scan insertion and the clock tree.
   * - ``zfe.v``
     - Final netlist with scan chains, clock tree, fill, taps and decaps.
   * - ``zfe.logic.v``
     - Final netlist without the cells that have only supply pins (fill, taps
       and decaps).
   * - ``zfe_slow.spef``, ``zfe_typical.spef``, ``zfe_fast.spef``
     - Parasitics that sign-off extracted at SS, TT and FF. The kit has one
       set of extraction rules, so the three files are equal.
   * - ``sdc/zfe_func.sdc``, ``sdc/zfe_shift.sdc``, ``sdc/zfe_capture.sdc``,
       ``sdc/zfe_ports.sdc``
     - Constraints of each mode as sign-off reads them, and the port file that
       each of them sources.
   * - ``sdc/zfe_MODE_CORNER.effective.sdc``
     - The same constraints as sign-off's timer held them in each mode at
       each corner, with the reference pins of the port budgets resolved.
   * - ``sdc/zfe_views.sdc``
     - Flow constraints without input driving cells, from which the timing
       models are written.
   * - ``zfe.chains.tsv``
     - Scan chain map, as described under Chain map above.
   * - ``SIGNOFF.txt``
     - Sign-off's verdict on the database that the views come from, and
       whether the level is signed off. The target fails when sign-off's
       report gives no verdict on that database.
   * - ``MANIFEST.tsv``
     - Each file with its content, source, commit, run and SHA-256. The
       commit is that of the checkout that ran the target, marked ``-dirty``
       when tracked files differ from it, and the run names the databases.

The mode constraints source the port budget procedures of the installed
sign-off (``/opt/signoff/sdc.tcl``), which are not copied. Away from this
machine you read the effective files instead. These give times in ns,
capacitance in fF and resistance in kohm without a ``set_units`` line, so
enter ``set_cmd_units -time ns -capacitance fF -resistance kohm`` before you
read one.

Note that in the kit's stock SEQ Liberty the clock arc of an ICG depends on
its enable. The case analysis of the mode constraints then stops the clock at
the test clock controller's gates, and 13,364 endpoints of the top go
untimed in ``func``. Sign-off times with copies of those libraries in which
that condition is removed. Read that way, the top's views (``zfe.logic.v``,
``zfe_slow.spef``, ``zfe_func_slow.effective.sdc`` and the partition's
``zfe_partition_slow.lib``) give the sign-off's ``func`` slack at SS exactly,
-77.5 ps for setup and +20.8 ps for hold (run ``t10``).

The SRAM macros have only a typical timing view, so their delays carry a 10%
derate, and the SRAM figures in the timing and power views are estimates.

Known limits
------------

The specification's Known limits section lists the cases that the block does
not correct. Two of them affect the SoC directly. The cube holds one frame, so
frames wait for cues and cues for frames, and the range FFT must buffer while
``cube_tready`` is 0. After a reset a cue waits until a complete frame has
arrived, so the SoC must send one.

The block is not signed off. The partition passes its sign-off (run ``s9``,
as ``p5``). The top's sign-off of run ``s9``, the release run, and the
project's own scripts miss the items below, each of which stands in
``signoff/pending``; the release notes give the best figure of each and its
cause. The Timing summary gives every mode and corner.

* Setup in ``func`` at SS misses by 44.4 ps on 10 endpoints, the worst from
  ``threshold[4]_reg`` into the angle zoom's ``report_reg``, and hold at FF
  by 15.3 ps on 9 endpoints. In ``shift`` and ``capture``, setup misses by
  10.8 ps (the test clock controller's ``shift_applied`` into the column
  gates' scan enables) and hold at FF by 26.1 ps on 9, as given above.
* The whole block's clock skew is 116.4 ps at SS against 100 ps
  (``make targets``; 93.2 ps at FF passes), and sign-off's port skew misses
  as given above.
* 71 pins exceed the slew limit at SS, and 23 register clock pins exceed
  60 ps at TT.
* Flat timing of the whole block (``make flat-timing``) fails in the block
  sessions of every mode; every partition session passes.
