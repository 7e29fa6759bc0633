Top run 38 and strip run 16: output registers at their pins, spares by distance
==============================================================================

Release 3.0 left the strip's lane 0 output registers 207 um from their pins
and its south quarter 103.9 um from a spare group, and the compact top's
farthest logic cell 79.2 um from one. These runs placed the strip's output
registers by region and the spare groups of both tops by distance (the
specification's Units of the strip and Number and place). They ran in a
worktree of their own on the stitch of release 3.0, first rebuilding release
3.0's layouts there, which gave 3.0's figures again. Figures are the flow's
own at 0.8 ns (setup at SS, hold at FF); sign-off figures of the merged
layouts are in the release record. The bank was rebuilt three times, as the
spare script changed, and its DEF stayed equal to release 3.0's (md5
42d13f59...).

Output registers
----------------

Each lane's five output registers (``u_return.lane_valid[i]``,
``lane_color[2i]``, ``lane_color[2i+1]``, ``lane_mark[i]``,
``lane_drop[i]``) and their inverters got a box 4 um wide at the west end of
the rows over the lane's result pins. The region takes no logic in front of
the registers: grown over the logic that only drives them, it took in the
return registers and the OR of the four banks, which should stay where the
banks' results meet.

.. list-table::
   :header-rows: 1

   * - Lane
     - Farthest output register from its pin, release 3.0 (um)
     - With the regions (um)
   * - 0
     - 206.6
     - 25.4
   * - 1
     - 124.0
     - 29.1
   * - 2
     - 35.2
     - 31.2
   * - 3
     - 70.4
     - 30.0

(placement of strip run 16; the rule's bound is 40 um.) The register to
result pin class became its own class, Lane results, so that the lanes'
``req_ready`` outputs, which now set the Lane outputs class, do not hide it.

.. list-table::
   :header-rows: 1

   * - Class, flow's final, ps
     - Release 3.0, 0.8 ns
     - Strip run 16, 0.8 ns
     - Release 3.0, 1.0 ns
     - Strip run 16, 1.0 ns
   * - Lane results (release 3.0: the Lane outputs class, whose worst paths
       were results)
     - +55.5
     - +66.8
     - +257.2
     - +265.8
   * - Return register to lane register
     - +557.7
     - +362.7
     - +757.7
     - +562.7

The lane results class gains only 11 ps although its registers moved up to
180 um nearer their pins (in run 16 its worst path is lane 1's
``u_return.lane_color[3]`` to ``lane1_res_color[1]``). In the worktree's run
it ended at +75.3 ps, because hold repair put two hold buffers (about 90 ps)
on ``lane3_res_color[1]``: with the register near its pin, the output's
30 ps of hold room in the flow must be bought with buffers.

Spare groups
------------

The area cuts put a group where most of its share's logic is, so the thin
end of a share can lie far from its group. On the compact top they had put
two pairs of groups 8 and 13 um apart west of the SRAMs and left the
spine's south end, beside the south banks' pins, 79.2 um from the nearest
group. The strip's south quarter had its two groups at its north end.

* Strip: ``SPARE_SPREAD = height``, 24 groups at an even pitch of 14.9 um
  over the height of the logic, the ``mgmt_clk`` group among its own flops.
* Compact top: ``SPARE_REACH_GROUPS = 2``, the two groups nearest another
  move, one at a time, to the logic cell farthest from every group; the
  other 21 keep their places.

.. list-table::
   :header-rows: 1

   * - Farthest / median logic cell from a group (um), final
     - Release 3.0
     - Worktree run
     - Top run 38, strip run 16
   * - Compact top
     - 79.2 / 9.3
     - 52.1 / 9.5
     - 45.7 / 9.4
   * - Strip
     - 103.9 / 7.8
     - 31.2 / 8.8
     - 31.0 / 8.8

Spares stay 50.0 um2 at either top, 1.8% of the cell area.

The compact top's timing moved with its spares
----------------------------------------------

With the two groups moved and nothing else changed, the compact top's flow
slack at final fell from +37.4 to +16.6 ps and its hold from +10.4 to
+3.1 ps. Moving one or three groups instead gave +25.6 and +19.2 ps, and the
worst path was a different lane input or output each time: any change of
the spares' places moves the compact top's lane paths by 10 to 20 ps, and
release 3.0's placement was a good draw. Two groups were kept, since they
bring the reach within the bound with room and the layout signs off. With
the gated scan outputs merged (top run 38) the flow's final setup is
+24.9 ps and sign-off's +32.3 ps; the release record gives the path.

Checks
------

``check-floorplan-top`` and ``check-floorplan-strip`` pass on runs 38 and 16.
Their bad inputs each fail exactly their rule: an output register of lane 0
moved into lane 3's quarter (284.1 um), and a spare group removed from each
top's built database (217.6 um on the strip, 112.1 um on the compact top).
Global route left no edge short of tracks; the edges using the 25% reserve
were 408 (strip) and 886 (compact) in the worktree's runs, against 606 and
775 for release 3.0 rebuilt there. Detailed routing left 0 violations.
