Top: first placement and global route
=====================================

The top's own logic came out of synthesis at 46,000 cells and about 11,000
flops, three times the plan's 15,000 cells and four times its 2,500 flops. It
must fit in the channels around the six partitions, 12 um wide between the
columns, between the rows and along the west and east edges.

Run t1: global placement
------------------------

Global placement (WNS -417.7 ps) showed two kinds of long path. The
duplicate filter read its 32-entry hit history through a 32:1 select in one
cycle, with the history spread over the east region::

    Startpoint: detection[57]_reg
    Endpoint: u_dup_filter.read_hit[5]_reg
     -417.7   slack (VIOLATED)

The angle zoom added four partial products in one cycle (-189 ps). The
history is now read in two register stages and each hit crosses the die in
two, and the product sum takes two stages (commit 2eae5b5). The function is
unchanged, and every bench run passes.

Run t2: placement and global route
----------------------------------

After placement the worst functional path ends at
``u_dup_filter.quarter_hit`` (-90.8 ps, TNS -707.5 ps). The reported WNS of
-850.6 ps is on stitched scan ports, because the flow's SDC times them at
half of the 833 ps period, where sign-off gives them 40% of the 5 ns shift
period. Global routing ended with overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              646594        266154           41.16%             4 /  1 / 849
    M6              414801        109034           26.29%            10 /  0 / 6034
    M7              398601          6344            1.59%             0 /  0 /  0
    Total          3593761       1176080           32.73%            18 /  5 / 7622

Of the congestion markers, 392 lie in the central channel, so the review
finding R6 is not met. The overflow sits where the central channel meets the
column channels (x from 150 to 300 um), and the detours give a WNS of
-2,020 ps at global route. The congestion map is in
``doc/images/zfe_groute_congestion.png``.

The cause is the size of the top's logic, not the wires that cross the
channel. The columns' delay lines (3 x about 1,400 flops), the hit history
(1,216) and the queue (832) account for most of the flops, and the cells
placed in the channel use up the horizontal tracks that the east-west buses
need. The next steps, in order:

* Cut the columns' delay lines, which hold every cell's twelve values for the
  nine cycles until the peak decision returns, and the width of the queue
  entries.
* Fence the top's logic by region (west, central, east) so that the central
  channel keeps room for its buses.
* Time the scan ports in the flow's SDC at the shift period.

What was not run: clock tree, detailed routing, hold, DRC, IR and sign-off.
