Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with
the flow's own SDC, 5% derates, 25 ps of setup uncertainty, scan flops and
clock gates in, and ideal clocks. Hold, DRC and IR were not run in any of
them, because no level has a clock tree or routing yet.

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

The records below explain the runs that decided something.

* ``lanes.rst``: the lane count and the partition's placement (``p1`` to ``p3``).
* ``top_first_placement.rst``: the top's first placement and global route
  (``t1``, ``t2``).
