Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with
the flow's own SDC, 5% derates, 25 ps of setup uncertainty, and scan flops
and clock gates in. Runs ``p1`` to ``t2`` stop at placement or global route
with ideal clocks. From ``p4`` and ``t3`` on, clocks are propagated after the
tree and hold is given at the fast corner. Sign-off runs are named ``s`` and
list the command's own figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - ``p1``
     - partition, four lanes
     - 0a45358 with ``LANES`` at 4
     - place
     - -2.9
     - -5.7
     - not run
     - not run
     - not run
     - 21,848 cells, 54.3%
   * - ``p2``
     - partition, five lanes
     - 2eae5b5
     - place
     - -44.9
     - -476.8
     - not run
     - not run
     - not run
     - 27,323 cells, 54.5%
   * - ``p3``
     - partition, five lanes, one first mark a lane
     - 68060cb
     - place
     - +4.1
     - 0
     - not run
     - not run
     - not run
     - 26,416 cells, 54.0%
   * - ``t1``
     - top
     - 6102c19
     - global place
     - -417.7
     - -41,818
     - not run
     - not run
     - not run
     - 58,236 cells
   * - ``t2``
     - top
     - 2eae5b5
     - global route
     - -850.6 placed (-90.8 without scan ports), -2,020 routed
     - -3,148 placed
     - not run
     - 7,622 (M6 6,034)
     - not run
     - 59,308 cells

   * - ``p4``
     - partition, first full pass
     - 2e7ff7e, flow 7eb945c
     - GDS
     - +9.1 (sign-off)
     - 0
     - +5.3 ps at FF
     - 0
     - 0 markers
     - 26,493 cells, 54.6%
   * - ``s3``
     - ``signoff run signoff/zfe_partition.toml`` on ``p4``
     - 2e7ff7e, flow 7eb945c
     - SIGNOFF PASS
     - +9.1
     - 0
     - +5.3 ps
     - 0
     - 0
     - drop 0.23%, 20.3 mW
   * - ``s4``
     - ``signoff run ... -D workload=test=shift -D power_mode=shift --only power,ir`` on ``p4``
     - 2e7ff7e, flow 7eb945c
     - SIGNOFF PARTIAL, both passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - drop 0.055%, 6.5 mW
   * - ``t3``
     - top with bank clock gates
     - 2e7ff7e
     - global route, stopped with overflow
     - +6.1 placed, -34.3 after the tree
     - -777.7 after the tree
     - -74.7 ps at FF after the tree
     - not resolved in 30 extra iterations
     - not run
     - 25,244 cells placed, 34,085 after the tree
   * - ``t4``
     - top, hand-built trunk, chains ordered by clock gate
     - 2e7ff7e, flow 37d33f4
     - global route without overflow; detailed route started
     - -48.4 placed, -8.5 after the tree, -213.4 after global route and repair
     - -8.5 after the tree
     - +8.4 ps at FF after the tree; -383.2 ps at FF after global route, not repaired
     - 0
     - not run
     - 25,450 cells placed, 29,185 after the tree
   * - ``t5``
     - top, ``t4``'s tree routed with the layers' resistance in the router's cost, then ECO and whole sign-off
     - 2e7ff7e, flow 9e5e2c3
     - GDS; whole ``signoff run signoff/zfe.toml``: SIGNOFF FAIL, 12 passed, the failures all stale pending rows; open slack, clocks, electrical, ir, equiv, rtl, gatesim, record
     - -52.6 after global route; -34.0 in the flow after the ECO; sign-off func -470 (scan_in to SI), output -920 (to scan_out)
     - -583.1 in the flow after the ECO
     - -25.3 ps at FF in func (64 endpoints), -7.9 ps at SS in shift
     - 0
     - 0 router violations after 35 detailed-route iterations
     - 29,185 cells, 86.9% of the top's free area
   * - ``t6``
     - both levels rebuilt on a new machine; top with repair after global route, free-clock clusters, M6 pairs offset, routed ECO (stopped on DRT-1231), whole sign-off
     - 2e7ff7e, flow 1d2e039 to f211b4c
     - GDS; whole ``signoff run signoff/zfe.toml --record``: equiv and gatesim pass; open slack, clocks, electrical, ir, routing, lvs, rtl
     - -55.2 after global route, -7.9 after its repair; -41.4 in the flow after the ECO; sign-off func -242 (scan_in to SI), output -553 (to scan_out)
     - -26.3 after global route and repair; -817.6 after the ECO
     - -24.9 ps at FF in func (50 endpoints), -26.2 ps at SS in shift
     - 0
     - 3 shorts after 36 detailed-route iterations
     - 29,501 cells, 87.0% of the top's free area
   * - ``p5``
     - partition rebuilt with chains that start and end beside their pins and 70% of the period outside its scan ports
     - 2e7ff7e, flow 182de53
     - GDS; ``signoff run signoff/zfe_partition.toml``: SIGNOFF PASS, 28 passed
     - +8.8 in the flow after the ECO; +8.84 (sign-off)
     - 0
     - +9.4 ps at FF
     - 0
     - 0 markers
     - 26,575 cells placed; 20.33 mW, drop 0.221% (cue), 4.56 mW, 0.051% (shift)
   * - ``t7``
     - top on ``p5``: scan pins under their chains, scan ports buffered at both ends, flow SDC at the functional scan budget, early port registers delayed, half-halo core grid
     - 2e7ff7e, flow 182de53 to 2ac5f39
     - detailed route, stopped after 16 iterations (not converging)
     - -12.7 placed; +5.5 after the tree; -103.4 after global route, -133.8 after its repair
     - -800.0 after global route and repair
     - +9.9 ps at FF after the tree; -3.3 ps at FF after global route and repair
     - 0
     - 103 markers after 16 iterations
     - 30,136 cells, 87.0% of the top's free area
   * - ``t8``
     - top on ``p5``: ``t7`` to global route, scan port spans' guides drawn straight on M7, ECO without ``repair_design`` and with delay buffers for hold
     - 2e7ff7e, flow 182de53 to d100a14
     - GDS and whole sign-off: SIGNOFF OPEN, 25 passed
     - -133.8 after global route and repair (as ``t7``); -99.0 final (extracted); sign-off -160.3 (``det_tready`` to ``det_tdata[17]_reg``)
     - -2,230.3 final
     - +5.0 ps at FF final; sign-off passes
     - 0
     - 0 markers at the 29th iteration (56 minutes at 7 threads); ECO routes 0; sign-off routing, DRC and LVS pass
     - 30,950 cells, 87.1% of the top's free area
   * - ``t9``
     - top on ``p5``: ``t8`` to detailed route, ECO again with the constraints read after the parasitics, the extraction read back and the hold buffers' removal step
     - 2e7ff7e, flow 182de53 to 20a2827
     - GDS and whole sign-off: SIGNOFF OPEN, 25 passed
     - -76.5 routed, -56.6 after the SLVT swaps (ECO sessions, constraints after the parasitics); sign-off -57.3 (``g_column[2]`` ``magnitude[1]_reg`` to ``own_line[16]_reg``, 6 endpoints); shift and capture pass
     - -183.1 in sign-off (func, SS)
     - sign-off passes, worst +1.2 ps
     - 0
     - ECO routes 0 markers; sign-off routing, DRC and LVS pass
     - 30,447 cells, 87.0% of the top's free area
   * - ``s5``
     - ``make signoff`` on a clean clone, partition steps: layout, ``signoff run signoff/zfe_partition.toml``, shift workload drop
     - 2e7ff7e, flow 5b2d6ed
     - SIGNOFF PASS, 28 passed; shift drop run passed
     - +9.1 (sign-off)
     - 0
     - +5.3 ps at FF
     - 0
     - 0 markers
     - same LEF and views as ``p4``, byte for byte; 6.5 mW at shift
   * - ``s6``
     - ``make signoff`` on a clean clone, both levels: layouts, ``signoff run`` at both levels, both shift workload drops and the project's scripts, with an empty HOME, 8 threads
     - 2e7ff7e, flow dcf37f0
     - partition SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 25 passed (as ``t8``); 10 steps passed, 2 failed (flat timing, targets), in 3 hours 54 minutes beside other runs
     - partition +8.84 (sign-off); top -160.3 (sign-off), -99.0 final, as ``t8``
     - -2,230.3 final, as ``t8``
     - top +5.0 ps at FF final; sign-off passes
     - 0
     - top: 0 markers (detailed route in 3,718 s), ECO 0
     - 30,950 top cells; the top's final figures equal those of ``t8`` to the tenth
   * - ``s7``
     - ``make signoff`` on a clone of 20016da with run ``s6``'s build folder, 8 threads, empty HOME: the stamps rerun the partition's ECO (its script changed, its database came out equal, so its final was kept) and the top's ECO onward, then every sign-off and script step
     - 2e7ff7e, flow 20016da
     - partition SIGNOFF PASS, 27 passed; top SIGNOFF OPEN, 25 passed (as ``t9``); 10 steps passed, 2 failed (flat timing, targets), 22:06 to 00:13
     - top -57.3 (sign-off), as ``t9``
     - -183.1 in sign-off, as ``t9``
     - sign-off passes, worst +1.2 ps
     - 0
     - ECO 0 markers
     - the top's final DEF equals ``t9``'s byte for byte
   * - ``t10``
     - top on ``p5``: rebuilt from its power grid with M8 and M9 strap pairs every 6.25 um, and the ECO with the slew step and clock slew repaired above 62 ps
     - 2e7ff7e, flow 182de53 to f1cc596
     - GDS and whole sign-off: SIGNOFF OPEN, 26 passed; open rtl, slack, clocks, electrical (drop and clock slew now pass)
     - -78.2 routed, -48.5 after the SLVT swaps (ECO sessions); sign-off -77.5 (``u_angle_zoom.best_bin[0]_reg`` to ``angle_offset[15]_reg``, 11 endpoints, behind the ECO's clock slew buffer); shift and capture pass
     - -423.2 in sign-off (func, SS)
     - sign-off -0.47 ps at FF on 2 endpoints (``best_bin[1]_reg/SI``), behind the same buffer
     - 0
     - detailed route and the ECO's routes 0 markers; sign-off routing, DRC and LVS pass
     - 30,514 cells without fill and taps, 87.0% of the top's free area
   * - ``t11``
     - top on ``p5`` from synthesis: the issue window's stages kept apart, the clock from a latency plan (trunk, matched branches, balanced roots), the ECO's clock repair by stronger drivers, its delay buffers ahead of the slew step, and the detour step (6ac7244) run by hand last
     - 2e7ff7e, flow b0a3948 to 66af5cb, detour step 6ac7244
     - GDS and whole sign-off: SIGNOFF FAIL, 23 passed; failed rtl (stale pending row), crossings (scan inputs in func, listed since 3d858fc), routing and lvs (18 markers); open slack, clocks, electrical
     - placed -25.0; after the tree +5.2; after global route's repair -457.0 (``scan_in`` spans) and -264.5 otherwise; routed -209.9 after the SLVT swaps; sign-off -59.6 after the detour step (``threshold[4]_reg`` to ``u_angle_zoom.report_reg``, 10 endpoints); shift and capture setup -20.4
     - -200.2 in sign-off (func, SS)
     - sign-off func -9.2 ps at FF on 4 endpoints; shift and capture -56.7 ps at FF on 222 (functional inputs against the free-clock registers' arrival)
     - 0
     - detailed route 21 markers after 36 iterations, the ECO's last route 18 (scan spans over ``u_partition_5``)
     - 29,327 cells at final as the SLVT target counts them, 11.3% SLVT; whole block clock on the final database 546.2/110.8 ps at SS, 400.8/112.3 ps at FF
   * - ``t12``
     - top on ``p5``: ``t11``'s placement, tree and global route (the same inputs), with the trunk's straight M7 guides, the spans' M7 runs seven gcells wide, and the ECO with the detour step and retries until every pin is found (clock slew repair in passes tried and withdrawn)
     - 2e7ff7e, flow 79eb8c6 to 609cdd8
     - GDS and whole sign-off: SIGNOFF FAIL, 25 passed; failed routing and lvs only on ``t11``'s stale pending rows (both pass); open slack, clocks, electrical
     - routed -316.6, -180.2 after the SLVT swaps; final -50.9 (flow); sign-off func -50.9 on 10 endpoints (``threshold[4]_reg`` to ``u_angle_zoom.report_reg``); shift and capture -20.9
     - -136.9 in sign-off (func, SS)
     - sign-off func -9.9 ps at FF on 8 endpoints; shift and capture -20.3 ps on 9 (``t11``: -56.7 ps on 222)
     - 0
     - detailed route 2 markers after 36 iterations (3,655 s), at the detection FIFO's fence; the ECO's routes 0
     - whole block clock 472.7/105.8 ps at SS (fail) and 333.1/85.8 ps at FF on the final database; 454.8/88.2 and 305.3/58.4 ps after detailed route
   * - ``t13a``
     - top on ``p5``: ``t12``'s build to detailed route, the ECO at 8fa9f1d (registers over the clock slew limit moved to a near leaf, runs of detoured repeaters), 6 threads
     - 2e7ff7e, flow 8fa9f1d
     - the ECO's second retry; stopped
     - not read
     - not read
     - not read
     - 0
     - the second retry left 3 markers at the detection FIFO's fence corner, so the repairs were dropped
     - as ``t12`` to detailed route
   * - ``t13``
     - as ``t13a`` with the marker nets retried (26cc93e)
     - 2e7ff7e, flow 8fa9f1d and 26cc93e
     - GDS, flat timing and scan shift; whole sign-off cut off by the machine's shutdown
     - final -201.9 (flow; ``wire6203`` into ``g_column[1].u_column.operand[4]_reg``, a run the detour listing passed over); flat func -201.9, shift -104.4, capture -48.3
     - not read
     - final -28.6 ps at FF (flow); flat func -15.6 ps, shift and capture -26.4 ps
     - 0
     - the third retry 2 markers (detailed route's own), the delay, slew and detour routes 0
     - 58 hold endpoints, 138 slew drivers, 3 detour runs moved; flat timing 6 of 12 sessions failed (the block's)
   * - ``t13c``
     - ``t13``'s ECO database at 0a70a4d: one more detour pass with the fixed listing (7 runs)
     - 2e7ff7e, flow 0a70a4d
     - the detour's route; cut off by the machine's shutdown
     - listed runs from -201.9 to -44.7 before the move; not read after
     - not read
     - not read
     - 0
     - not read
     - build lost
   * - ``s8``
     - ``make signoff`` on a clean clone, 8 threads, empty HOME
     - 2e7ff7e, flow 8fa9f1d
     - partition SIGNOFF PASS, 28 passed; the top's final database; stopped at the top's sign-off
     - partition +8.84 (sign-off); top final -201.3 (flow), the ECO's repairs lost as in ``t13a``
     - not read
     - partition +9.44 ps; top final -10.4 ps at FF (flow)
     - 0
     - detailed route byte for byte as ``t12``'s (3,328 s, 2 markers); the second retry 3 markers
     - the top's layout took 3 hours 5 minutes
   * - ``s9``
     - ``make signoff`` on a clean clone, both levels, 8 threads, empty HOME: the release run of 1.0; then ``signoff run --release`` at both levels
     - 2e7ff7e, flow 0a70a4d
     - partition SIGNOFF PASS, 28 passed (``--release`` too); top SIGNOFF OPEN, 27 passed, open slack, clocks, electrical (``--release``: SIGNOFF FAIL on the same); 10 steps passed, 2 failed (flat timing, targets), 20:59 to 01:56
     - partition +8.84 (sign-off); top after global route -457.0, routed -316.6, -180.2 after the SLVT swaps, final -44.4 (flow); sign-off func -44.4 on 10 endpoints (``threshold[4]_reg`` to ``u_angle_zoom.report_reg``), shift and capture -10.8 on 11
     - -181.4 in sign-off (func, SS)
     - partition +9.44 ps; top sign-off func -15.3 ps at FF on 9, shift and capture -26.1 ps on 9 (``cube_tvalid`` into ``u_cube_port.main_valid_reg``)
     - 0
     - detailed route 2 markers (3,877 s); the ECO's third retry 2, its delay, slew and detour routes 0; sign-off routing, DRC and LVS pass
     - whole block clock 480.8/116.4 ps at SS, 338.4/93.2 ps at FF on the final database; 71 pins over the slew limit at SS; 80 hold buffers, 138 slew drivers, 10 detour runs moved
   * - ``t14``
     - top on ``s9``'s build to the clock tree, with two more passes of ``repair_design`` after global route, 6 threads, niced beside ``s9``; its ECO ended in the next session on the saved database, then final and the top's sign-off at 2 cores
     - 2e7ff7e, flow 0a70a4d with the passes
     - top SIGNOFF FAIL, 25 passed: routing and LVS (one short) and rebuilt (the worktree ran no bump step) fail, slack, clocks and electrical open; no flat timing
     - after global route -457.0; routed -255.4; -72.1 after the SLVT swaps; final -35.9 (flow); sign-off func -35.9 on 2 endpoints
     - -6,200.2 after global route, -244.6 after the SLVT swaps, final -312.3 (flow); -44.9 in sign-off
     - sign-off func -17.6 ps at FF on 17 (``chain_sum[77]_reg`` into ``peak_sum[17]_reg``), shift -2.0 ps, capture -17.6 ps
     - 0
     - detailed route 4 markers (4,855 s); the ECO's third retry 4, its detour route 1, a short at the detection FIFO's fence that sign-off's routing and LVS fail
     - 11 pins over the slew limit after global route (3 tie nets), against 76 in ``s9``; sign-off 24 pins at SS, clock slew 81.25 ps at TT on 39 pins, port skew passes; whole block 460.5/95.1 ps at SS and 319.3/70.8 ps at FF on the final database
   * - ``s10``
     - ``make signoff`` on a clean clone, both levels, 8 threads, empty HOME
     - 2e7ff7e, flow 3566984
     - partition SIGNOFF PASS, 28 passed; top SIGNOFF FAIL, 25 passed: routing and LVS fail (one short), slack, clocks and electrical open; 10 steps passed, 2 failed (top sign-off, flat timing), 02:24 to 07:04
     - partition +8.84 (sign-off); top sign-off func -35.9 on 2 endpoints, as ``t14``
     - -44.9 in sign-off (func, SS)
     - partition +9.44 ps; top sign-off func -17.6 ps at FF on 17, as ``t14``
     - 0
     - global route reports and detailed route counts as ``t14``'s (4 markers, 3,653 s); sign-off's one short as ``t14``'s
     - every target of ``make targets`` passes (29 of 29): whole block 460.5/95.1 ps at SS, 319.3/70.8 ps at FF; flat timing 6 of 12 sessions fail
   * - ``t15a``
     - top on ``s9``'s build to placement, the tree with a buffer below each far register's driver, 1 thread
     - 2e7ff7e, flow 3566984 with the change
     - clock tree
     - not read
     - not read
     - not read
     - not run
     - not run
     - whole block's skew at the tree 108.1 ps at SS against 87.6 ps; 335 registers on 47 buffers
   * - ``t15b``
     - as ``t15a``, with a copy of the far registers' driver, driven from its net, in place of the buffer below it; detailed route at 6 threads; then the ECO with the clock repair's tree nets left alone, final, the bump step, ``signoff run -j 5`` and flat timing in the same worktree
     - 2e7ff7e, flow 3566984 with the changes (the flow of the commit that adds this row)
     - top SIGNOFF FAIL, 27 passed: record fails (``runs/signoff.csv`` held ``t12``'s figures), slack, clocks and electrical open; routing, DRC and LVS pass; a second sign-off with ``--record`` (``-j 3``, its own ``--out``) wrote its figures into ``runs/signoff.csv`` and gave SIGNOFF OPEN, 27 passed; flat timing 5 of 12 sessions fail
     - after global route -331.5; final -25.7 (flow); sign-off func -1.4 on 1 endpoint, shift and capture -25.7 on 8 and 7
     - -1,515.3 after global route, final -95.8 (flow)
     - sign-off func met; shift and capture -1.5 ps at FF on 16 (``cube_tdest[0]`` into ``u_cube_port.main_dest[0]_reg``)
     - 0
     - detailed route 0 markers (3,502 s); every route of the ECO 0
     - clock slew met in sign-off (``t14``: 39 pins); port skew 47.0 ps at SS; 76 pins over the slew limit at SS; whole block 482.5/112.4 ps at SS and 330.3/80.6 ps at FF on the final database
   * - ``t15c``
     - as ``t15b``, with one copy for each cluster of far registers within 30 um, 4 threads
     - 2e7ff7e, flow 3566984 with the changes
     - global route, whose repair stopped in the router (GRT-0183), the unrepaired database kept
     - routed -114.1 before repair (flow)
     - -3,663.0 before repair (flow)
     - not read
     - 0
     - not run
     - 49 copies; not judged
   * - ``s11``
     - ``make signoff`` on a clean clone, both levels, 8 threads, empty HOME
     - 2e7ff7e, flow 23c168b
     - partition SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 27 passed: slack, clocks and electrical open; 10 steps passed, 2 failed (flat timing, targets), 08:11 to 11:37
     - partition +8.84 (sign-off); top sign-off func -1.4 on 1, shift and capture -25.7 on 8 and 7, as ``t15b``
     - -1.4 in sign-off (func, SS)
     - partition +9.44 ps; top sign-off func met, shift and capture -1.5 ps at FF on 16, as ``t15b``
     - 0
     - every database from floorplan to final equal to ``t15b``'s (MD5); sign-off routing, DRC and LVS pass
     - ``make targets`` 28 of 29: whole block 482.5/112.4 ps at SS (fail), 330.3/80.6 ps at FF; flat timing 5 of 12 sessions fail; 76 pins over the slew limit at SS
   * - ``t16``
     - ``s11``'s detailed route database; the ECO with a second hold session in shift's constraints and the slew step's repeaters halfway along routed wires of 100 um or more, in a worktree at 6 threads; its slew route tried with four kinds of guides, the fourth kept; final, bump step, ``signoff run -j 12 --record``, flat timing and the clock script
     - 2e7ff7e, flow of the commit that adds this row
     - top SIGNOFF OPEN, 27 passed (fourth trial): slack, clocks and electrical open; routing, DRC and LVS pass
     - sign-off func met, shift and capture -6.5 on 4 and 4 (third trial: func -8.4, shift -65.8)
     - 0.0 in sign-off (func, SS)
     - sign-off met in every mode (+3.9 ps)
     - 0
     - the slew route's first trial refused (DRT-0218), the second stopped after 30 minutes in one worker, the third and fourth 0 markers; every other route of the ECO 0
     - 75 pins over the slew limit at SS on six nets (third trial: 3); port skew 46.6 ps; whole block 483.0/112.5 ps at SS, 330.7/81.0 ps at FF; flat timing 3 of 12 sessions fail (func setup -12.8 ps, shift and capture -9.5 ps, all at SS)
   * - ``s12``
     - ``make signoff`` on a clean clone of the first mend of the assertions (a ``test_mode`` port on four units), 8 threads, empty HOME; stopped at detailed route
     - the first mend, flow of ``t16``
     - partition as ``s11``; top global route 0 overflow, its repair stopped in the router (GRT-0183 on ``net3050``), the unrepaired database kept
     - routed -127.6 before repair (flow)
     - -3,611.6 before repair (flow)
     - -2.9 ps at FF before repair (flow)
     - 0
     - not run
     - 28,555 cells routed; the top's netlist 24,575 cells at synthesis against 25,040; the mend replaced
   * - ``s13``
     - ``make signoff`` on a clean clone of dd81dab, both levels, 8 threads, empty HOME
     - 337cfbf (netlists equal to 2e7ff7e's), flow of ``t16``
     - partition SIGNOFF PASS, 28 passed; top SIGNOFF OPEN, 27 passed: slack, clocks and electrical open; 10 steps passed, 2 failed (flat timing, targets), 22:21 to 01:39
     - sign-off func +7.7, shift and capture -6.5 on 4 and 4, as ``t16``
     - -14.2 (flow, final)
     - sign-off met in every mode (+3.9 ps), as ``t16``
     - 0
     - detailed route 0 markers; every route of the ECO 0; sign-off routing, DRC and LVS pass
     - ``make targets`` 28 of 29: whole block 483.0/112.5 ps at SS (fail); hold buffers 3.03% top, 2.84% partition; 75 pins over the slew limit at SS; port skew 46.6 ps; flat timing 3 of 12 sessions fail

The records below explain the runs that decided something.

* ``lanes.rst``: the lane count and the partition's placement (``p1`` to ``p3``).
* ``top_first_placement.rst``: the top's first placement and global route
  (``t1``, ``t2``).
* ``first_full_pass.rst``: the partition to GDS and sign-off, and the top's
  clock tree and global route (``p4``, ``s3``, ``t3``).
* ``top_route.rst``: the top's global route at placement, its hand-built
  clock trunk and its route to GDS (``t4``, ``t5``).
* ``top_repair.rst``: the rebuild with repair after global route, and the
  causes of the top's sign-off misses (``t6``).
* ``top_scan_ports.rst``: the scan ports, port registers and second ECO
  route, the partition rebuilt with them, and the top's stalled detailed
  route (``p5``, ``t7``).
* ``top_span_guides.rst``: the scan port spans' straight guides, the top's
  first converged detailed route, the ECO without ``repair_design`` and with
  delay buffers for hold, and the top's whole sign-off (``t8``).
* ``top_eco_constraints.rst``: the top's ECO read against the sign-off's
  port budgets, the hold buffers' removal step, a failed trial of stronger
  drivers for slew, and the top's whole sign-off (``t9``).
* ``top_grid_slew.rst``: the top's denser M8 and M9 straps, the ECO's slew
  step and why the earlier trial broke the route, and the top's whole
  sign-off (``t10``).
* ``top_clock_plan.rst``: the top's clock built from a latency plan, the
  trials at the tree, the rebuild to GDS, the detour step and the top's
  whole sign-off (``t11``).
* ``top_detour.rst``: the run with the trunk's and spans' guides and the
  ECO's detour step (``t12``).
* ``top_clock_leaf.rst``: the ECO's clock leaves, runs of detoured
  repeaters and marker nets in its retries (``t13a``, ``t13``, ``t13c``,
  ``s8``).
* ``top_clock_leaf.rst`` also gives the release run ``s9``.
* ``top_groute_passes.rst``: repair passes after global route (``t14``).
* ``top_clock_copies.rst``: the causes of the top's open items, the end of
  ``t14``, and trials of copies of far leaves' drivers at the tree (``t15a``,
  ``t15b``, ``t15c``).
* ``top_slew_split.rst``: the clean run at the leaf copies, the causes of
  its open items, and repeaters halfway along long routed wires with a hold
  session in shift (``s11``, ``t16``).
* ``test_mode_checks.rst``: the assertions in test mode, the first mend's
  clean run that stopped at global route, and the clean run at the slew
  split flow (``s12``, ``s13``).
