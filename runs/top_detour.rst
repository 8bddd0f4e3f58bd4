The trunk's and spans' guides and the ECO's detour step (run t12)
=================================================================

Run ``t12`` is the second closure attempt after the clock plan. It takes
run ``t11``'s findings (``top_clock_plan.rst``) into the guides and the ECO
and keeps everything before them, by ``make droute-top`` and ``make
final-top`` at 8 threads in a worktree of its own. The RTL is that of
commit 2e7ff7e and the partition is run ``p5``.

What changes
------------

* The clock trunk's net gets guides straight up M7 over ``u_partition_4``
  from the buffer beside the clk pin to the one in the central channel
  (commit 6ac7244, review row C2); run ``t11``'s went round the east column
  channel, 93.4 ps of wire and 281.6 ps of slew at SS.
* Each M7 run of a scan span is seven gcells wide (three before), since
  ``t11``'s 18 remaining markers lay where two spans shared three gcells
  beside an M7 supply strap over ``u_partition_5``.
* The ECO ends with the detour step (``flow/zfe/eco_detour.tcl``), and its
  clock slew repair runs in up to three passes (commit 3d858fc).

A trial that also timed setup from ``scan_in`` over six cycles in the
flow's constraints (commit 6ac7244) was withdrawn before the run
(commit 79eb8c6): from ``t11``'s placement it gave no gain after the repair
at global route (-285.9 ps at SS on other paths, against -264.5 ps) and it
changed the global route's layers, so that the net of the phase B tree root
that reaches the clone of ``u_peak``'s gate ran on M2 to M5 and clocked the
clone's registers 120 ps later at FF. With ``t11``'s constraints, run
``t12``'s placement, tree and global route repeat ``t11``'s figures (after
the tree +5.2 ps setup at SS and +10.0 ps hold at FF; after global route's
repair -457.0 ps).

Progress
--------

Detailed route was at 6 markers in its later iterations when this record
was written (``t11``: 21 at the end). The ECO, GDS and sign-off follow.
