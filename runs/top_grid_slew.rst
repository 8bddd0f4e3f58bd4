The top's denser M8 and M9 straps and the ECO's slew step (run t10)
===================================================================

Run ``t10`` rebuilds the top from its power grid (flow commit 99dcbd8) to
GDS, with the ECO's new slew step and lower clock slew threshold (flow
commit f1cc596), by ``make droute-top`` and ``make final-top`` at 8
threads, then a whole sign-off with ``--record``. The RTL is that of commit
2e7ff7e and the partition is run ``p5``.

Drop over the partitions
------------------------

Run ``t9`` dropped VDD 2.85% and VSS 3.28% at the cue workload, the worst
over ``u_partition_5`` and ``u_partition_4``. Sign-off reads M7, M8 and M9 at
0.401 ohm a square, and the top ran a VDD and VSS pair of 1.6 um M8 and M9
straps only every half bump pitch (25 um), so a bump's current ran up to
12.5 um along one 1.6 um strap of each layer before it spread. A probe
ripped the grid of ``t9``'s final database, built it again with the pairs
every eighth of the pitch (6.25 um), and ran sign-off's own drop script
(its ``ir`` folder's Tcl, with the database and the feed points of the
new straps put in) on both:

.. list-table::
   :header-rows: 1

   * - Grid
     - Feed points (VDD, VSS)
     - VDD drop
     - VSS drop
   * - pairs every 25 um (``t9``, rebuilt by the probe)
     - 69, 66
     - 2.85%
     - 3.28%
   * - pairs every 6.25 um
     - 198, 192
     - 1.49%
     - 1.39%

The first row repeats sign-off's figures of ``t9`` exactly. The denser
straps went into ``flow/zfe/power.tcl``. No signal routes above M7, and in
the rebuild the cells and their places after placement, after the tree and
after the global route's repair equal ``t9``'s line for line. Detailed
route took 30 iterations to 0 markers in 3,117 s (``t9``'s database, built
in run ``t7``: 29 iterations); the routes differ from ``t9``'s.

The ECO's slew step
-------------------

Sign-off of ``t9`` read 281 pins over the 320 ps slew limit at SS. The ECO
had run no ``repair_design`` since run ``t8``, and a trial of stronger
drivers at the end of session 9 had broken the detailed route on nets that
it had not touched. Trials on a copy of ``t9``'s ECO database found both
causes:

* The trial had swapped the drivers in the session that had extracted the
  database. Made in a fresh session that reads the written parasitics, the
  same swaps routed to 0 markers.
* That route had gone through the incremental global route, which counts
  the central channel as full and sent nets of partition pins round it: the
  list step on the result read 238 pins over the limit, with ``net3097``
  (a repeater to three partitions' ``cue_zoom_start[13]``) at 2,579 ps
  against 379 ps before.

``flow/zfe/eco_slew.tcl`` therefore keeps each changed net's guides and adds
guides from each moved pin's gcell to where the pin was, and routes without
a global route. On the trial copy that route stopped on DRT-1231 (a pin
without access point, ``u_cue_queue.entry_payload[335]_reg/D``, on a net
that the step had not touched), so a stopped route keeps its database for
``eco_retry.tcl`` with ``RETRY=slew``, which takes the wires off the
touched nets and that pin's net and routes again within the guides. The
trial's retry was stopped by hand to free cores for ``t10``, whose own run
of the same steps is below.

The ECO of run ``t10``
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - ``eco`` (SLVT swaps)
     - 198 cells swapped; the flow's report reads -48.5 ps at SS
   * - ``eco_route``
     - clock pins over 62 ps at SS on 3 nets, 3 clock buffers; hold repair,
       285 cells added, 517 nets to route; stopped on DRT-1231
       (``u_cue_queue.entry_payload[35]_reg/SE``)
   * - ``eco_retry``
     - the 518 nets routed globally and in detail again: 0 markers, 1,470 s
   * - ``eco_unbuffer``
     - 3 hold buffers listed on paths within 5 ps of setup, none taken off
   * - ``eco_slew``
     - 385 pins over 320 ps at SS under the flow's constraints, 121 nets over
       301 ps; 118 drivers made stronger, the two test clock gates' scan
       enables given tie cells beside them, one net left (its BUFx24 is the
       family's strongest); 272 nets to route, stopped on DRT-1231 on the
       same pin as ``eco_route``
   * - ``eco_retry`` (``RETRY=slew``)
     - 273 nets routed within their guides: 0 markers, 2,198 s
   * - ``eco_delay``
     - 39 endpoints within the hold margin at FF, 93 delay buffers
       (``t9``: 33), 0 markers
   * - cells
     - 30,514 without fill and tap cells (``t9``: 30,447)

Sign-off
--------

``signoff run signoff/zfe.toml --record`` on the final database: SIGNOFF
OPEN, 26 passed (``t9``: 25); open: rtl, slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - Check
     - ``t9``
     - ``t10``
   * - drop at the cue workload (limit 2%)
     - VDD 2.85%, VSS 3.28%: open
     - VDD 1.48%, VSS 1.38%: passes
   * - func setup at SS
     - -57.3 ps, 6 endpoints
     - -77.5 ps, 11 endpoints (423.2 ps in all)
   * - hold
     - passes, worst +1.2 ps
     - -0.47 ps at FF on ``best_bin[1]_reg/SI`` (2 endpoints in func and
       capture, 1 in shift)
   * - clock slew at TT (limit 60 ps)
     - 63.9 ps on 4 pins
     - passes
   * - port skew at SS (limit 41.65 ps)
     - 44.0 ps, 17 of 281 registers
     - 42.7 ps, 9 of 281 registers
   * - pins over the slew limit (SS, TT, FF)
     - 281, 185, 195
     - 105, 78, 108
   * - comparison with the RTL
     - 3 outputs, 2,652 next states, 163 partition inputs
     - the same
   * - routing, DRC, LVS, equivalence, gate-level runs, mutants
     - pass
     - pass

The clock slew repair did what it was set to: the four ``best_bin``
registers of the angle zoom, which a BUFx12f drove from 94 um away, now
have a buffer beside them, and clock slew passes. But the long wire now
runs to that buffer's input, so the buffer and its wire take 115 ps, and
the clock reaches ``best_bin[0]_reg`` at 544.1 ps at SS against 450.2 ps in
``t9`` (a probe on ``t9``'s final database and parasitics); with the
sharper clock edge its output comes 85 ps later. Setup from
``best_bin[0]_reg`` to ``angle_offset[15]_reg`` misses by 77.5 ps, and
hold into ``best_bin[1]_reg``'s scan input misses by 0.47 ps at FF. A
stronger driver at the tree buffer, or the far registers moved to a leaf
near them, would keep the arrival; neither is made.

The slew step took the pins over the limit at SS from 281 to 105. The worst
is now the input of a delay buffer that the ECO adds after the slew step
(``eco_delay_288177/A``, 483 ps), so the delay step needs the same check of
its own nets.

The project's scripts
---------------------

On the final database of ``t10``:

* ``make chain-maps``: 78 chains at the top, maps equal to the committed
  ones; ``make scan-shift-top`` and ``scripts/fourstate.sh`` pass.
* ``make flat-timing`` fails in 4 of 12 sessions (``t9``: 1): the block's
  func setup at SS, -77.5 ps on the same path as sign-off, and -50.6 ps
  across the partition edge from ``scan_in[44]`` to
  ``u_partition_5/res_gate[0]_reg`` (``t9``: -19.8 ps, on ``det_tready``);
  and the block's hold at FF in each mode, -0.5 ps into ``best_bin[1]_reg``.
  Every partition session passes.
* ``make targets``: 27 passed, 2 failed. The drop at 1.25 times each
  workload now passes: the top 1.848% (cue) and 1.678% (shift) against 2.5%,
  the whole block 2.124% and 1.742% against 3% (``t9``: 4.102% and 4.378%
  at the cue workload). The whole block's clock skew still fails, 258.4 ps
  at SS and 189.7 ps at FF against 100 ps, with its insertion at 590.8 ps
  (limit 595).
* The shift workload's drop in sign-off (``--only power,ir``): VDD 1.22%,
  VSS 1.34% at 131 mW.

Open after this run
-------------------

* The ECO's clock slew repair should keep the arrival of the registers that
  it buffers: a repeater on the long wire, or a stronger tree buffer, in
  place of a buffer beside the far registers. Until then the
  ``best_bin`` setup and hold misses stay.
* The delay step adds buffers whose input nets can break the slew limit;
  the slew step runs before it.
* The router stopped twice on DRT-1231 on pins of untouched nets
  (``u_cue_queue.entry_payload[35]_reg/SE``) and each retry took 25 to 37
  minutes.
