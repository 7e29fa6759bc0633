Spare cells and balanced scan chains (bank runs 12 to 16, top runs 17 to 20)
============================================================================

These runs add spare cells to both levels and restitch the scan chains so
that no chain holds more than 1,701 flops (the specification's Clocks, modes
and test and Engineering changes sections give the plan). The RTL stays at
33be50a and the outline of release 1.1 is kept. Each run started from a clean
build folder at 4 threads unless the table says otherwise.

Movable spares (bank run 12, top run 17)
----------------------------------------

The first version made the spare groups after global placement at their
anchors and left them movable. The bank's groups stayed within 1.5 um of
their anchors. At the top, the legalizer pushed every group that had been
put in the band 22 to 100 um into the spine (the ``mgmt_clk`` group 100 um),
because the band is full after global placement (largest displacement
135.7 um in both this run and release 1.1's top run 16). A change in a lane
would have found no spare near it.

Fix: the groups are made on the free sites nearest their anchors and fixed
there, so the legalizer moves logic around them. In top run 18 the band
holds fifteen groups spread over the four lanes and the management group
sits at the west end of the band.

Bank stitching after global placement (bank runs 13 to 16)
----------------------------------------------------------

The bank used to stitch its chains after the placement without pins. The
spares are made after the main global placement, and their flops go on the
chains, so the bank's stitching moved to the same point as the top's. That
exposed three faults, one a run:

- Bank run 13: the proof against the RTL in the landing check failed::

    Verdict: REJECTED (exit 3): candidate-undriven-net in/netlist.v:50436:
    instance u_committed_refill.saturate_mask_q[3]$_DFF_P_ (SDFHx1_ASAP7_75t_R),
    open pin D has no source and is compared

  After placement the tie net of the RTL's ``scan_out`` ports also drove
  constant register inputs and memory data bits. The stitching took every
  load off that net. It now leaves the net alone when anything else reads it.
- Bank run 14 (sign-off of the working tree): ``structure`` failed with
  ``nets with drivers that can fight ... scan_out[0]``. Placement's port
  buffering had already run, so the last flop of chain 0 drove the port and
  logic with no buffer. The stitching now drives each scan output through
  a buffer, as the top does.
- Bank run 15: ``structure`` failed again on ``scan_out[0]``, and ``equiv``
  and ``rtl`` found ``u_peak_refill.single_q[13]`` differing. The tie net
  that the port left still carried the port's name, so its tie cell read as
  a second driver of the port, and the register's constant input read as the
  chain's output. The stitching now renames such a net. Bank run 16 is the
  same layout as run 15 with that net renamed.

Two root buffers (top run 19)
-----------------------------

On bank run 15 the tree builder hung two root buffers on the top's clock
port, where every earlier run had one. The step that delays the top's tree
to its offset behind the bank pins delayed only the first of them, so half
the top's flops arrived 125 ps late::

    clock tree: top flops 291.5 to 489.7 ps, bank pins 166.4 to 166.5 ps

Hold repair then put 1,309 buffers in after the tree and 1,053 more at global
routing (7.0% of the area), and setup fell to +12.8 ps. The step now delays
every load of the port net together. Top run 20 arrives at 342.5 to
363.6 ps with 2.9% hold buffers and +78.0 ps of setup.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Area (um2)
     - Result
   * - bank 12
     - spares movable, stitching after global placement
     - +43.0
     - +9.1
     - 4.3%
     - 1,680
     - routed, 0 faults
   * - top 17
     - on bank 12, 8 threads
     - +53.1
     - +9.8
     - 2.7%
     - 2,706
     - routed; band spares pushed into the spine
   * - bank 13
     - spares fixed
     - +35.8
     - +12.5
     - 4.5%
     - 1,689
     - equivalence fails
   * - bank 14
     - tie net kept
     - +30.1
     - +13.4
     - 4.4%
     - 1,689
     - sign-off structure fails
   * - top 18
     - on bank 14
     - +64.5
     - +9.9
     - 2.4%
     - 2,709
     - routed, 0 faults
   * - bank 15
     - scan outputs buffered
     - +21.0
     - +12.9
     - 4.4%
     - 1,689
     - sign-off structure, equiv, rtl fail
   * - top 19
     - on bank 15
     - +12.8
     - +13.3
     - 7.0%
     - 2,854
     - half the top's tree late
   * - bank 16
     - tie net renamed
     - +21.0
     - +12.9
     - 4.4%
     - 1,689
     - sign-off PASS (recorded)
   * - top 20
     - every root buffer delayed
     - +78.0
     - +13.7
     - 2.9%
     - 2,706
     - sign-off, all but levels pass

Slack and hold buffers are the flow's own figures after routing. Bank run 16
lost 9 to 12 ps of setup against runs 13 and 14, on the path from
``b6_write_syndrome[0]`` into register file ``u_store4``. Its cause was not
traced, and it was not won back.

Spares spread by area (bank run 17, top run 21)
-----------------------------------------------

Review finding ER-1 (Spare cells and scan chains review for release 1.2,
in the design review) found that the top's spine east of the SRAMs' middle
held one of the nine spine groups. The strips of the first placement ran the
full width of the top, so the walk gave the two halves of the spine their
groups by order rather than by area. Commit ae0a74e cuts the placed logic in
two across the longer side of its bounding box, in proportion to the groups
each side gets, until a share holds one group (Engineering changes, in the
specification). Both levels were built again at 4 threads; the spare reach
report of each flow measured the result, and the same script read top run
20's routed database before it was replaced:

.. list-table::
   :header-rows: 1

   * - Region of the top
     - Groups, run 20
     - Groups, run 21
     - Median, run 20 to 21 (um)
     - Farthest, run 20 to 21 (um)
   * - band, lanes 0 to 3
     - 3, 3, 5, 3 and the ``mgmt_clk`` group
     - 3, 4, 4, 4 and the ``mgmt_clk`` group
     - 9.1 to 11.4, to 8.1 to 9.0
     - 19.4 to 29.0, to 17.5 to 20.9
   * - spine, west of the SRAMs' middle
     - 8
     - 5
     - 9.6 to 12.0
     - 52.6 to 61.1
   * - spine, east of it
     - 1
     - 3
     - 29.6 to 15.3
     - 99.5 to 76.7

In the bank the middle band keeps four groups and the logic east of the
register files six in each half, as before; its median reach went from 7.4
to 6.9 um and its farthest logic cell, a clock buffer between the files,
from 45.6 to 42.6 um.

The flow's figures after routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Setup (ps)
     - Hold (ps)
     - Hold buffers
     - Area (um2)
   * - bank 17
     - +31.4
     - +10.2
     - 4.9%
     - 1,694
   * - top 21
     - +42.6
     - +13.4
     - 3.5%
     - 2,724

The bank gained 10.4 ps of setup and lost 2.7 ps of hold against run 16. The
top lost 35.4 ps of setup. Its worst path now runs from
``u_arbiter1.last_meter[7]$_DFF_P_`` to ``u_queue1.head_index[7]$_DFFE_PP_``
in the band: the capture flop hangs on clock gate ``clockgate$_471`` under a
level-four buffer and its clock arrives 57 ps before the launch flop's, which
is seven buffers deep, and two hold buffers (64 ps at SS) sit in front of
its data input for the hold of the lane input ``lane1_req_index[7]``, which
after routing has +30.5 ps at FF. The tree builder and hold repair placed
these from the new placement; the path was not changed by hand.
