Honeyeater-ZFE verification
===========================

The top level ``zfe`` is verified by one self-checking testbench, ``zfe_tb``,
which sees the engine only through its ports. It drives the cube and cue
streams as AXI4-Stream masters, takes detections as a slave, and compares
every detection bit for bit and in order with the reference model. The model
is written from the interface specification alone, and it also writes the
stimulus, so the bench holds no arithmetic of its own. The partition
``zfe_partition`` is tested where it stands, inside the top, by the workload
run.

Reference model
---------------

The model (``model/zfe_model.py``, Python 3 with NumPy) implements the
arithmetic of the interface specification, section "Processing of a cue",
exactly: the twiddle table, the Doppler zoom with its 24-bit accumulators and
rounding, the magnitude, the twelve-channel sum and first-largest peak, the
angle zoom, the threshold and duplicate suppression. It also implements the
ordering rules that decide outcomes: the packet rules, the configuration
barrier, the frame fence by handshake order, cue numbering and the duplicate
history by cue order, and the effect of a reset.

Each run is described in the model as a scenario. A scenario emits a program
for the bench and, as it goes, records which handshakes are known to come
before which. For every cue it keeps the range of frame starts that may have
been taken before it, and it refuses to write a case in which that range
changes the frame that the cue reads. Every expected detection is therefore
fixed by the stimulus, whatever the engine's timing. The model also checks
that each expected detection differs from the one that any other frame would
give, so a cue that reads the wrong frame cannot pass.

You regenerate every case with::

    python3 model/zfe_model.py --out tests/cases

The seeds are fixed, so the files come out identical. Each generated file
says so in its first line.

.. list-table:: Case files
   :header-rows: 1

   * - File
     - Contents
   * - ``tests/cases/frames/beats.hex``
     - Five frames of 12,288 beats (plus eight beats for channels 12 to 15 in
       the last), each line ``{tdest, tuser[9:0], tdata}``. The frames differ in
       beat order (channel first, chirp first, reversed, random) and hold eight
       targets each over noise. One target in each frame clips at full
       scale, so the widest bits of the zoom results and sums are used.
   * - ``tests/cases/RUN/program.hex``
     - The run's program, one 128-bit operation a line, with a comment.
   * - ``tests/cases/RUN/expect.hex``
     - The expected detections in order, each tagged with the reset epoch in
       which it must arrive.

Testbench
---------

The bench reads the case named by ``+test=RUN`` with ``$readmemh`` and runs
its program. The clock period comes from ``+period_ns`` (default 0.833), and
``+seed`` seeds the bench's own random generator (default 1). Inputs are
driven at the falling edge of ``clk`` and handshakes are sampled at the
rising edge.

The program queues frame segments and cue beats for the two stream drivers,
which insert random gaps where the program asks for them and hold
``tvalid`` and the data until the beat is taken. Waits in the program (for a
stream to drain, for a given number of beats to be taken, for the expected
detections) order the two streams wherever the outcome depends on it. One
operation presents a cue and a frame start in the same cycle, once both ready
signals are 1, and the bench then checks that both were taken at that edge.
Another operation offers the next cue so that it is taken a set number of
cycles after the cue before, counted from the time of a lone cue's rounds
(``ceil(128/LANES)`` rounds of 64 cycles), and the bench then checks that it
was taken in exactly that cycle. The offset therefore holds for every accepted
``LANES``.
A reset operation drops ``rst_n`` at a chosen sixteenth of a cycle, holds it
for a chosen number of cycles, and either drops the pending stream beats (an
upstream reset with the engine) or keeps offering them through the reset (an
engine reset alone). It can instead drop ``rst_n`` 1/16 of a cycle after the
rising edge at which ``scan_frame`` rises, and it can set ``test_mode`` and
``scan_en`` with the fall or a chosen number of cycles after it, in which case
``rst_n`` stays low for the chosen length after the change.

Every run starts with a reset of the minimum length, 16 cycles, and the
program starts its streams during it, so the first beat of every run is
offered before the ports open.

.. list-table:: Checks in every run
   :header-rows: 1

   * - Check
     - Failure message begins with
   * - Each detection equals the next expected one of the current epoch.
     - ``detection N: got``, ``unexpected detection``
   * - ``det_tlast`` is 1 with every detection.
     - ``det_tlast is 0``
   * - ``det_tvalid`` and ``det_tdata`` hold until ``det_tready`` takes the beat.
     - ``det_tvalid fell``, ``det_tdata changed``
   * - From the third rising edge after ``rst_n`` falls until it rises,
       ``cube_tready``, ``cue_tready`` and ``det_tvalid`` are 0.
     - ``a port is open``
   * - After ``rst_n`` rises, no ready output is 1 before the sixth rising
       edge, and both are 1 by the seventh (functional mode).
     - ``a ready port opened at edge``, ``the ready ports did not open``
   * - Outputs change only at rising edges of ``clk``.
     - ``an output changed between clock edges``
   * - No stream handshake while ``test_mode`` is 1.
     - ``a stream handshake in test mode``
   * - No program step waits longer than ``40 * 8192/LANES + 40,000``
       cycles without a stream transfer, and a run ends within 1,500,000
       cycles.
     - ``watchdog``

A run prints its progress and ends with ``BENCH PASS``, or stops at the first
failure with ``BENCH FAIL:`` and the reason, the cycle and the time.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - What it checks beyond the common checks
   * - ``workload``
     - One frame at one beat a cycle, then seventeen back-to-back cues with
       ``det_tready`` at 1. Its activity gives the power figures.
     - Prints ``FIGURE cue_cycles`` (the mean interval between detections
       from the second to the last, in cycles, rounded down) and
       ``FIGURE lanes``. The fifteen intervals cover whole patterns of the
       shared last round for every accepted ``LANES``. Fails when the cues
       take more than 8192/``LANES`` cycles each.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1 from the start, then 3,906 cycles of
       random stream inputs and random ``scan_in``, which changes once a test
       frame.
     - ``scan_frame`` is 1 exactly one cycle in six, and no stream handshake
       takes place. Each ``scan_out`` bit either stays 0 throughout, or repeats
       its own ``scan_in`` bit at one delay of up to 1,506 cycles (enough for
       a chain of 250 flops) and one polarity over the last 2,400 cycles. The
       delay is found by search, so the check holds on the RTL and on a
       scan-inserted netlist alike.
   * - ``reset_traffic``
     - Resets while a frame loads and cues are queued and in flight. After the
       first, a cue and a frame start wait at the ports as they open. Across
       the second, the upstream keeps sending the tail of a frame without its
       start mark.
     - Detections before each reset match a prefix of the expected ones, and
       the first beats after the reset are taken and used. The tail is
       discarded, and the cue waits for the next whole frame.
   * - ``reset_min``
     - Random traffic on every port for a seeded random time, then minimum
       resets whose fall is placed before, at and after the handshake of a
       cue and of a frame start, and one cycle after a handshake. A normal
       frame and three cues follow.
     - No detection after any of these resets until the normal case, which
       must match exactly (cue numbers from 0, default configuration).
   * - ``fence``
     - A frame arrives while four cues are queued and in flight, cues arrive
       during a frame, a cue is taken in the same cycle as a frame start, a
       frame is started again after 5,000 beats, and cues arrive after a reset
       before any frame.
     - Each cue reads the frame that the interface specification, section
       "Frame fence", assigns to it.
   * - ``peaks``
     - Ten back-to-back cues on different targets, with different peaks and
       angles, then 120 more so that the cue number wraps. In the 120, every
       second cue carries a hit on the next cue's peak.
     - Every angle, which fails if the angle zoom reads the next cue's
       values, and the cue numbers past 127. Each of the 32 history entries
       suppresses at least one detection.
   * - ``packets``
     - Payload with no packet open, packets of unknown types, truncated and
       over-long configuration and cue packets, then resets during a
       configuration header, with its payload held through the reset, and
       right after a whole configuration packet. A frame and a cue follow each
       reset.
     - No false cue, no register change, cue numbers count only the taken
       cues, and each reset restores the default configuration.
   * - ``duplicates``
     - Own hits exact and at each tolerance edge, one past each edge, hits
       across zero Doppler and angle, a hit seven and eight cues back, a later
       queued hit on the peak, zero tolerances, and a reset after 32 cues
       whose history would suppress the next two cues.
     - The cues meant to be dropped are dropped and all others are reported,
       the later queued hit included. The history is empty after the reset.
   * - ``backpressure``
     - ``det_tready`` at 0 while 16 cues are offered, until ``cue_tready`` has
       stayed 0 for 6,000 cycles, then random ``det_tready``.
     - At least twelve cues (four detections and a full queue) were taken
       before the stall, ``det_tvalid`` is 1, and no detection is lost.
   * - ``config``
     - A configuration packet between two queued cues, window starts 60 to 63
       on a target at gate 60, three cues whose angle start the model chose
       so that most single stuck bits of the twelve peak values change the
       angle, and the threshold at the peak sum and one above.
     - The cue before the packet uses the old steps, tolerances and threshold
       and the cue after it the new ones. Starts 61 to 63 act as 60. The
       angle zoom's inputs are exact. A sum equal to the threshold is
       reported.
   * - ``cube_rate``
     - Two frames back to back at one beat a cycle with no cue, then one cue.
     - ``cube_tready`` stays 1 from the first beat taken to the last, and the
       cue reads the second frame.
   * - ``handover``
     - One frame, then nine pairs of cues in which the second cue is taken
       from four cycles before to four cycles after a lone cue's rounds have
       passed. Then ten back-to-back cues that alternate between a window in
       the upper gates (36 to 60) and a window at gate 4 on a strong target,
       aimed so that it peaks in its first cell.
     - The middle pair brings the second cue to the partitions in the last
       cycle of the first cue's last round, where it must start at once, with
       no repeated round and no extra result cells. In the shared last rounds
       of the chain, the low cue's first items and the high cue's last items
       are read in one cycle from different gate blocks, so an address bit of
       one lane that reaches another bank's read changes the low cue's peak.

Running the bench
-----------------

The sign-off command builds the bench with Verilator and runs every run
listed in the design description::

    signoff run signoff/zfe.toml --only design,bench

To run one case by hand, build from the repository root with the RTL, a
write-corrected ``fakeram_256x64`` model and an ``ICGx1_ASAP7_75t_R`` model,
then run from the repository root::

    verilator --binary --timing -j 3 --top-module zfe_tb -Mdir build/bench/obj \
        rtl/zfe_pkg.sv (the other rtl/*.sv) fakeram_256x64.v ICGx1_ASAP7_75t_R.sv tb/zfe_tb.sv -o sim
    build/bench/obj/sim +test=fence +period_ns=0.833

Note that the kit's behavioral ``fakeram_256x64`` ORs written data into the
old word. The sign-off command corrects it, but with the kit's file a second
frame comes out wrong and the fence, reset and rate runs fail.

All twelve runs take about 14 seconds of Verilator run time together on the
RTL with ``LANES`` at 5.

Test clock controller bench
---------------------------

The top's ``func`` constraints cut the setup paths from ``scan_in`` because
the controller's ``scan_enable`` is 0 whenever ``test_mode`` is 0, which no
port of ``zfe`` shows. ``zfe_test_clock_tb`` therefore drives the controller
alone for 200,000 cycles with random ``test_mode``, ``scan_en`` and resets,
and asserts at both clock edges that ``scan_enable`` is 0 while ``test_mode``
is 0, from the first cycle and through every reset. It also checks that
``scan_enable`` follows ``scan_en`` within two frames in test mode, and fails
unless test mode was left with ``scan_enable`` at 1. The sign-off command
runs only the top's bench, so ``make ci`` runs this one in Verilator with
three seeds (``scripts/test_clock_bench.sh``).

A copy of the controller whose ``scan_enable`` omits ``test_mode`` fails the
assertion at cycle 15 with seed 1.

Scan exit run
-------------

The bench has a thirteenth run, ``scan_exit``, which takes the engine from
functional traffic into a scan test and back. The design description does not
list it, because the sign-off command takes at most twelve runs. You run it
with::

    scripts/scan_exit_bench.sh [--rtl DIR]

The script builds ``zfe_tb`` with ``--assert`` in ``build/bench/scan_exit``,
from the files of the design description and the write-corrected kit SRAM
model, and runs ``+test=scan_exit`` under a time limit.
It passes only when the last line is ``BENCH PASS`` and the log holds no failed
assertion, error or ``BENCH FAIL``. With ``--rtl DIR``, or ``ZFE_RTL``, the
design files come from another copy of the RTL.

.. list-table:: Steps of the scan exit run
   :header-rows: 1

   * - Step
     - Stimulus
     - Checked
   * - Functional
     - One frame at one beat a cycle, then four back-to-back cues.
     - The four detections.
   * - Entry
     - Four more cues. About 650 cycles after the first is taken, with
       ``cube_tvalid`` and ``cue_tvalid`` at 0, ``rst_n`` falls 1/16 of a
       cycle after the edge at which ``scan_frame`` rises, with ``test_mode``
       and ``scan_en`` rising at the same time. ``rst_n`` rises 16 cycles
       later.
     - No detection of these four cues.
   * - Shift and capture
     - 300 cycles of shift with random ``scan_in`` and random stream inputs,
       then three capture frames 60 cycles apart. ``scan_en`` changes at the
       falling edge in state 0 of a frame.
     - ``scan_frame`` one cycle in six, no stream handshake, and the test
       clock controller's assertion on the ``scan_en`` window.
   * - Exit
     - ``rst_n`` falls, ``test_mode`` and ``scan_en`` fall two cycles later,
       and ``rst_n`` rises 16 cycles after that.
     - The ports open at the sixth edge.
   * - Functional
     - A cue and a new frame wait at the ports as they open, then three more
       cues.
     - The four detections, with cue numbers from 0.

Every RTL assertion acts through the whole run. The units' checks rest while
``test_mode`` is 1 or the synchronized reset is low, so after a scan test
they act again only once the reset that ends it has reached the units. An
RTL whose checks ignore test mode stops at the lockstep assertion of
``zfe_column`` (``g_tags_west``) 57 cycles after ``rst_n`` rises in the entry
step, and one whose checks rest only while ``test_mode`` is 1 stops at the
same assertion one cycle after ``test_mode`` falls in the exit step. The
checks of ``zfe_dup_filter``, ``zfe_angle_zoom`` and ``zfe_det_fifo`` are
not reached in this run's test-mode cycles, so the run tests only the
column's. The run checks no scan chain, since ``scan_in`` changes once a
frame at no particular phase.

Points the model settles
------------------------

Where the interface specification leaves a choice, the model and the bench
take the following, and the cases depend on it.

* A cue taken after a reset and before any frame start reads the first frame
  completed after the reset, and a frame start does not wait for such cues.
* A cue taken after a frame start reads the frame completed next, through any
  restarts, and a restart does not wait for cues taken after the open frame's
  start.
* Beats outside an open frame (after a reset, or after ``cube_tlast``) are
  discarded. Frame marks are never placed on beats for channels 12 to 15.
* A cue's threshold and tolerances are those in force when it was issued,
  which the barrier makes the ones that preceded it in the cue stream.
* With ``test_mode`` at 1 no stream transfer takes place.

What is not tested
------------------

* The latency of ten cycles from a cue handshake to the first SRAM read is not
  visible at the ports. The bench only bounds it through the watchdog and the
  throughput figure.
* The bench cannot tell the RTL from a netlist, so a netlist whose chain bits
  all read 0 also passes the ``shift`` run. The scan shift simulation is what
  traces every chain and checks the shift and capture patterns through it.
  The bench accepts a chain at any phase, so a phase group whose scan clock
  pulses in the wrong state passes every run.
* Reads and marks that no output depends on cannot be seen at the ports, so
  no run checks them. Examples are an SRAM read that no lane takes, which
  shows only in the power figures, and the valid mark of an idle lane in the
  last round of a cue, which is scanned after the cue's last cell has left.
* A frame with missing beats and a beat written twice within one frame are
  not generated, because their outcome is not specified beyond the memory
  contents.
* An absolute difference of exactly 32,768 in the Doppler or angle compare is
  not generated.

Mutants that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command's mutant check draws single-bit changes of the RTL and
counts those that no run catches. The partition is tested inside the top, so
a change in ``zfe_partition`` counts as caught only when it reaches a port of
``zfe``. The changes below cannot do that under any stimulus that the
interface specification allows, so no run can catch them. You will find them
among the survivors of the partition's draw.

.. list-table::
   :header-rows: 1

   * - Change
     - Why no port of the top shows it
   * - A bit of ``read_bank`` of ``zfe_window_gen`` stuck at 1
     - The bank is read in every cycle. Every lane with a valid item reads a
       bank whose ``read_bank`` bit is already 1 in that cycle, and a write
       still takes the bank over a read, so the extra words reach only lanes
       whose items are invalid and whose sums are never sent. Only the SRAM
       power rises.
   * - ``cue_valid`` stuck at 1 or inverted as the load condition of
       ``next_window_q`` or ``next_step_q``
     - The partition's ``cue_window`` and ``cue_zoom_step`` come from the
       last broadcast stage, which loads only when a cue passes it, or at the
       first edge of a reset that clears the partition as well. A slot loaded
       in every cycle, or one cycle late, therefore holds the same value when
       it is promoted. The one exception is a promotion in the cycle after
       ``cue_valid``, where a late load leaves the Doppler step of the cue
       before, and that step is equal because ``doppler_step`` is written
       only while no cue is in flight.
   * - ``promote`` stuck at 0 as the load condition of ``head_step_q``
     - A promoted cue keeps the Doppler step of the cue before it. The two
       cues were in the partition together, so no configuration packet was
       written between their issues, and the steps are equal.
   * - Reset of ``issue_last`` lost
     - ``issue_last`` can differ only in the cycle after the first reset
       edge, because ``busy_q`` is 0 from then on. In that cycle it loads only
       the held items of ``zfe_result_collect``, and the next round end
       overwrites them before any result is scanned. The difference would
       survive only a partition reset of one cycle, but the synchronizer and
       the reset stages hold the partition's reset for at least two cycles,
       even when ``rst_n`` is low for less than one.
   * - ``sum_re_q[23]`` of ``zfe_lane`` inverted at the register output
     - Inverting the top bit adds 2^23 modulo 2^24 to every read. The first
       write of a round starts from 128 and ignores the output, and each later
       write adds a term to the output, so after write ``n`` the output is off
       by ``n`` x 2^23. Result collection reads it after write 64, where the
       error is a multiple of 2^24 and so zero.
