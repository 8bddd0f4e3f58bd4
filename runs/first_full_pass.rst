First full pass
===============

Partition
---------

The partition went through the clock tree, global and detailed route, a
timing ECO and the final views at commit 2e7ff7e (flow 7eb945c). Its first
tree (run ``p4`` before the fixes) put the eight SRAM clock gates on a tree of
their own, and the tree builder then delayed the whole register tree by seven
buffers to match it.

.. code-block:: text

   network latency read_address[6]_reg/CLK                     223.6
   network latency g_lane[4]...sine_negative_reg/CLK           293.7
   delaybuf_0_clk ... delaybuf_6_clk                           126 ps at the root

The gates are now taken off the clock before the tree, sized to ICGx4 and
hung ahead of the nearest leaf buffer. An ICGx1 took 192 ps to drive the
macro's 25 fF clock pin (388 ps of slew), which also cost 2,050 hold buffers
on the SRAM inputs. After the change the registers see the clock 124 to
169 ps after ``clk`` at placement, and 1,124 hold buffers remain.

The first routed partition missed setup by 9.5 ps on two endpoints and
dropped 0.50% on VDD against its share of 0.4%. The ECO stage swaps the data
cells of failing paths to SLVT, which keeps footprint and routing (18 cells,
-9.5 ps to +20.4 ps). The M5 straps went from a 5.4 um to a 2.7 um pitch.
One M2 patch was missing from the GDS because the ECO stage extracted
parasitics in the session that saved the database; the extraction now runs in
a session of its own.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run ``s3``)
     - Value
   * - Setup, func, SS
     - +9.1 ps
   * - Hold, func, FF
     - +5.3 ps
   * - Clock latency, skew, slew
     - 153 ps, 28 ps, 19 ps
   * - Static drop
     - 0.23% (0.50% with 5.4 um M5 pitch)
   * - Power at the cue workload
     - 20.3 mW
   * - Placed cells, utilization
     - 26,493, 54.6%
   * - Router violations, DRC violations
     - 0, 0
   * - Verdict
     - SIGNOFF PASS, 27 passed

The project's own scripts agree: insertion 198 ps and skew 56 ps at the slow
corner, 131 ps and 38 ps at the fast one, SLVT share 16.8%, hold buffers 2.7%
of the cell area (``make targets``), and the scan shift simulation of the
routed netlist passes on all eight chains (``make scan-shift-partition``).

Top
---

With the bank clock gates the top placed at +6.1 ps (25,244 cells). Its first
tree failed hold repair (RSZ-0060) after the tree builder had balanced the
nested gates with 154 delay buffers, which put the free-clock registers at
708 ps and the partition pins at 357 ps. Removing those buffers, sizing the
phase gates to ICGx4 and keeping the free registers on the root buffer left
the registers at 175 to 574 ps at the slow corner. Hold repair then added
1,524 buffers and stopped with -74.7 ps at the fast corner, and setup was at
-34.3 ps, mostly on ``det_tready``.

Global route did not converge. The top logic crowds the central channel and
the column channels next to it, as in run ``t2``, and 30 extra iterations
did not remove the overflow; that run was stopped after 50 minutes. A
second run with ten iterations a round and congestion allowed, which would
have drawn the congestion map, was still in its fifth round after 68 minutes
and was stopped too. No detailed route, GDS or sign-off run of the top exists
yet.

What failed or was not checked:

* The top's skew (399 ps including the free-clock registers) is far above
  100 ps. A tree balanced by hand across the phase and bank gates is needed.
* The top's central channel overflows with about 25,000 cells of own logic.
  The plan assumed 15,000.
* Flat timing, the top's scan shift simulation, the top's IR runs and the
  shift workload's drop need the routed top.
