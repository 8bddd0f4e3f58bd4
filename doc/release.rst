Honeyeater-ZFE release 1.0
==========================

Release 1.0 hands the zoom fusion engine to chip integration. The partition
``zfe_partition`` is signed off. The top ``zfe`` is not: after three closure
attempts (runs ``t11``, ``t12`` and ``s9``) its sign-off still fails on the
items listed under What remains open, each with its best figure and cause,
and the hand-off views of the top come from the best routed database, that
of run ``s9``.

The release run
---------------

Every figure of this page, and of the README, the timing and drop summaries
and the chain maps at the release commit, comes from run ``s9``: ``make signoff`` on a clean
clone of commit 0a70a4d with an empty build folder, at 8 threads and with an
empty HOME (from 20:59 to 01:56 on 25 and 26 December 2026, 4 hours 57 minutes). The release commit's
``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` are those of 0a70a4d. It
changes ``signoff/pending``, ``doc/``, ``runs/`` and the README, and the
report and hand-off scripts (``scripts/timing_summary.py``,
``scripts/ir_summary.py``, ``scripts/handoff.sh``), which now say whether
each level is signed off. The commit after it changes the top's global
route stage (run ``t14``), so ``make signoff`` there does not repeat
``s9``. ``signoff run --release`` was then run at
both levels, each with its own ``--out``, on the databases of ``s9``.

.. list-table:: Verdicts of run ``s9``
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/zfe_partition.toml``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/zfe_partition.toml --release``
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/zfe.toml``
     - SIGNOFF OPEN, 27 passed; open: slack, clocks, electrical
   * - ``signoff run signoff/zfe.toml --release``
     - SIGNOFF FAIL, 27 passed; failed: slack, clocks, electrical
   * - Shift workload's drop, both levels (``--only power,ir``)
     - pass
   * - ``make chain-maps``, ``make scan-shift-partition scan-shift-top``
     - pass (the chain maps in ``doc/`` came out equal to those committed)
   * - ``make flat-timing``
     - fail, 6 of 12 sessions (every block session)
   * - ``make targets``
     - fail, 28 of 29 (the whole block's clock skew at SS)
   * - Four-state reset simulation
     - pass
   * - ``make handoff``
     - every view written, 27 rows in the top's manifest

The timing and drop summaries (``make reports TOP_RUN=s9 PARTITION_RUN=s9``),
the pictures (``make pictures``) and the hand-off views (``make handoff
HANDOFF_PARTITION_RUN=s9 HANDOFF_TOP_RUN=s9``) were made from ``s9``'s build
folder after the run. The views were written again with the release
commit's ``scripts/handoff.sh``, which adds each level's ``SIGNOFF.txt``
(SIGNOFF PASS for the partition, SIGNOFF OPEN for the top), so their
manifests name commit 0a70a4d marked ``-dirty``; the summaries were written
again in the same way with their sign-off verdicts. The run did not write ``runs/signoff.csv``, since
``make signoff`` runs sign-off without ``--record``; its last rows are run
``t12``'s.

What 1.0 contains
-----------------

* The RTL of partition and top at full size (``rtl/``, ``LANES`` = 5),
  frozen at commit 2e7ff7e, with the reference model, the test cases and the
  self-checking testbench (``model/``, ``tests/``, ``tb/``).
* The constraints of the three modes at both levels (``constraints/``), the
  flow from synthesis to GDS for both levels (``flow/``) and the project's own
  checks (``scripts/``).
* The sign-off configuration (``signoff/``), with the specification's limits
  and the open items in ``signoff/pending``.
* The specification, interface, verification plan, design review, integration
  notes, timing and drop summaries and chain maps (``doc/``), and the records
  of the runs (``runs/``).
* The hand-off views, which are not committed: ``make signoff`` builds both
  levels and ends with ``make handoff``, which writes GDS, LEF, Liberty at
  three corners, three netlists, SPEF at each extraction corner, the SDC of
  each mode and a manifest into ``build/handoff/``. The integration notes,
  section Hand-off views, list every file.

What remains open
-----------------

The items below stand in ``signoff/pending`` with these figures. Each was
missed by the three closure attempts ``t11``, ``t12`` and ``s9``; the records
of ``runs/`` give each attempt.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in ``s9``
     - Best attempt
     - Cause, as far as it was read
   * - The whole block's clock skew at SS
     - 116.4 ps against 100 ps (480.8 ps insertion); FF 93.2 ps passes
     - ``t12``, 105.8 ps
     - The early end is ``u_angle_zoom.running_reg`` (364.4 ps); the late
       end is ``part_cube_valid[4]_reg`` (480.8 ps), which the ECO's clock
       repair moved to a near leaf. Run ``t11``'s early end was the
       free-clock registers (design review C6).
   * - Top setup, ``func`` at SS
     - -44.4 ps on 10 endpoints
     - ``s9``
     - Repeaters that the repair after global route put on nets that it
       estimated straight over the partitions and the router took round
       them; run ``t14`` repairs them again after global route.
   * - Top setup, ``shift`` and ``capture`` at SS
     - -10.8 ps on 11 endpoints
     - ``s9``
     - ``u_test_clock.shift_applied_reg`` to the column gates' scan enables
       through a weak scan enable tree.
   * - Top hold at FF, every mode
     - func -15.3 ps, shift and capture -26.1 ps, 9 endpoints each
     - ``t12``: -9.9 ps and -20.3 ps
     - ``cube_tvalid`` into ``u_cube_port.main_valid_reg`` against the
       input budget; in shift and capture the budgets count from the
       free-clock registers' early arrival (C6).
   * - Port skew
     - 67.0 ps at SS on 2 of 251 port registers against 41.65 ps
     - ``t12``, 59.0 ps
     - The port register rule delays only early registers (C3);
       ``u_cube_port.ready_reg_reg`` comes late.
   * - Clock slew at TT
     - 78.4 ps on 23 register pins against 60 ps
     - ``s9``
     - Not read for these 23 pins.
   * - Slew of signal pins
     - 71 pins over 0.32 ns at SS, worst ``wire6327/A`` 0.44 ns
     - ``t12``, 60 pins
     - As top setup in ``func``.
   * - Flat timing
     - 6 of 12 sessions fail (the block's)
     - as ``s9``
     - The misses above, seen in the flat sessions.
   * - The block's placed cell count
     - 189,958 against about 159,000 (run ``t10``)
     - ``t10``
     - The top's own logic is above its estimate at synthesis, and repair,
       hold and tree buffers add to both levels (specification, Sizes).

After the release, run ``t14`` changed the top's global route stage
(``runs/top_groute_passes.rst``), and run ``s10``, ``make signoff`` from a
clean checkout at that flow, gave the same top. Every target of ``make
targets`` passes there, the whole block's clock among them, and func setup
reads -35.9 ps. But the ECO's last route left one short, so routing and LVS
fail. Run ``t15b`` then copied each tree buffer beside its far registers:
routing and LVS pass, clock slew is met and func setup reads -1.4 ps, while
the whole block's skew reads 112.4 ps at SS and 76 pins miss the slew limit
(``runs/top_clock_copies.rst``). Run ``s11``, ``make signoff`` from a clean
checkout at that flow, gave the same top byte for byte, with SIGNOFF OPEN
at the top (``runs/top_slew_split.rst``). Run ``t16`` then put repeaters
halfway along long routed wires in the ECO and added a hold session in the
shift mode's constraints: func setup and every hold are met, and shift and
capture setup read -6.5 ps. Commit 337cfbf then kept the RTL's assertions
to functional mode, which changed no netlist, and run ``s13``, ``make
signoff`` from a clean checkout at that flow, gave ``t16``'s sign-off
figures (``runs/test_mode_checks.rst``). None of these changes is in 1.0,
and the README gives the state at each later commit.
