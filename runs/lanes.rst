Lane count
==========

The plan set ``LANES`` to 4 and allowed 2 to 6, to be fixed at the first
synthesis so that a partition comes nearest 24,000 cells. ``flow/synth.tcl``
was run at the slow corner for every lane count on the same RTL.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Cell area (um2, SRAMs excluded)
     - SLVT
   * - 2
     - 11,031
     - 890
     - 1,293
     - 22.8%
   * - 3
     - 15,830
     - 1,164
     - 1,846
     - 21.5%
   * - 4
     - 19,792
     - 1,297
     - 2,299
     - 20.6%
   * - 5
     - 24,904
     - 1,638
     - 2,894
     - 19.6%
   * - 6
     - 29,627
     - 1,778
     - 3,415
     - 22.2%

Five lanes give 24,904 cells, so ``LANES`` is 5. A cue then takes 8,192/5
cycles, and the workload run of the testbench measures 1,638 cycles a cue
(``bench_cue_cycles``), within the goal of 8,192 lane cycles.

Placement
---------

Run ``p1`` placed the four-lane partition at 54.3% utilization with a WNS of
-2.9 ps. Run ``p2`` placed the five-lane partition at 54.5% with a WNS of
-44.9 ps and a TNS of -477 ps, at the edge of the 42 ps (5% of the period)
allowed at this stage. Every one of its worst paths starts at one register::

    Startpoint: g_lane[0].u_lane.product_first_reg
    Endpoint: g_lane[4].u_lane.sum_i[15]_reg
       62.8   62.8 ^ g_lane[0].u_lane.product_first_reg/QN (SDFHx1_ASAP7_75t_L)
    ...                 (six buffers, 200 ps)
      829.9   data arrival time
      -44.9   slack (VIOLATED)

The window address generator sent one ``product_first`` mark to every lane,
and it selected the accumulator's start value in all five lanes, 240 loads.
Each lane now registers its own copy, and ``flow/synth.tcl`` keeps the five
copies apart, because Yosys would merge them again. Run ``p3`` then placed the
partition with a WNS of +4.1 ps and no failing endpoint, for four flops more
(1,642).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Flops
     - Utilization
   * - ``p2``
     - -44.9
     - -476.8
     - 1,638
     - 54.5%
   * - ``p3``
     - +4.1
     - 0
     - 1,642
     - 54.0%
