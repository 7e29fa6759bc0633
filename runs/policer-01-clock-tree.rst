Top run 01: the clock tree of the top
======================================

Run 01 placed the top from commit 8485791 (16,597 cells, +66.2 ps of setup
slack at SS on ideal clocks). The clock tree was then tried on that placed
database in scratch sessions before any of it went into the flow.

The stock tree spread the top's flops from 431 to 731 ps at SS, with a skew
bound of 40 or 80 ps alike. With the 80 ps bound the tree builder reported::

    Latency 188.9 - 695.4 ps, skew 506.5 ps, largest slew at a register 157.0 ps
    core_clk reaches a clock gate or divider 385.6 ps before its last register

The slow branches were the gated ones. Synthesis gives the top 489 clock
gates (``ICGx1``, mostly six flops each), and the buffer below a gate in the
lane queues stood at (191.9, 191.4) um while the gate and its flops were at
x = 274 to 284 um. The band's placement regions were the cause. The
legalizer keeps every cell that is not a member out of a region, and the
whole band is covered by the ``management`` and ``lanes`` regions, so the
band's clock buffers were pushed below it into the spine. The weak gate then
drove 90 um of wire (302 ps of slew). The regions only guide global
placement, so the clock tree script now removes them first.

With the regions gone and the banks left on the tree, the flops came within
18 ps of each other (461 to 479 ps), but the bank pins arrived at 186 to
189 ps. The tree builder made the banks early by about 282 ps, which is the
latest sink of the bank's timing model (its ``max_clock_tree_path``, a
register file clock at the slow corner) and not the middle of its sinks.
The routed bank's own sinks see the clock 168 to 209 ps (registers) and from
205 ps (register files) after its pin at SS. So the banks now get a branch
of their own from a buffer beside the clock port, built by the tree builder
on that net alone, and the top's tree is delayed at its root until it trails
the bank pins by ``POLICER_BANK_CLOCK_OFFSET`` (200 ps, reached to within
half a buffer stage). The profile memories hang on the register tree with a
buffer at their pin, at the level above the nearest ungated leaf that lands
them nearest the flops' mean.

Run 02 was the first flow run with these scripts (commit c718e98):

.. list-table::
   :header-rows: 1

   * - Figure at SS (placement wires)
     - Stock tree, regions kept
     - Run 02
   * - Top flop arrival (ps)
     - 431 to 731
     - 327 to 361
   * - Bank pin arrival (ps)
     - 198 to 201
     - 158
   * - Profile memory arrival (ps)
     - on a macro tree of their own
     - 10 to 31 from the flops' mean
   * - Largest slew at a register (ps)
     - 157.0
     - 38.4

Run 02 met setup after the tree with +47.4 ps at SS and hold with +18.5 and
+15.0 ps at SS and FF, with 1,126 hold buffers (3.0% of the cell area). The
figures above rest on placement wires, and the bank pins' offset rests on the
bank's routed netlist of that time. The flat clock report on routed and
extracted netlists of both levels is in run 03.
