Honeyeater-ZFE integration notes
================================

Honeyeater-ZFE is delivered as one hard block of 486 x 266 um. It takes the
long-range cube from the range FFT and cues from the short-range chain on its
west edge, and returns detections to the tracker's DMA on its east edge. The
clock, the reset and the test ports are on the south edge. The block routes
its signals on M1 to M7 and its supply on M8 and M9, with bumps above it. You
place it with the west edge toward the range FFT and the east edge toward the
DMA, because the stream budgets below assume short wires on those sides.

The formats, packet rules and outcomes at the ports are given in the
Honeyeater-ZFE interface page, and the sizes and margins in the Honeyeater-ZFE
specification. This page covers what the SoC must provide and what it receives.

Clock
-----

The block has one clock, ``clk``, at 1.2 GHz (833 ps), with its pin at the
middle of the south edge. It has no asynchronous clock and no other clock
input. ``clk`` must also run at 1.2 GHz in the test modes, because the block
divides it by six for scan shift and capture.

Inside the block the clock reaches the registers at most 595 ps after the pin,
with at most 100 ps of skew. The Liberty view gives this insertion delay.
Balance the SoC's clock so that the port registers of the neighbouring blocks
see the same arrival as the block's own port registers. The stream budgets then
hold without skew tuning at either side.

Reset
-----

``rst_n`` is low active and is synchronized inside the block, so you can
assert and release it at any time. Hold it low for at least 16 cycles of a
running ``clk``. Within that time every register reaches its reset state,
while the SRAMs keep their contents.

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

Streams
-------

All three streams are AXI4-Stream on ``clk``. Every stream port is registered
next to its pin, so no output depends combinationally on an input. The budget
is the part of the cycle that the SoC may use outside the block, counted from
the mean clock arrival at the port registers. For an input it is the latest
arrival after the clock edge, and for an output it is the time that the SoC
needs from the pin to its own register. The budgets apply in every mode.

.. list-table::
   :header-rows: 1

   * - Stream
     - Ports
     - Edge
     - Peer
     - Budget outside the block
   * - Cube
     - ``cube_tdata[63:0]``, ``cube_tdest[3:0]``, ``cube_tuser[10:0]``,
       ``cube_tlast``, ``cube_tvalid`` in, ``cube_tready`` out
     - west
     - range FFT
     - 330 ps
   * - Cue
     - ``cue_tdata[63:0]``, ``cue_tlast``, ``cue_tvalid`` in, ``cue_tready`` out
     - west
     - short-range chain
     - 375 ps
   * - Detection
     - ``det_tdata[63:0]``, ``det_tlast``, ``det_tvalid`` out, ``det_tready`` in
     - east
     - tracker DMA
     - 450 ps

A frame is 12,288 beats, and ``cube_tuser[10]`` must be 1 on its first beat
and ``cube_tlast`` on its last. With no cue waiting, the block takes one beat a
cycle, so a frame takes 10.24 us. A cue takes 2,048 cycles (1.71 us) at the
planned four lanes, and each cue gives at most one detection. The range FFT
must be able to hold its output while ``cube_tready`` is 0, which can last
several cue times when cues are queued. ``det_tready`` may be held at 0 for
any time without loss, but the block then stops taking cues.

Test
----

``test_mode`` is static. Tie it to 0 for functional operation, and hold it at 1
for the whole of a test session in shift and capture.
In the test modes the block divides ``clk`` into three scan clocks, one for
each phase group of partitions, 833 ps apart in shift.

Connect each ``scan_in`` and ``scan_out`` bit to a tester channel or to the
SoC's test access logic. There are ``SCAN_PORTS`` chains, and the chain map
gives each chain's ports, phase group and length. The output ``scan_frame`` is
1 in one ``clk`` cycle of every six, and you align the tester to it. The scan
ports are timed for each phase group from the rising ``clk`` edge at which
``scan_frame`` rises, as set out in the specification's Timing budgets section
(Scan ports). ``scan_en`` must change only in the first 2,000 ps after that
edge and is sampled once a test frame, so every chain changes between shift
and capture at the same frame boundary.

Power
-----

The block has one supply, VDD and VSS. Its M8 and M9 straps are fed from
bumps on a 50 um grid over the whole block, with VDD and VSS in a
checkerboard, and each bump feeds the M9 straps under its pad. Align the SoC's
bump grid with the block's, and route no SoC signal over the block, since M1 to
M9 are all in use there. The block's static IR drop stays within 3% on each
rail at 1.25 times its power, counted from its bumps, and is checked for two
workloads: back-to-back cues in all partitions, and continuous shift with
random data. The drop in the package and above the bumps is not included.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.
The views of the top are written under ``build/zfe/`` and those of the
partition under ``build/zfe_partition/``. The make target of each view will be
listed here when its stage of the flow is in place.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the top with the six partitions placed in it.
   * - LEF
     - Abstract of the top: outline, pins on their edges, and blockages on M1
       to M9.
   * - Liberty
     - Timing model of the top at each sign-off corner: SS (0.63 V, 100 C) for
       setup and hold, and FF for hold.
   * - Netlist
     - Verilog gate-level netlists of the top and the partition.
   * - SPEF
     - Extracted parasitics of the top and the partition.
   * - SDC
     - Constraints of each mode: ``func``, ``shift`` and ``capture``.
   * - Chain map
     - Each scan chain with its ``scan_in`` and ``scan_out`` bits, phase group
       and length.

The SRAM macros have only a typical timing view, so their delays carry a 10%
derate, and the SRAM figures in the timing and power views are estimates.

Known limits
------------

The specification's Known limits section lists the cases that the block does
not correct. Two of them affect the SoC directly. The cube holds one frame, so
frames wait for cues and cues for frames, and the range FFT must buffer while
``cube_tready`` is 0. After a reset a cue waits until a complete frame has
arrived, so the SoC must send one.
