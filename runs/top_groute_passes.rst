Repair passes after global route (run t14)
==========================================

Run ``t14`` tries one change to the top's global route stage, after the
release run ``s9`` had started. It copies ``s9``'s build up to the clock
tree (commit 0a70a4d, same inputs), changes ``flow/zfe/groute.tcl`` and runs
global route, detailed route and the ECO at 6 threads. The partition is
``s9``'s, whose figures equal ``p5``'s.

The cause
---------

``s9``'s global-routed database, read in the flow's timing at SS with the
router's parasitics (``report_check_types -max_slew``), still has 76 pins
over the slew limit after the repair that follows global route. The worst
that are not tie nets are repeaters and registers of the middle column's
operand bus and the cue broadcast: ``g_column[1].u_column.operand[4]_reg/D``
at 768.6 ps, driven by ``wire6203`` (a BUFx16f at x 164 um, y 80 um) over
52 fF of wire to x 309 um, and ``wire6357/A`` at 446.7 ps, 146 um east and
67 um north of its driver ``wire6358``. The repair estimates each net that it
makes by its Steiner tree, which runs straight over the partitions; the
incremental route that ends the repair then takes those nets round through
the channels. Run ``t12``'s sign-off read the same nets as its worst slew
(``wire6357/A`` at 0.51 ns), and its two worst setup paths ran through them.

What changes
------------

After the first pass (``repair_design``, ``repair_timing`` for setup and
hold, legalisation and the incremental route), two more passes of
``repair_design``, each with its own incremental route, see the new nets
routed. A second pass with ``repair_timing`` as well stopped in the router
(GRT-0228, an edge usage of 65535 on its incremental route), so the later
passes repair slew, load and fanout only.

Figures
-------

The flow's own reports at SS (``report_stage``), and the slew count read as
above. The three tie nets of the test clock's gates are left to the ECO's
slew step, which gives each load a tie cell of its own.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``s9`` (one pass)
     - ``t14`` (three passes)
   * - Pins over the slew limit after global route
     - 76
     - 20 after the second pass, 11 after the third (3 tie nets)
   * - Setup after global route, WNS / TNS (ps)
     - -457.0 / -9,921.5
     - -457.0 / -6,200.2 (the worst is the ``scan_in`` spans', as in ``t11``)
   * - Global route overflow after the repair
     - 0
     - 0
   * - Detailed route
     - 2 markers, 3,877 s
     - 4 markers, 4,855 s (niced beside ``s9``)
   * - Setup after detailed route, WNS / TNS (ps)
     - -316.6 / -8,147.1
     - -255.4 / -6,653.2
   * - Setup after the ECO's threshold voltage swaps, WNS / TNS (ps)
     - -180.2 / -1,155.9
     - -72.1 / -244.6
   * - The ECO's delay step
     - 80 hold buffers, 0 endpoints left
     - 65 hold buffers, 0 endpoints left

The same change takes the worst path after detailed route from -316.6 to
-255.4 ps and, after the ECO's threshold voltage swaps, from -180.2 to
-72.1 ps, so most of what ``s9`` lost between global route and its ECO was
the slew of these nets. Detailed route left 4 markers against 2, and the
ECO's retries kept the same 4.

What was not run, and its end
-----------------------------

``t14`` was routing its ECO's delay buffers when the session ended. The next
session ran the rest of its ECO on the saved database, its final stage and
the top's sign-off; those figures are in ``runs/top_clock_copies.rst``.
Sign-off then read func setup -35.9 ps on 2 endpoints and 24 pins over the
slew limit at SS (``s9``: -44.4 ps on 10 and 71 pins), with one short left
by the ECO's last route. ``t14`` ran no flat timing, and of ``make targets``
only the whole block's clock script. The change to ``flow/zfe/groute.tcl``
comes after the release commit; run ``s10``, ``make signoff`` from a clean
checkout at that flow, judges it whole.
