Design review
=============

Before design work the plan was checked by working concrete cases through it,
and the corrected plan was checked again where it had changed. The table keeps
every fault that was shown with a failing case: R1 to R13 from the first
review, S1 to S4 from the second, C1 to C5 from the review of the top's
clock latency plan, and C6 from run ``t11``'s sign-off. Bench runs are named by their plusarg
(``+test=NAME``) of the top-level testbench ``tb/zfe_tb.sv``, and flow runs by
their record in ``runs/``. A run marked as planned does not exist yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A cue at window start 13 reads chirp 0 of frame F for bin 0, a new
       frame's chirp 0 is written in cycle 100, and bins 1 to 15 read frame
       F+1. Later partitions change frame at later bins, so the sum and the
       angle mix two frames.
     - high
     - Frame fence. The first beat of a frame waits until every earlier cue
       has finished reading, and later cues wait for the frame's last beat.
     - ``+test=fence``
   * - R2
     - ``scan_en`` fed the clock gate enables on the 833 ps clock but was
       budgeted at 2 ns, so capture timing failed by about 1.2 ns. A change in
       state 1 gave group A a shift and groups B and C a capture, and two
       thirds of the chains lost a bit.
     - high
     - The controller samples ``scan_en`` once a test frame and switches the
       gate pattern and every scan enable between the C pulse and the next A
       pulse. The multicycle paths carry a reason and an assertion.
     - Capture-mode timing at both corners (sign-off timing of the partition,
       run ``p5``). ``make scan-shift-partition`` switches shift, capture,
       shift on the routed partition and checks every chain, and
       ``make scan-shift-top`` does the same on the routed top (run ``t10``,
       78 chains, no errors).
   * - R3
     - The SRAM Liberty view charges 1.345 pJ on every clock edge, so 48
       macros clocked in every cycle draw about 155 mW and the top's IR share
       fails.
     - high
     - The SRAM wrapper gates each macro's clock with its chip enable. Each
       SRAM is charged at least 2 mW at one access a cycle, scaled by its
       access rate.
     - ``+test=workload`` for the activity. Partition sign-off run ``p5``
       (drop 0.22%). Top sign-off run ``t10`` (drop VDD 1.48%, VSS 1.38%)
       and ``make targets`` on it (the whole block 2.124% at 1.25 times the
       cue workload's power, within 3%).
   * - R4
     - At six lanes a window at group 15 reads banks 3 and 7 in every cycle,
       so a cube beat for those banks stalls the shared cube stream for as
       long as cues keep coming.
     - high
     - Settled by the fix of R1. The top never forwards a beat while a cue
       reads, so the writer never waits.
     - ``+test=fence``, ``+test=cube_rate``
   * - R5
     - The next cue restarts the running peak 128 cycles after it starts (64
       at six lanes) while the angle zoom still reads the previous cue's peak
       values, so a long angle zoom reads the wrong cue.
     - medium
     - At a cue's last cell the peak's tags and twelve values are copied into
       the angle zoom's own registers, and the angle zoom finishes within the
       shortest cue time.
     - ``+test=peaks``
   * - R6
     - Carrying twelve peak values, sums, cube words and cue fields east needs
       about 430 signals in a central channel of about 580 usable tracks,
       and no other east-west route exists.
     - medium
     - Each column keeps its own channels' values and passes only the partial
       sum and tags east. The twelve values go serially to the angle zoom.
     - Global route of the top, runs ``t2`` to ``t4`` and ``t10``. Run ``t4``
       first routed the top globally after its clock tree with no overflow,
       once global route keeps a tenth of each layer free and the tree has no
       wider spacing rule (``runs/top_route.rst``), and run ``t10`` routes it
       the same way with no overflow (congestion map
       ``doc/images/zfe_groute_congestion.png``). The central channel still
       holds 16,629 of the top's 30,508 placed cells (run ``t10``), more than
       the plan's 15,000 for the whole top, and in run ``t4`` short nets
       detoured around its middle.
   * - R7
     - A reset of the engine after the header of a configuration packet leaves
       the payload upstream, and the decoder takes it as a header, making a
       false cue or a wrong register write.
     - medium
     - Every cue-stream beat carries a header mark. After a reset or an
       unknown header, payload is dropped until the next header. Truncated and
       over-long packets are dropped.
     - ``+test=packets``, ``+test=reset_traffic``
   * - R8
     - With the gate enables held at 1 by case analysis, OpenSTA passes no edge
       through an ASAP7 clock gate, so the flow's repair sees no register.
     - medium
     - The flow times one SDC with ``test_mode`` and ``scan_en`` free. The
       sign-off modes hold them by case analysis.
     - Placed runs ``p3`` and ``t2``, and the routed databases of runs ``p5``
       and ``t10`` under the flow's constraints: each SRAM is timed through
       its wrapper's clock gate, and the top times ``u_dup_filter.read_hit``
       from ``clk`` through the gate of group C.
   * - R9
     - A 140 x 117 um partition leaves 0.080 um² for each logic cell at 53%,
       below every usable gate, so it would place near 57%.
     - medium
     - The floorplan sizes the partition for 53% from its synthesized cells
       and macros, 142.128 x 118.8 um (16,885 um², run ``p5``), and the die
       from the partition and the channels, 473.04 x 261.36 um (123,634 um²,
       run ``t10``). The plan's estimates gave 146 x 121 um and
       486 x 266 um.
     - Run ``p5`` places the partition at 53.6% (``make targets``). Both
       outlines lie within the specification's area limits of 17,100 and
       125,000 um².
   * - R10
     - Binding the top's phase groups to regions gives about 870 flops in the
       east and 660 in the west, so equal chains per phase cannot stay within
       10%.
     - medium
     - The top's registers are shared among the three gates by flop count,
       starting from the nearest column.
     - The chain map of run ``t10``. The phase groups hold 2,075, 2,070 and
       2,104 top flops in chains of 207 to 211, within 3% of the partitions'
       205 and 206.
   * - R11
     - With 3, 5 or 6 lanes, whole rounds give 2,752, 1,664 or 1,408 cycles a
       cue, above ``8192/LANES``.
     - low
     - The last round of a cue is filled with the first items of the next
       cue, which are on the other channel.
     - ``+test=workload`` (throughput against ``8192/LANES``)
   * - R12
     - Hits H1 and H2 arrive back to back, and cue 1 peaks on H2's target.
       H2 is not in cue 1's comparison set, so the tracker gets a target that
       was already reported.
     - low
     - None. The set follows cue order, so the outcome does not depend on
       queue timing. The specification lists the case as a known limit.
     - ``+test=duplicates``
   * - R13
     - A reset asserted synchronously reaches the ports two or three cycles
       late, so ``cue_tready`` accepts cues that the reset then destroys, and
       ``det_tvalid`` can be 1 with random data at power-up.
     - low
     - Revised by S2. The ports are closed by registers on ``clk`` before the
       units enter reset. A transfer that completes before they close is lost
       with the rest of the state.
     - ``+test=reset_traffic``, ``+test=reset_min``, and the four-state
       simulation ``scripts/fourstate.sh``.
   * - S1
     - A reset in mid-frame let cues read a mix of two frames, lost beats that
       had been accepted, and after power-up let the first cue read SRAM that
       was never written.
     - high
     - ``cube_tuser[10]`` marks a frame's first beat. After a reset, beats are
       dropped until the mark, and cues wait for a complete frame. A new mark
       while a frame is open abandons that frame.
     - ``+test=fence``, ``+test=reset_traffic``
   * - S2
     - Port gating taken straight from the asynchronously cleared synchronizer
       switched ``cube_tready`` and ``det_tvalid`` between clock edges into
       running neighbours, and opened the ports before the units left reset.
     - high
     - The port gates are registers on ``clk`` that close one stage before the
       units enter reset and open one stage after they leave it.
     - ``+test=reset_traffic``, ``+test=reset_min``
   * - S3
     - The fence did not place a frame's first beat among cues accepted in the
       same cycle, or among cues accepted while that beat waits.
     - medium
     - The first beat takes its place at its handshake. A cue accepted in the
       same cycle counts as earlier, and later cues wait for the frame's end.
     - ``+test=fence``
   * - S4
     - Scan ports were timed against divided clocks whose phase is not seen at
       the boundary, so a ``scan_en`` change near the sampling state could take
       effect in different test frames on different dies.
     - medium
     - The south-edge output ``scan_frame``, registered on ``clk``, marks
       counter state 0, and scan timing is given for each phase group from
       it.
     - ``+test=shift`` (``scan_frame`` period), ``make scan-shift-partition``
       (frames located by ``scan_frame``).
   * - C1
     - Paths between phase groups share only the trunk (88.0 ps at SS), so
       the 5% derate on both unshared clock paths costs a cross-phase
       boundary path up to 36.9 ps at SS (461.2 + 452.2 ps less twice the
       trunk), not the 25 ps that the plan budgets, and same-phase paths
       26.2 ps.
     - medium
     - Open. The cost falls on the cue broadcast, the cube bus and
       ``cue_ready`` between groups, which sign-off times with the derate.
     - Sign-off timing of each run (``runs/top_clock_plan.rst``).
   * - C2
     - Nothing holds the trunk and branches to a route. A trunk sent round
       the column channel instead of over the partition adds about 65 ps on
       M6 and M7, and a branch on M2 against one on M6 differs by about
       54 ps, which does not shrink at FF.
     - medium
     - Trunk: straight M7 guides over the partition since commit 6ac7244,
       in run ``t12``. Run ``t11``'s trunk went round the east column
       channel (93.4 ps of wire and 281.6 ps of slew at SS), and its
       partition pins came 69 ps later routed than estimated (333.0 against
       264.0 ps); the window held after detailed route (97.9 ps at SS,
       89.9 ps at FF). Branches: open; a trial with other constraints moved
       a tree root's net from M6 and M7 to M2 to M5 and clocked its far
       registers 120 ps later at FF (``runs/top_detour.rst``).
     - ``make targets`` on the routed databases of runs ``t11`` and
       ``t12``.
   * - C3
     - The port register rule delays only registers that come early, while
       sign-off holds port registers to the mean from both sides.
     - medium
     - Open. Late port registers are left to the balancing of their group.
       Run ``t11``'s sign-off read 52.5 ps at SS on 3 of 251 port
       registers, the worst ``u_cube_port.ready_reg_reg`` 52.6 ps late.
       Run ``s9``'s sign-off (the release run) read 67.0 ps at SS on 2 of
       251, the worst the same register at 473.6 ps against the mean of
       406.7 ps: the ECO's clock repair had moved a register off the net
       that feeds their leaf, and the net's new route made the leaf 46 ps
       later (``runs/top_clock_copies.rst``). Run ``s10`` met the limit;
       runs ``t15b`` and ``s11`` read 47.0 ps at SS (the same register at
       462.6 ps against the mean of 415.6 ps, on a leaf 92 um from its
       driver), and run ``s13`` 46.6 ps.
     - Sign-off's port skew check of each run.
   * - C4
     - The aim puts the partitions' registers, as the partition's target
       script reads them, up to 9 ps after the top's latest register, so the
       plan's claim that both readings lie inside the top's window fails at
       SS.
     - low
     - The specification states the aim as built. The window of the whole
       block is judged by ``make targets`` and by flat timing.
     - ``make targets`` after the tree of run ``t11`` (87.6 ps at SS).
   * - C5
     - A gate that the tree builder clones gets no tree below it, and an
       ICGx4 reaches 62 ps of slew at SS at about 16 to 23 fF, so a clone of
       half a 120-flop bank would see about 92 ps.
     - low
     - Open. Run ``t11`` cloned one gate, of ``u_peak`` (20 registers). The
       ECO's clock slew step sizes up the driver of a net over the limit,
       and since commit 3d858fc puts a repeater on one still over in a
       further pass; run ``t11``'s one pass left 35 register clock pins over
       60 ps at TT (126.0 ps at ``part_cube_valid[4]_reg``, a tree net, not
       the clone). Since commit 8fa9f1d a register over the limit
       moves to a near leaf of its own root first; run ``s9``'s sign-off
       read 78.4 ps at TT on 23 pins (``g_column[2].u_column.own_line[34]_reg``),
       and run ``s10`` 81.25 ps on 39, registers 60 um and more from the
       tree's lowest buffers. Runs ``t15b``, ``s11`` and ``s13``, whose tree
       copies such a buffer beside its far registers, met the limit.
     - The ECO's clock slew report and sign-off's clock slew check.
   * - C6
     - The free-clock registers hang on a chain of 17 BUFx4 that the tree
       step aims, with wires estimated, 20 ps ahead of the gated registers'
       median at SS. Routing delays the wire-heavy gated tree and not the
       chain, which taps the trunk ahead of its long wire (the partition
       pins came 69 ps later routed than estimated, the trunk's detour of
       row C2 among the causes), so
       on run ``t11``'s final database they lead the port registers' mean
       arrival by 50.6 ps at SS and 57.2 ps at FF. They set the early end of
       the whole block's window at both corners, and in shift and capture,
       where they alone remain on ``clk``, they give the arrival that the
       port budgets count from (274.4 ps at FF, against 420.8 ps at
       ``u_cube_port.ready_reg_reg``).
     - high
     - Open. Found in run ``t11``'s sign-off: skew 110.8 ps at SS and
       112.3 ps at FF on the final database, and 222 hold misses of
       functional inputs at FF in shift and capture (-56.7 ps). On run
       ``t12``'s detailed-routed database, with the trunk straight, the
       lead over the top registers' median is 8.9 ps at SS and 17.6 ps at
       FF, and the whole block's skew 88.2 and 58.4 ps; on its final
       database the skew reads 105.8 ps at SS and 85.8 ps at FF, and its
       sign-off's shift and capture hold misses fell to 9 (-20.3 ps). The
       release run ``s9`` reads 116.4 ps at SS and 93.2 ps at FF on its
       final database, the early end ``u_angle_zoom.running_reg``, and
       -26.1 ps on 9 in shift and capture hold. Run ``s10`` reads 95.1 ps
       at SS and 70.8 ps at FF (both met) and -2.0 and -17.6 ps in shift
       and capture hold; runs ``t15b`` and ``s11`` 112.4 and 80.6 ps, and
       -1.5 ps on 16 in shift and capture hold; run ``s13``, whose ECO adds
       a hold session in shift, 112.5 and 81.0 ps with hold met. Aiming the
       chain on the routed database, a free clock feed built like the
       branches, or shift and capture port
       budgets counted from the scan clocks' registers, would mend it.
     - ``make targets`` and sign-off's shift and capture hold on each run
       (``runs/top_clock_plan.rst``, ``runs/top_clock_leaf.rst``).
