Honeyeater-ZFE specification
============================

Honeyeater-ZFE is the zoom fusion engine of a front radar SoC. A short-range
hit arrives as a cue. The engine reads a window of four range gates from the
buffered long-range cube, evaluates 16 Doppler bins for each gate with a
chirp-z zoom, sums the twelve virtual channels noncoherently, finds the peak,
zooms in angle on it, and drops the result if it matches a recent short-range
hit. The ports, formats and arithmetic are given in the interface page. This
page describes how the engine is built.

The design is implemented in ASAP7 at 1.2 GHz as six identical hardened
partitions (``zfe_partition``, instances ``u_partition_0`` to
``u_partition_5``) under one top (``zfe``). Partition ``p`` owns virtual
channels ``2p`` and ``2p+1`` and sits in column ``p mod 3`` and row ``p / 3``
(row 0 is north).

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``LANES``
     - 5
     - Multiply-accumulate lanes a partition, accepted range 2 to 6.
   * - ``PART_CHAINS``
     - 8
     - Scan chains a partition.
   * - ``TOP_CHAINS``
     - 30
     - Scan chains of the top's own flops, a third in each phase group.
   * - ``SCAN_PORTS``
     - 78
     - ``6 PART_CHAINS + TOP_CHAINS``.

All of them live in ``zfe_pkg``. No instance overrides them. ``LANES`` is 5
because five lanes bring a partition nearest its estimate of 24,000 cells.

Cells by level
~~~~~~~~~~~~~~

The requirements estimate 24,000 cells for a partition and 15,000 for the
top's own logic, about 159,000 for the block. The table gives the block as
built. Placed counts are standard cells without fill, decap and tap cells,
as sign-off counts them.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Synthesis
     - Placed
   * - Partition
     - 24,000
     - 24,930
     - 26,575 (run ``p5``)
   * - Top's own logic
     - 15,000
     - 24,906
     - 30,508 (run ``t10``)
   * - Block, six partitions and the top
     - about 159,000
     - 174,486
     - 189,958, and 48 SRAMs

The block places 30,958 cells, or 19%, more than the estimate, in two nearly
equal parts. Synthesis gives 15,486 of them. The top's own logic is 9,906
cells above its estimate (see below), and each partition 930 above, because
lanes come whole and five is the nearest count. Implementation adds the other
15,472, which the estimates left out. Placement removes the synthesis buffers
and ties, and placement, the clock trees, repair and hold fixing then add
7,132 cells at the top and 3,440 in each partition, so the placed levels hold
5,602 and 1,645 cells more than their netlists. Of the block's placed cells,
11,429 are repair buffers and 10,907 hold and delay buffers.

Size of the top
~~~~~~~~~~~~~~~

The plan gave the top's own logic 15,000 cells with 2,500 flops. It
synthesizes to 24,906 cells with 6,258 flops (23,376 cells without buffers
and ties, the figure that sign-off's size check reads), and run ``t10``
places 30,508 cells of 4,698 um². The gated register banks listed under
Clocks, test and reset hold 4,747 flops on their own, nearly twice the
planned count.

.. list-table:: Cells of the top by unit (netlist of run ``t10``)
   :header-rows: 1

   * - Unit
     - Cells at synthesis
     - Flops
     - Cells placed (run ``t10``)
   * - ``u_cube_port``
     - 740
     - 329
     - 736
   * - ``u_cue_decoder``
     - 395
     - 121
     - 373
   * - ``u_cue_queue``
     - 2,618
     - 854
     - 2,456
   * - ``u_cue_issue``
     - 616
     - 224
     - 595
   * - ``g_column[0].u_column``
     - 3,767
     - 877
     - 3,322
   * - ``g_column[1].u_column``
     - 3,357
     - 831
     - 3,239
   * - ``g_column[2].u_column``
     - 3,409
     - 850
     - 3,292
   * - ``u_peak``
     - 130
     - 32
     - 129
   * - ``u_angle_zoom``
     - 6,418
     - 1,100
     - 6,081
   * - ``u_dup_filter``
     - 2,279
     - 661
     - 2,152
   * - ``u_det_fifo``
     - 734
     - 264
     - 685
   * - ``u_config``
     - 276
     - 104
     - 261
   * - ``u_test_clock``
     - 38
     - 6
     - 36
   * - ``u_reset``
     - 50
     - 5
     - 19
   * - Tie and buffers of ``scan_out``, tied low before scan insertion
     - 79
     -
     - 0
   * - Clock tree buffers and the cloned gate
     -
     -
     - 1,090
   * - ECO clock slew buffers
     -
     -
     - 3
   * - Repair buffers (placement, after the tree, after global route)
     -
     -
     - 2,063
   * - Hold buffers (after the tree, after global route, ECO)
     -
     -
     - 3,308
   * - ECO delay buffers for hold
     -
     -
     - 93
   * - Port buffers
     -
     -
     - 219
   * - Scan port buffers
     -
     -
     - 342
   * - Tie cells
     -
     -
     - 14
   * - Total
     - 24,906
     - 6,258
     - 30,508

Flops (``DFF`` and ``SDF`` cells) and clock gates are counted by instance
name, which synthesis takes from the register. A flop that drives a unit's
output port takes the name of the top-level net (``threshold``,
``column_data``) and counts with the unit that drives that net. The other
cells of the flattened netlist have generated names. Each goes to the unit
whose registers alone drive it, and otherwise to the unit whose registers,
gates or output ports it drives, the one that also drives it where there are
several. A placed cell keeps its synthesis name. Placement removes the 1,528
synthesis buffers and the two ties, and every cell added after that is counted
by the name prefix that its step gives it (``clkbuf``, ``hold``,
``eco_delay`` and so on).

The large units are the size of their register banks and datapaths:

* The angle zoom keeps its own copy of the twelve 30-bit peak values (360
  flops) with the peak's tags, its phase, accumulators and result. Its logic
  selects one value of twelve, looks up the twiddle, forms a 16 by 9 bit
  product in four parts, accumulates two 30-bit sums, and takes and compares
  their magnitude.
* A column stores four cells of 120 bits (480 flops) and its held copy of the
  peak's values (120). Its logic is the slot selection, the magnitude unit
  and the 20-bit adder of the partial sum.
* The cue queue holds eight entries of 105 bits, a configuration packet's 104
  bits and the cue mark (840 flops), because cues and configuration packets
  share it to keep their order. Most of its logic is the 8:1 multiplexer that
  reads the head entry.
* Duplicate suppression keeps the hits of the latest eleven cues, 38 bits
  each (418 flops), and carries each new hit across the die in two stages
  (92 flops). Its logic reads one hit a cycle, forms the gate, Doppler and
  angle distances and compares them with the tolerances.
* The cube port holds the stream register (80 flops) and the three 75-bit
  stages of the bus in the central channel (225), and the detection FIFO its
  three gated entries and the output register, 64 bits each. The RTL writes
  the issue unit's last broadcast stage once for each column (117 flops), and
  synthesis keeps one copy of it (39), so the unit has 224 flops.

Partition
---------

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock in ``func``, the phase group's 200 MHz clock in ``shift`` and ``capture``.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset from the top, low active.
   * - ``cube_tvalid``
     - in
     - 1
     - A cube word for this partition.
   * - ``cube_tdata``
     - in
     - 64
     - Four samples, as on the top's cube stream.
   * - ``cube_channel``
     - in
     - 1
     - Local channel, 0 or 1.
   * - ``cube_chirp``
     - in
     - 6
     - Chirp ``n``.
   * - ``cube_group``
     - in
     - 4
     - Gate group ``m``.
   * - ``cube_tready``
     - out
     - 1
     - 1 when out of reset. The writer never waits.
   * - ``cue_valid``
     - in
     - 1
     - One-cycle pulse that starts a cue.
   * - ``cue_window``
     - in
     - 6
     - Window start gate, 0 to 60.
   * - ``cue_zoom_start``
     - in
     - 16
     - Doppler zoom start ``z0``.
   * - ``cue_zoom_step``
     - in
     - 16
     - Doppler step ``dz``.
   * - ``cue_ready``
     - out
     - 1
     - 1 when the partition can take a cue (its next-cue slot is free).
   * - ``res_valid``
     - out
     - 1
     - A result cell.
   * - ``res_data``
     - out
     - 64
     - ``{Q1, I1, Q0, I0}``, 16 bits each, of local channels 1 and 0.
   * - ``res_gate``
     - out
     - 2
     - Gate ``w`` within the window.
   * - ``res_bin``
     - out
     - 4
     - Doppler bin ``k``.
   * - ``scan_en``
     - in
     - 1
     - Scan enable from the top's test clock controller.
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``PART_CHAINS``
     - Scan chains.

Memories
~~~~~~~~

Eight ``fakeram_256x64`` macros hold 64 gates by 64 chirps of both local
channels. A cube word of local channel ``c``, group ``m`` and chirp ``n`` goes
to bank ``4c + m[1:0]`` at address ``{n, m[3:2]}``. Each macro sits in its own
``zfe_sram`` wrapper, whose clock gate passes the macro's clock only in cycles
with the chip enable at 1, because the macro's Liberty view charges 1.345 pJ on
every clock edge. The macro's read data is valid in the cycle after its
address and is taken only then.

Window address generator and bank steering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cue has 128 items ``j`` from 0 to 127, with bin ``k = j / 8``, channel
``c = (j / 4) mod 2`` and gate ``w = j mod 4``. The items of successive cues
form one stream, and a round gives ``LANES`` consecutive items of that stream
to the lanes, lane ``i`` taking the ``i``-th. A round runs for 64 cycles, one
chirp a cycle. Where ``LANES`` does not divide 128, the last round of a cue
holds the first items of the next cue, and each lane keeps the window and zoom
start of its own item's cue. With no next cue, those lanes are idle.

In one cycle the lanes read chirp ``n`` of at most two gate groups in each of
at most two channels of one window, or of two windows on different channels
at a cue boundary. The bank map puts these words in different banks, so a
round never needs two words of one bank. Two lanes that need the same word
share its read.

The read pipeline is: address register, SRAM (one cycle), then an 8:1 bank
select and a 4:1 sample select into each lane's operand register. From
``cue_valid`` in an idle partition to the first operand register takes at most
five cycles.

Lanes and twiddle generators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has a phase accumulator, reset to 0 at each round and stepped by
``d(k)`` each chirp, a sine table giving the twiddle, and a pipelined complex
multiply-accumulate. At the end of a round each lane hands its two 24-bit sums,
rounded to 16 bits, to result collection.

Result collection
~~~~~~~~~~~~~~~~~

Channel 0's result of a cell is held until channel 1's result of the same cell
is ready. Cells then leave one a cycle in order of bin and gate on ``res_*``.
All six partitions receive each cue in the same cycle, so they present the
same cell in the same cycle.

Top
---

Cube port
~~~~~~~~~

The cube stream register takes a beat, applies the frame fence, and forwards
the beat to the owning partition (``cube_tdest / 2``) over a registered bus in
the central channel. The first beat of a frame is held in the register while
earlier cues read, and the top never forwards a beat while a cue is reading.

Cue decoder, queue and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder applies the packet rules of the interface page. Taken packets
enter the eight-entry queue. The issue unit takes the head when the fence, the
partitions' ``cue_ready``, the FIFO room and the configuration barrier allow,
and sends the cue over a delay-matched broadcast with the same number of
register stages to every partition.

A cue's hit travels with it in the queue and is shifted into a history of the
latest eleven hits when the cue is issued. At most four cues are issued and
not yet through duplicate suppression, so the newest hit is at most three cues
ahead of a detection under test, and its own hit and the seven before it are
still in the history.

Central channel sum
~~~~~~~~~~~~~~~~~~~

A partition presents the cells of one lane round in a burst of at most four,
one a cycle, and the next burst follows a round of 64 cycles later. Each column
stores a cell's four complex values in one of four slots, chosen by the cell's
gate, which differs within a burst. Because every component is at most 11,552,
a slot keeps 15 bits of each. One magnitude unit then works through the four
channels of each stored cell, one a cycle, and the column adds its partial sum
to the one arriving from the west and passes only the sum and the cell's tags
east, one register stage a column. A burst is summed within about 30 cycles, so
no slot is written again before it has been read.

The east region keeps the running peak and strobes each new peak, with its
gate, back to the columns, which copy that slot. When a cue's last cell has
arrived, the peak's tags and sum, and the twelve complex values shifted out
serially from the columns, are copied into the angle zoom's own registers. The
next strobe comes with the next cue's first cell, at least 58 cycles later, so
the copy in a column also serves as its shift register. Assertions in the
column check the slot spacing, the component range and the strobe spacing.

Angle zoom, duplicate suppression and detection FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The one-lane angle zoom evaluates 16 angle bins over twelve channels with one
multiplier, which forms the four real products of a channel in four cycles.
It takes about 800 cycles, within the shortest time between two cue ends.
Duplicate suppression compares the detection with its own hit and the seven
before it, and the survivors enter the four-entry FIFO that drives ``det_*``.

Clocks, test and reset
----------------------

The test clock controller sits next to the clock pin. Its six-state counter
runs on the free ``clk`` and drives the enables of three clock gates
(``zfe_clock_gate``), one a phase group. In ``func`` every gate is open. With
``test_mode`` at 1, the gates pass one pulse in six cycles, in the states given
on the interface page, so the three 200 MHz clocks ``scan_clk_a``,
``scan_clk_b`` and ``scan_clk_c`` are 833 ps apart.

.. list-table::
   :header-rows: 1

   * - Phase group
     - Gated clock
     - Partitions
     - ``shift`` edges of ``clk``
     - ``capture`` edges
   * - A
     - ``scan_clk_a``
     - 0 and 3
     - ``{1 2 13}``
     - ``{1 2 13}``
   * - B
     - ``scan_clk_b``
     - 1 and 4
     - ``{3 4 15}``
     - ``{1 2 13}``
   * - C
     - ``scan_clk_c``
     - 2 and 5
     - ``{5 6 17}``
     - ``{1 2 13}``

The top's units are shared among the three gates by flop count, so that each
group holds a third of the top's scanned flops within 5%. Group A clocks the
cue port, decoder, queue, issue and column 0, group B column 1, the
configuration, peak and angle zoom, and group C column 2, the cube port,
duplicate suppression and the detection FIFO. The
counter, the controller's clock gates, the scan enable register and the reset
synchronizer run on the free clock and are not scanned.

Most of the top's flops sit in wide register banks that load rarely. The
flow's only flop has no enable, so each bank of eight or more flops with one
common load enable has its own clock gate (``zfe_scan_clock_gate``) below the
clock of its unit's phase group, and the enable drives the gate instead of a
multiplexer at every flop. The gate's test enable is the controller's scan
enable, so in ``shift`` every bank takes each pulse of its group and the chains
shift, while in ``capture`` the banks keep their functional enables. A bank
stays in the phase group of its unit. The flow finds a flop's group by walking
up from its clock pin through bank gates and buffers to the controller's gate.

.. list-table:: Gated register banks of the top
   :header-rows: 1

   * - Unit
     - Bank
     - Flops
     - Gates
     - Load enable
   * - Cube port
     - Stream register
     - 80
     - 1
     - Port ready
   * - Cube port
     - Central channel bus, three stages
     - 225
     - 3
     - Word in the stage before
   * - Cue decoder
     - Stream register
     - 65
     - 1
     - Port ready
   * - Cue decoder
     - Configuration header
     - 48
     - 1
     - Header beat
   * - Cue queue
     - Entries
     - 840
     - 8
     - Write at the entry
   * - Cue issue
     - Broadcast stages
     - 158
     - 3
     - Cue in the stage before
   * - Cue issue
     - Context of the cues in flight
     - 116
     - 4
     - Issue at the entry
   * - Configuration
     - Registers
     - 104
     - 1
     - Write or reset
   * - Columns
     - Cell slots
     - 1,440
     - 12
     - Result for the slot's gate
   * - Columns
     - Held peak values
     - 360
     - 3
     - Peak strobe or read-out shift
   * - Columns
     - Own partial sums
     - 54
     - 3
     - Magnitude valid
   * - Peak
     - Running peak
     - 26
     - 1
     - New peak
   * - Angle zoom
     - Channel values
     - 360
     - 12
     - Value of the channel
   * - Angle zoom
     - Peak tags
     - 55
     - 1
     - Cue end
   * - Angle zoom
     - Phase and phase step
     - 32
     - 1
     - Idle, or last product of a channel
   * - Angle zoom
     - Accumulators
     - 60
     - 2
     - Product of the accumulator's sum
   * - Angle zoom
     - Largest amplitude
     - 34
     - 1
     - First bin or larger amplitude
   * - Angle zoom
     - Result
     - 65
     - 1
     - Result ready
   * - Duplicate suppression
     - Hit history
     - 418
     - 1
     - Hit arriving
   * - Duplicate suppression
     - History marks and newest cue number
     - 15
     - 1
     - Hit arriving or reset
   * - Detection FIFO
     - Entries
     - 192
     - 3
     - Push at the entry
   * - Total
     -
     - 4,747
     - 64
     -

The stream registers of the cube and cue ports load whenever their port is
ready rather than at a handshake, so that ``cube_tvalid``, ``cube_tdest`` and
``cue_tvalid`` reach no gate enable and keep their port budgets. Their
contents are read only while their valid flag is set. The output register of
the detection FIFO keeps its multiplexer for the same reason, because
``det_tready`` has only 358 ps inside the block. Note that a gate enable is
checked against the clock at the gate, which arrives earlier than at the
bank's registers, so an enable has less of the cycle than a data input.

``rst_n`` enters a two-flop synchronizer (``zfe_reset_sync``) whose flops are
cleared asynchronously and release on ``clk``. Registered stages then carry the
reset to the port gates and to every unit as a synchronous reset, because
ASAP7 scan flops have no asynchronous reset. The port gates close one stage
before the units enter reset, and open one stage after the units leave it. In
test modes ``test_mode`` holds the units' reset inactive, so that the scan
flops of the reset stages are controlled by scan alone.

Floorplan and power
-------------------

Partition outline
~~~~~~~~~~~~~~~~~

The floorplan sizes a partition's core for the starting utilization of 53%,
counting the standard cells, each flop at the area of its scan flop, and the
eight macros. Synthesis at five lanes gives 3,021.2 um² of cells, and the
macros take 8 x 16.72 x 42.0 = 5,618 um², so the core needs
(3,021.2 + 5,618) / 0.53 = 16,300 um². At the plan's aspect ratio of 146:121,
rounded up to the SRAM track grid (2.16 um vertically, 0.432 um across), the
core is 139.968 x 116.64 um, and a margin of 1.08 um on each side makes the
partition 142.128 x 118.8 um, or 16,885 um² (run ``p5``). That is within the
specification's limit of 17,100 um², and run ``p5`` places at 53.6%.

The plan had sized the partition at 146 x 121 um (17,666 um²) from estimates
of 4,000 scan flops of about 0.36 um² (``SDFHx1``) and 20,000 other cells of
0.114 um² on average, between ``NAND2x1`` (0.087 um²) and ``AO22x1``
(0.131 um²). A 140 x 117 um outline would then have left 0.080 um² a cell,
below every usable gate. Synthesis gave 1,642 flops and 0.104 um² for each
other cell, so the outline sized from it is smaller than the plan's.

The macros form four facing pairs. A pair is 2 x 16.72 + 8 = 41.4 um wide with
its pin channel. With 4 um between the pairs and 5.5 um between the rows, the
2 x 2 block of pairs is 86.9 x 89.5 um. The floorplan centres it across the
partition against the north edge, so in run ``p5`` it leaves a strip 25.9 um
deep along the port edge and 27.6 um on each side for the bank select, the
lanes and the twiddle generators.

Die
~~~

The partitions stand in two rows of three. The floorplan sizes the die from
the partition's outline and the channels, which lie on the 0.432 um grid of
sites and M5 tracks across and on whole rows of 0.27 um vertically. Across
the die, the four channels of 11.664 um (west edge, two between columns, east
edge) give 3 x 142.128 + 4 x 11.664 = 473.04 um. Vertically, the central
channel of 11.88 um and the 5.94 um channels along the north and south edges
give 2 x 118.8 + 11.88 + 2 x 5.94 = 261.36 um. The outline is therefore
473.04 x 261.36 um (123,634 um², run ``t10``), with an aspect ratio of
1.81:1, within the specification's limit of 125,000 um², and no channel is
wider than 12 um. The plan's 146 x 121 um partition gave 486 x 266 um
(129,276 um²).

The plan placed the top's logic in the west and east edge channels and the
central channel, and estimated it at 15,000 cells, 2,500 of them flops, or
about 2,300 um², so that the channels would keep most of their tracks for the
wires between regions. As built it is 30,508 cells of 4,698 um² (run
``t10``, see Sizes). The central channel holds 16,629 of them, about 57% of
its rows between the partitions' halos, and the column channels 9,398.

The north and south edge channels hold pins and wires only. Global route
gives no capacity over a partition, so a cell in those channels reaches the
central channel only through a column channel, and the flow moves every cell
that global placement leaves there into the nearest channel that reaches the
central one. The detection FIFO and its output register are fenced in the
east edge channel beside the ``det_`` pins, so that ``det_tready`` keeps its
port budget.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - West
     - cube and cue streams
     - 149
     - 1.75 um
   * - East
     - detection stream
     - 67
     - 3.9 um
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_frame``, scan chains
     - 5 + 2 ``SCAN_PORTS``
     - 2.9 um with 78 chains

Central channel
~~~~~~~~~~~~~~~

East-west wires at the top can run only in the central channel, because the
partitions own M1 to M6 over their outlines, M7 runs north-south and M8 and M9
carry supply. The horizontal layers M2, M4 and M6 give 330, 247 and 185 tracks
across the 11.88 um channel, 762 together. The global router's layer
adjustment of 25% leaves about 570 of them.

The table counts the signals that cross the channel's busiest segment, summing
every group over its whole length, so it is an upper bound. The partial sum
is carried in 20 bits, the width of ``threshold``. A sample component is at
most 128 and ``|C| + |S|`` at most 361, so a Doppler zoom result is at most
11,552 in each component, one magnitude at most 15,884 and the sum of twelve
at most 190,608, below 2^18.

.. list-table:: Central channel signals (estimate)
   :header-rows: 1

   * - Group
     - Direction
     - Signals
   * - Cube words (data, local channel, chirp, group, a valid for each partition)
     - east
     - 81
   * - Cue broadcast (valid, window start, zoom start, zoom step)
     - east
     - 39
   * - Cue hit, cue number and write for duplicate suppression
     - east
     - 43
   * - Configuration for the angle zoom, threshold and tolerances
     - east
     - 88
   * - Partial sum and tags (valid, bin, gate)
     - east
     - 27
   * - Peak strobe with its gate, serial peak values and shift
     - both
     - 34
   * - ``cue_ready`` of each partition, FIFO room and cue completion
     - west
     - 10
   * - Total
     -
     - 322

About 322 signals use 56% of the usable tracks. Carrying the twelve complex
peak values in parallel would take 384 wires instead of about 34 and overflow
the channel, which is why each column keeps its own values and sends them
serially.

The wires between regions are not the whole load: the top's own logic sits in
the channel too. In the placed top the router's guides cover about 8 tracks a
gcell on M2, 6.5 on M4 and 4.5 on M6, and the busiest 20 um of the channel
needs about 516 horizontal tracks (trial ``g3`` in the record of run ``t4``).
With a quarter of each layer kept free that is within 5% of the capacity, and
M6 overflowed in layer assignment; the flow keeps a tenth free, which routes
without overflow. The clock tree gets no wider spacing rule for the same
reason.

Power grid and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop may reach 3% on each rail at 1.25 times the power of the
worse workload. The drops of the two levels add along the supply path, from a
bump through the top's M9, M8 and M7 straps to the partition's M6 supply pins,
and then through its M5 straps to the M1 rails. The top is given 2.0% and the
partition 0.4% at the workload's own power. Static drop scales with power, so
at 1.25 times the shares become 2.5% and 0.5%, or 3.0% together, which uses
the whole limit. The partition's share is the smaller one because the bumps sit
on a 50 um grid, about seven over each partition, so its current travels a
short distance sideways before it reaches the top's straps. Both shares are
checked by the IR runs of each level.

The top's core grid runs M5 and M6 straps in pairs on a 5.4 um pitch, which
stop at the partitions' halos. The M6 pairs are offset so that two whole
pairs fit in the central channel. With the pairs 0.3 um lower, the halo cut
one VSS strap, and the channel's ground had half the M6 straps and V6 cuts
of its supply. The core grid stops half a halo (0.54 um) from each
partition, so that its M5 straps reach the rails of the channel's edge rows.
Those rails carry VSS, and with the grid a whole halo away they got no via
stacks, so their cells' ground ran along M1 and M2 to the nearest column
channel (run ``t6``: VSS drop 23.4% in the central channel's first row).

Above M7 the top runs a VDD and VSS pair of M8 and M9 straps, each 1.6 um
wide and 0.8 um apart, on every bump row and column and on every eighth of
the bump pitch (6.25 um) between them, and each bump feeds every strap of
its rail under its 16 um pad. No signal routes above M7, so the straps take
no routing. M8 and M9 read 0.401 ohm a square in sign-off, and with a pair
only every half pitch (25 um) the straps carried most of the top's drop
(run ``t9``: VDD 2.85% and VSS 3.28%, the worst over the partitions); on the
same routed top the denser straps read 1.49% and 1.39% in the same analysis,
and sign-off of the rebuilt top (run ``t10``) reads 1.48% and 1.38%.

Each SRAM is charged at least 2 mW at one access a cycle, scaled by its access
rate. The macro's Liberty view charges 1.345 pJ on each clock edge, rising and
falling, which is 2.69 pJ a cycle and 3.23 mW at 1.2 GHz, and OpenSTA reports
that figure for a macro clocked in every cycle. Because the wrapper passes the
clock only in access cycles, the Liberty figure scales with the access rate
too and stays 1.6 times the estimate, so an analysis from the Liberty view
covers it. The macro also leaks 0.13 mW at any rate. All SRAM figures rest on
the macro's abstract model and are estimates. At four lanes a window that
spans two gate groups reads its two banks of a channel in every cycle of that
channel's rounds, so the busiest macro is accessed in half the cycles of a cue.
At six lanes a window at group 15 reads banks 3 and 7 in every cycle.

Timing budgets
--------------

Clock insertion
~~~~~~~~~~~~~~~

The core clock may reach every register at most 595 ps after the ``clk`` pin,
with a skew of at most 100 ps. About 300 ps are budgeted at the top, from the
pin at the middle of the south edge through the test clock controller's gates
to the six partition clock pins, which lie up to about 300 um away. About
200 ps are budgeted inside a partition. The 500 ps together leave 95 ps of
margin. The top's registers should see the clock at the partition pin's
arrival plus the partition's own insertion, so that the cue broadcast, the
result ports and the twelve-channel sum cross the boundaries at the mean
arrival that the partition's port budgets assume. With an OCV derate of 5%,
the unshared clock path of a boundary path (at most 500 ps) costs it at most
25 ps. The three test clocks run through the same trees in ``shift`` and
``capture``.

Inside the partition the tree is built in SLVT buffers with its wires
estimated on M5. Each SRAM's chip-enable gate is an ICGx4, because an ICGx1
takes 190 ps to drive the macro's 25 fF clock pin, and it hangs ahead of the
nearest leaf buffer, so that its own delay takes the leaf's place. The routed
partition reaches its registers 153 ps after ``clk`` at the slow corner with
28 ps of skew (sign-off run ``s3``).

At the top the clock follows a latency plan. Every register of the block
should see ``clk`` within one window of at most 100 ps that ends by 595 ps
at SS, and the partition's own tree is fixed, so the plan starts from the
partition's insertion. Its timing view gives 120.5 to 168.9 ps at SS from
its ``clk`` pin (run ``p5``), and the partition's own target script, which
drives the pin from a BUFx4, reads 142.3 to 191.4 ps at SS and 92.4 to
124.0 ps at FF. The top's registers are therefore aimed at the partitions'
pin arrival plus the mean of the view's insertion and the 22 ps of that
driver, or at the latest group of the top's registers where that is later
(at most 80 ps later), and the partition pins are padded to match. The
window of the whole block is judged by ``make targets`` and flat timing.

.. list-table:: Clock arrival at the top after the tree of run ``t11`` (wires estimated, ``make targets`` timing)
   :header-rows: 1

   * - Point
     - Built by
     - SS
     - FF
   * - Last trunk buffer
     - trunk from the ``clk`` pin
     - 88.0 ps
     - 64.2 ps
   * - Phase gates' ``GCLK``
     - ICGx4 beside it
     - 111.6 to 114.6 ps
     - 79.0 to 80.7 ps
   * - Branch ends at the columns
     - three BUFx12f a branch
     - 194.4 to 199.5 ps
     - 138.8 to 142.0 ps
   * - Six partition ``clk`` pins
     - a driver a pin pair, then padding
     - 263.5 to 269.8 ps
     - 183.1 to 187.2 ps
   * - Partition registers
     - the partition's own tree
     - 405.8 to 461.2 ps
     - 275.5 to 311.2 ps
   * - Top registers
     - tree builder, then balancing at the roots (aim 413.9 ps)
     - 373.5 to 452.2 ps
     - 255.3 to 322.7 ps

The window of the whole block is then 87.6 ps at SS and 67.4 ps at FF, with
the latest register at 461.1 ps and 322.7 ps (``make targets`` on the tree
of run ``t11``). The distribution is built by construction:

* The ``clk`` pin on the south edge drives a buffer beside it in the south
  edge channel, and that buffer drives a straight M7 wire over the partition
  above it to a buffer in the central channel. The partitions block M1 to M6
  only. The last trunk buffer and the three phase gates of the test clock
  controller (ICGx4) stand at the mean x of the six partition clock pins,
  which is the middle column's pin pair, so that the outer columns' pins lie
  equally far from them.
* Each phase gate drives three branches along the central channel, one to
  the x of each column's pair of partition clock pins, which face each other
  across the channel. A branch is three BUFx12f: one beside the gate, so that
  the gate drives no long wire, one halfway, and one at the column. Every
  branch runs the same length of wire, that of the outer columns (154 um),
  and the branch to the middle column turns back on itself halfway. At its
  own column a phase's branch ends in a buffer that drives its two partition
  pins, so that the six pins are matched within 8 ps before any padding.
* At each branch's end another buffer roots a tree of the top's registers
  and bank gates nearest that column, which the tree builder builds. It gets
  only these roots and the bank nets, no delay buffers, no dummy loads and
  no wider spacing rule. The trunk, the branches, the gates and the roots
  are held in place while it runs, because it moves a net's driver toward
  its loads.
* A register whose clock pin lies more than 40 um from the tree buffer that
  drives it goes to a copy of that buffer beside it, driven from the same
  net, so that it keeps its level of the tree; a buffer left without loads
  goes. The tree builder puts its lowest buffers at the points of its
  H-tree, and where such a point lies in the central channel it drove
  registers of the column channels 60 to 77 um away, whose clock pins read
  up to 78.4 ps of slew at TT after routing (run ``s9``). Run ``t15b`` made
  47 copies for 335 registers, and its sign-off read no clock pin over the
  limit. A buffer one level below the far registers instead put them up to
  20 ps late (run ``t15a``). One copy takes all far registers of a net, so
  a register far from the others on the same net stays far from its copy
  (``push_reg`` in ``t15b``, which the ECO's clock repair then moved).
* The top's registers are then balanced in groups: the registers below each
  bank gate, and those below each first buffer of a tree. A bank gate whose
  registers' arrival is more than half a buffer late moves one buffer nearer
  its root, never above it. A group that is early gets a BUFx4 ahead of its
  gate or first buffer, and the partition pins one ahead of their driver,
  round by round, until the middle of every group's arrivals lies within half
  a buffer of the aim. The aim is the partitions' pin arrival plus their
  insertion, or the latest group's middle where that is later, at most
  80 ps later. No leaf is padded. Run ``t11`` took 323 buffers and 8 rounds
  for 73 groups. The buffers are legalised at the end and the groups that
  this left early are padded again, because legalising every round loaded the
  branches with moved buffers and put whole phases 100 to 200 ps past the aim.
* The nine registers on the free clock (test clock controller and reset
  synchronizers) hang on the nearest trunk buffer through a chain of buffers
  that brings them 20 ps ahead of the median arrival. On the trunk itself
  they ran 250 ps ahead, and the scan enable and resets that they drive
  missed hold at 4,944 endpoints (run ``t5``). Registers more than 20 um
  apart get chains of their own, because one chain's last buffer driving
  them all gave their clock pins 197 ps of slew at TT. The chain is aimed
  with the wires estimated after the tree, and routing delays the gated
  tree but not the chain: on run ``t11``'s final database the free
  registers led the port registers' mean by 50.6 ps at SS and 57.2 ps at
  FF, set the early end of the whole block's window at both corners
  (110.8 ps at SS, 112.3 ps at FF), and in ``shift`` and ``capture``, where
  they alone remain on ``clk``, gave the arrival from which the port
  budgets count (design review, row C6). This is open.
* Port registers whose clock comes more than 15 ps ahead of the mean
  arrival, from which the port budgets count, get a buffer on a leaf net of
  their own. After the balancing of run ``t11`` none of 278 did.
* A clock gate that the tree builder clones gets no tree below it, so the
  clone is sized up to ICGx4.
* Scan chains take the flops of one clock gate before those of the next, so
  that few shift paths cross between gated branches.

The three test clocks of ``shift`` and ``capture`` start at the same phase
gates and run through the same branches and trees, so the same window holds
for shift hold.

The tree's delays are estimated on M5, so its long branches must be routed
on the upper layers. Global route therefore weighs each layer's resistance
(run ``t5``): with the stock cost the router gave the branches detours on
M2 to M4, and clock arrivals at the top's sinks spread from 332 to 830 ps at
the slow corner, with hold missed by 383 ps at the fast one; with the
resistance in the cost they spread from 271 to 465 ps, and hold misses by
13 ps before any repair. The tree builder also moved a phase gate to the
centroid of its registers (gate A went to a column channel in runs ``t4``
and ``t5``), which is why the hand-built cells are now held in place while
it runs.

The placement's wire estimate runs a net straight over a partition, while
global route takes it round through the channels. Slew, load, setup and hold
are therefore repaired again on the global route's wires, in the router's
incremental mode (run ``t6``: setup at SS from -55.2 ps to -7.9 ps, hold at
FF from -11.0 ps to +10.0 ps, 295 cells added). After detailed route the
ECO swaps data cells between flavours for setup and hold, which keeps every
wire, and then, in a session of its own, sizes up the driver of a clock net,
or where that is already the strongest of its kind puts a repeater halfway
along the wire to the pins over the limit, where a clock pin sees more than
62 ps of slew at SS (sign-off's 60 ps at TT read 0.92 to 0.95 times SS on
run ``t9``). A buffer beside the far pins, as run ``t10`` placed, clocked
four registers 94 ps later than the tree and broke setup and hold there. A
net that also drives tree buffers or gates is left as it is: a change of
its pins or driver routes it again, and on run ``s9`` the move of one
register off such a net took its wire from 3.0 to 8.4 kOhm and the cube
port's leaf behind it 46 ps later.
The session then adds hold buffers, and routes the touched nets and the nets of any router marker
again. That route is kept only when it leaves no more markers than detailed
route did. When the router stops on a pin that it finds no access point for,
the repaired database is kept, and a third session takes the wires off the
touched nets and off the nets of those pins and routes again, under the same
rule. The ECO runs no repair_design on the routed top: on run ``t8`` its
buffers split long nets in the central channel, which global route counts
as full, and the incremental global route sent 31 of the new nets round
through the outer channels (1,738 ps on one path).

The port budgets count from the mean clock arrival of the level's
registers, which the constraints measure when they are read. The top's ECO
sessions therefore read the extracted parasitics first, as sign-off does;
read before them, the mean fell on another register, and on run ``t8`` the
ECO read -25.9 ps on ``det_tready`` where sign-off read -160.3 ps. Two last
steps of the top's ECO follow, each in sessions of one corner: hold buffers
come off paths within the setup margin where the hold slack through them,
less their delay, keeps 20 ps at FF; then delay buffers go ahead of the data
pins that still miss hold, where setup slack at SS leaves room, first in
the functional constraints and then, in a session of its own, in those of
``shift``, whose port budgets count from the free-clock registers' arrival
(run ``t15b`` left -1.5 ps at FF in ``shift`` and ``capture`` after the
functional session alone); and last the slew misses are mended.
On run ``t10`` the delay buffers came after the slew step, and the worst pin
over the slew limit was a delay buffer's input (483 ps). For the slew misses a
session that extracts lists each net with a pin over 94% of the 320 ps limit
at SS, and plans a stronger cell of its driver's family and flavour, or a
tie cell beside each load of a tie net. Where the routed wire from the
driver to the worst pin is 100 um or longer, it plans instead a BUFx8 of the
driver's flavour at the point halfway along that wire, which takes the loads
whose wire passes that point: a stronger driver does not shorten the wire,
and on run ``t15b`` sign-off still read 76 pins over the limit after the
sizing, the worst ``wire4588/A`` at 662.8 ps behind a BUFx24 over 425 um of
routed wire. A fresh session carries the plan out, legalises only the
changed and new cells, and routes their nets within their old guides, with
guides added from each moved pin's gcell to where it was. The two nets of a
split get guides over their own sides of the old wire, each piece on the
layer that it took, and over their pins: with every layer offered the
router took M2 to M5 where the old wire had run on M6 and M7, and the scan
enable's first net took 217 ps where the whole had taken 172 ps (run
``t16``).
Swaps made in the session that had extracted broke the route on untouched
nets, and a global route of the changed nets sent nets of partition pins
round the central channel (on run ``t9``'s ECO database, one net went from
379 ps to 2,579 ps). When the router stops on a pin without access point,
a further session routes the kept database again within the same guides.

SRAM read path
~~~~~~~~~~~~~~

The read runs in one cycle from the macro's clock to the lane's operand
register.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
     - Basis
   * - Macro access, clock to ``rd_out``
     - 240 ps
     - 218 ps typical access with the 10% derate (estimate)
   * - Wire from the macro pins to the select
     - 60 ps
     - estimate
   * - 8:1 bank select and 4:1 sample select
     - 120 ps
     - estimate
   * - Setup of the operand register and uncertainty
     - 50 ps
     - 25 ps setup uncertainty included
   * - Total
     - 470 ps
     -
   * - Left of 833 ps
     - 363 ps
     -

The 363 ps left must cover the wrapper's clock gate, whose delay sits in the
macro's clock path and adds to the access unless the clock tree balances it,
and the growth of the select at the slow corner.

Stream ports
~~~~~~~~~~~~

The port budgets are counted from the mean clock arrival at the port
registers, in every mode. The block keeps the rest of the cycle less the
setup uncertainty of 25 ps. Because every stream port is registered next to
its pin, that remainder covers one pin wire with either a setup time or a
clock-to-output delay.

.. list-table::
   :header-rows: 1

   * - Stream
     - Ports
     - Outside the block
     - Inside the block
   * - Cube
     - ``cube_*``, with ``cube_tready``
     - 330 ps
     - 478 ps
   * - Cue
     - ``cue_*``, with ``cue_tready``
     - 375 ps
     - 433 ps
   * - Detection
     - ``det_*``, with ``det_tready``
     - 450 ps
     - 358 ps

Scan ports
~~~~~~~~~~

Scan ports get 40% of the 5 ns shift period, 2,000 ps, against the scan clock
of their phase group. Because those clocks are divided inside the block, you
locate them with ``scan_frame``, which is registered on ``clk`` and is 1 in
counter state 0. Take the rising ``clk`` edge at which ``scan_frame`` rises as
time 0. ``scan_frame`` itself has the default budget of half a ``clk`` period.

In ``func`` the scan ports keep that default budget on ``clk`` too, because
the last flop of a chain drives ``scan_out`` in every mode. The flow therefore
times them at half a ``clk`` period, the tighter of the two. The top's
``func`` constraints cut the setup paths from ``scan_in`` and keep their hold
checks. The controller's scan enable is its applied shift flag ANDed with
``test_mode``, so with ``test_mode`` at 0 every scan flop and bank gate has SE
at 0 and never takes SI. The ASAP7 scan flop checks SI whatever SE is, so case
analysis alone would still time these paths. Inside a partition the scan ports
get 70% of the period outside, since the top's own budget and its wire across
a partition row lie between the partition pin and the chip's pin on the south
edge.

.. list-table:: Scan timing in ``shift``
   :header-rows: 1

   * - Phase group
     - Scan clock rises
     - ``scan_in`` changes
     - ``scan_out`` valid
   * - A
     - 0 ps
     - 0 to 2,000 ps
     - 3,000 to 5,000 ps
   * - B
     - 833 ps
     - 833 to 2,833 ps
     - 3,833 to 5,833 ps
   * - C
     - 1,667 ps
     - 1,667 to 3,667 ps
     - 4,667 to 6,667 ps

A chain shifts at its group's next rising edge, 5,000 ps after the one in the
table. Change ``scan_en`` only between 0 and 2,000 ps and hold it for the
rest of the test frame, so it is stable where the controller samples it in
state 3. In ``capture`` all three groups pulse at 0 ps.

Cue time and angle zoom
~~~~~~~~~~~~~~~~~~~~~~~

A cue has 128 items of 64 chirps, or 8,192 lane-cycles, so it takes
``8192/LANES`` cycles when rounds are filled across cue boundaries.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cycles a cue
     - Time at 1.2 GHz
   * - 2
     - 4,096
     - 3.41 us
   * - 3
     - 2,731
     - 2.28 us
   * - 4
     - 2,048
     - 1.71 us
   * - 5
     - 1,638
     - 1.37 us
   * - 6
     - 1,365
     - 1.14 us

The angle zoom evaluates 16 angle bins over twelve channels, 768 real
products at one a cycle. With the serial read of the twelve peak values and its
pipeline it takes about 800 cycles (estimate). Two cue ends are at least 21
lane rounds, 1,344 cycles, apart at six lanes and 25 rounds at five, so the
angle zoom always finishes before the next cue's peak is copied.
A full frame of 12,288 beats takes 12,288 cycles (10.24 us) at one beat a
cycle, six cue times at four lanes.

Scan chains
-----------

Synthesis at five lanes gives 1,642 flops a partition and 6,258 at the top,
16,110 together (flow/synth.tcl). With its banks gated, the top synthesizes
to 24,906 cells (run ``t10``). Nine of the top's flops (the reset
synchronizer, the controller and the port gates) run on the free clock and
are not scanned, which leaves 6,249. The phase groups hold 2,075, 2,070 and 2,104
of them, each within 1% of a third. A phase group clocks two partitions (3,284
flops) and its share of the top, so group C, the largest, puts 5,388 flops or
33% of all scanned flops on its shift edge, below the limit of 40%.

Chains hold at most 250 flops and lie within 10% of each other across both
levels. Eight chains a partition give 205 flops a chain. The top's chains must
then hold 185 to 226 flops, which allows 30 or 33 chains, and 30 chains (ten in
each phase group) hold 207 to 211 flops, within 3% of the partitions' chains.
The package therefore sets ``PART_CHAINS`` = 8, ``TOP_CHAINS`` = 30 and
``SCAN_PORTS`` = 78. A full load takes 211 shift frames, 1.06 us at 200 MHz.
The counts must be checked again whenever the flop counts move by more than
about 5%.

Every chain starts and ends on the free flops nearest its two pins, and the
rest follow in placement order, so no long wire lies between a pin and its
chain. At the top the scan pins then move along the south edge under the
ends of their chains, and every scan port gets a buffer at its pin and a
second one beside the far end of its net. A net between the south edge and a
partition crosses a partition row, where no repeater can stand, so the
buffer at the driving end is a strong one (BUFx12f). Such a net must run
straight over the partitions on M7, which the partitions leave free. The
global router counts no M7 tracks over a hardened partition and would send
it along the central channel to a column channel instead, so the flow draws
these nets' routing guides itself after global route: a via stack at each
end, one M7 run in the far end's column and a jog on M6 along the south
channel to the port buffer.

Every chain stays inside one phase group, so no chain needs a lockup latch.
The chain map lists each chain with its ports, phase group and length, and the
chain map script checks it against the limits above.

Known limits
------------

The engine does not correct the following cases.

* Duplicate suppression compares a detection only with its own cue's hit and
  the hits of the seven cues taken before it. When a later hit, even one
  already waiting in the queue, reports the same target as the earlier cue's
  peak, the tracker receives that target twice.
* The cube holds one frame, with no double buffer. The first beat of a new
  frame waits, with ``cube_tready`` at 0, until every cue taken before it has
  finished reading. With a full queue that is about ten cue times, and it has
  no bound while ``det_tready`` stays 0. Cues taken after that beat wait
  for the frame's last beat, at least 12,288 cycles later.
* After a reset, a cue waits until a complete frame has been written. If no
  frame with a start mark and a last beat arrives, the cue waits without a
  bound and blocks every cue and configuration packet behind it.
* A frame counts as complete at its last beat. The engine does not count
  beats, so a frame sent with beats missing leaves words of the earlier frame
  (or unwritten words after power-up) in the cube, and cues read them.

RTL freeze
----------

The RTL is frozen at commit 337cfbf: the files of ``rtl/`` have not changed
since. The first full pass at both levels was built from commit 2e7ff7e,
whose RTL differs only in the assertions, which commit 337cfbf keeps to
functional mode because the bench's ``scan_exit`` run failed on them. Both
synthesize to the same netlists. The runs of that pass called for one more
change that is not made:

* The top's own logic is 24,906 cells and 6,258 flops at synthesis against
  the plan's 15,000 and 2,500. Placed in the central channel it fills about
  three quarters of the channel's horizontal tracks, and global route
  detours short nets around its middle (run ``t4``). A smaller top, for
  example one comparator shared over the duplicate-suppression history,
  would need the function checks, the mutants and the layout again, so the
  top keeps its built size, which the Sizes section gives.

A change after the freeze is made only for a failing check, with its reason
from a report, a review or a failing test, and the freeze moves to its
commit.
