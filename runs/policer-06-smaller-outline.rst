Top runs 13 and 14: a smaller outline
=====================================

Release 1.0 (top run 12) was 289.224 x 222.48 um. Its band was 30.24 um high
and held its cells at 19% density, its channel was 5.4 um, and its banks
93.42 um high. These runs took the lower bank of bank run 10 (87.75 um), a
channel of 8 rows (2.16 um) and a band of 16.2 or 13.5 um. The width follows
from the 1.3:1 ratio. Both ran on the RTL of 33be50a and the settings of
572e1f0 with the floorplan script's new SRAM placement and only the band and
channel heights changed, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Band (um)
     - Die (um)
     - Area (um²)
     - Placed setup (ps)
     - Global route setup / hold (ps)
     - Edges in the reserve
   * - 12 (release 1.0)
     - 30.24
     - 289.224 x 222.48
     - 64,347
     - +66.4
     - +19.1 / +15.1
     - 19
   * - 13
     - 16.2
     - 252.018 x 193.86
     - 48,856
     - +73.5
     - +13.4 / +15.1
     - 924
   * - 14
     - 13.5
     - 248.508 x 191.16
     - 47,505
     - +83.5
     - +50.6 / +12.2
     - 1,901

Setup is at SS, hold at FF, from the flow's reports. Placed timing has the
scan flops, clock gates, OCV and uncertainty in, with ideal clocks.

Neither run is short of tracks anywhere, and the router gave no warning that
the routes can't finish. Run 13's reserve edges gather in the spine over the
upper half of the south SRAMs and around the gap between the SRAM rows
(x 110 to 140 um, y 60 to 90 um), where the SRAMs' read data cross the spine
on M6 and the request buses run south, and in the band's west end beside the
management block. Run 14 doubles the count, with most of the added edges in
that west end of the band (x 30 to 70 um), which its 51% density crowds. We
take run 13.

The band holds 1,808 um² after the tree and repair in run 13, 44% of its
area. At global route 1,305 nets cross the spine's centre line and 1,218
cross the channel's height in the spine. The specification (Floorplan)
derives the spine's tracks from these counts.

Run 13 was routed. The router finished clean (0 faults), and the flow's final
report reads +22.4 ps of setup at SS and +12.2 ps of hold at FF, against
+57.5 and +13.4 ps in the release 1.0 build. The worst path runs from lane
0's queue head through the arbiter into lane 2's queue head::

    u_queue0.head_index[10]  clock arrives         332.0 ps
    clock to output                               88.8 ps
    19 cells of arbitration and pop logic        728.8 ps
    two hold buffers on the D pin                 64.2 ps
    u_queue2.head_index[6]   clock arrives 281.4 ps, setup 33.1 ps
                                                 slack +22.4 ps

The launch clock is 50.6 ps later than the capture clock. Both queues are in
the band, at opposite ends of the arbiters, and the top's tree reaches lane
0's queue late. The sign-off command read the same path on this layout at
+31.4 ps, against +59.6 ps for the worst path of release 1.0.

Top run 15: a tighter skew limit
--------------------------------

The band is now a strip 252 um long and 16 um high, and the tree builder,
with its skew limit of 40 ps, left the top's flops between 321.3 and
354.6 ps at placement. Run 15 rebuilt run 13 from its placed database with
a limit of 20 ps (``CTS_ARGS``) and nothing else changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13 (40 ps)
     - Run 15 (20 ps)
   * - Top flops after the tree, at placement (ps)
     - 321.3 to 354.6
     - 350.1 to 361.2
   * - Setup at SS, routed (ps)
     - +22.4
     - +70.1
   * - Hold at FF, routed (ps)
     - +12.2
     - +12.5
   * - Hold buffers
     - 989
     - 934

The worst path is still lane 0's queue head into lane 2's, now with the
clock 10 ps apart at its two ends. The flops' mean arrival moved 14 ps
later, which the offset loop against the bank pins absorbed. Release 1.1
takes the 20 ps limit. A third variant, sink clustering at 40 ps, gave a
layout identical to run 13's and is not listed.

Run 14 was not routed. Its placed and global-route setup were better than
run 13's, but its congestion in the band was the larger risk for routing and
hold repair.
