Top runs 03 to 05: first sign-off of the routed top
====================================================

The sign-off command ran whole on the routed top of run 03 (commit c718e98
with the bank of that time). Setup, hold, clocks, grid, IR drop, routing and
LVS passed. Two failures belonged to the layout::

    FAIL  drc         rule/M6.W.2: 256 of 'Max. vertical width of M6 : 640nm'
                      at (92.10, 90.40), (97.50, 90.40), (92.29, 93.60) ...
    FAIL  electrical  port_buffers: 42 ports meet logic with no buffer or pad
                      between: mgmt_addr[10], mgmt_addr[11], ...

The M6 markers sat at every crossing of an M5 strap (5.4 um pitch) with an
M8 strap (21.6 um pitch). The supply grid joins the two with via stacks
whose arrays follow the 1.6 um of the M8 strap, 14 rows of cuts, so their M6
pads were 1.5 um tall. M6 runs east to west and its wires may be at most
0.64 um wide. The M5 to M8 connections of the grid now keep to five rows,
which makes the pads 0.49 to 0.51 um tall.

The port buffers had been put in at global placement and then taken out
again by the router's repairs, some at placement and more after the clock
tree. A router setting now keeps them (tools/hooks).

Run 04 carried both fixes. Its hold buffers rose from 1,525 to 2,161, 6.2% of
the standard-cell area. About 1,000 of them sat on scan inputs inside the
lane queues, where the chain ran from one flop to the next in the same strip
with no regard to the clock gates. Each queue entry has its own gates, and
the gated branches arrive up to about 35 ps apart, so a short scan hop from
one branch to another failed hold. Run 05 stitches the flops of one gate as
a group, placed at their mean, which left about 160 such buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
     - Run 05
   * - Cells after global route
     - 18,606
     - 16,653
     - 15,595
   * - Hold buffers (share of cell area)
     - 1,525 (4.1%)
     - 2,161 (6.2%)
     - 1,241 (3.8%)
   * - Setup WNS at SS, routed (ps)
     - +89.1
     - +73.1
     - +77.0
   * - Hold WNS at SS / FF, routed (ps)
     - +28.5 / +12.0
     - +34.7 / +12.4
     - +36.2 / +13.2
   * - Gcell edges over the routing reserve
     - 11
     - not read
     - 2
   * - Detailed routing violations
     - 0
     - 0
     - 0

The routed figures are the flow's own. The sign-off command gave run 03
+99.1 ps of setup slack at SS and +29.2 and +11.6 ps of hold slack at SS and
FF, and 0.73% of static IR drop (limit 2%).

The flat clock report of run 03 failed on its window::

    FAIL core_clk arrival window 125.0 ps (limit 100.0) over 11837 sinks,
         304.1 ps at u_profile2.u_ram/clk to 429.1 ps at u_bank3/u_store4.u_ram/rclk

All the top's sinks lay between 304 and 355 ps, inside the span of the
banks' own sinks (305 to 429 ps). The bank of that time clocked its register
file ``u_store4`` 289 ps after its pin with 194 ps of slew at SS, which alone
made a window of 124 ps. The bank was rebuilt after a change of its refill
RTL before run 05. Its registers then saw the clock 166 to 195 ps after its pin and its
register files 198 to 215 ps,
and the report passed on run 05 (next record).
