Strip run 01 to 13: trial of the strip top through placement and the tree
=========================================================================

The strip top (the specification's Strip top) was placed thirteen times at
0.8 ns, in ``build/policer_strip`` and, for runs 05 to 11, side by side in
folders of their own with one setting given on make's command line. Every
run read the compact top's netlist and one bank build: runs 01 to 10 a bank
built with 8 threads, runs 11 to 13 the same bank built with the default 4
(its LEF is equal, and run 12 repeats run 07's figures to the tenth of a
ps). Figures are from the flow's own reports at SS (setup) and FF (hold)
unless a row says flat. Overflow counts the global route's gcell edges that
use tracks of the router's 25% reserve, first route and final incremental
route; no run left an edge short of tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - What changed
     - Setup, placed
     - Setup, tree
     - Setup, global route
     - Overflow (first, final)
   * - 01
     - first floorplan; regions kept through legalization, crossbar strips
       7 um, middle region 130 um (queues, arbiters, time counter)
     - -155.8
     - not run
     - not run
     - not run
   * - 02
     - crossbar strips 4 um; middle region grown over inputs from the
       management registers by name
     - -228.6
     - not run
     - not run
     - not run
   * - 03
     - crossbar regions made first; middle region grown over every outside
       source
     - -182.1
     - not run
     - not run
     - not run
   * - 04
     - regions taken off after global placement, before repair and
       legalization
     - +54.4
     - +33.9
     - +2.9
     - 385, 49
   * - 05
     - run 04, middle region 150 um
     - not read
     - not read
     - -0.5
     - 347, 129
   * - 06
     - run 04, middle region 170 um
     - not read
     - not read
     - -5.1
     - 379, 159
   * - 07
     - middle region 170 um holding the management block's core side too
     - +54.7
     - +5.6
     - +14.7
     - 21, 21
   * - 08
     - run 07 at 190 um
     - +68.9
     - +5.8
     - +23.2
     - 486, 57
   * - 09
     - run 07 with one site of padding in global placement
     - not read
     - not read
     - +6.5
     - 582, 173
   * - 10
     - run 08 with one site of padding
     - not read
     - not read
     - not read
     - 424, 145
   * - 11
     - run 07 with a 3 um column kept free in front of the memories
     - not read
     - not read
     - +14.7
     - 377, 88
   * - 12
     - run 07's settings in the main build
     - +54.7
     - +5.6
     - +14.7
     - 21, 21
   * - 13
     - strip flow constraints: the bound to a bank's scan input 175 ps
       shorter
     - +56.9
     - +11.8
     - +18.8
     - 603, 98

Run 13 is the trial's result, at the settings committed with this record.

Runs 01 to 03: the arbiters' logic and the repair buffers outside the region
----------------------------------------------------------------------------

The first placement put the four queues, the arbiters and the time counter
in a region at the middle of the height, as ST-1 asks, and left the worst
path at -155.8 ps: ``u_arbiter3.last_meter[0]`` to ``u_queue0.req_ready``,
whose AO221 stood at y 93.7 um, 78 um below its driver at y 171.7 and the
rest of the path at y 180. A region takes its unit's registers and only the
logic that they alone feed or drive. The arbiters' logic also reads the
management registers and the banks' sweep requests, so it stayed outside,
and the legalizer, which keeps every cell that is not a member out of a
region, pushed it to the nearest free rows, far off.

Run 02 let inputs from the management registers by name neither keep a cell
out nor bring it in. The region gained nothing, since the arbiters' inputs
come through unnamed logic. Run 03 let every outside source count so (the
cells that no member reaches through logic), after the crossbar regions had
taken their own. The region then held the arbiters' logic, but the repair
after global placement added buffers that belong to no region, and the
legalizer put those of the arbitration loop up to 85 um outside it
(``rebuffer4604`` at y 95.8 for a path at y 170 to 180): -182.1 ps.

Run 04: regions off before repair
---------------------------------

The strip's repair hook takes the regions off after global placement, which
they have shaped by then, and before the repair and legalization
(``flow/policer_strip/place_repair.tcl``). The compact top takes its regions
off before the tree; the strip does so one step earlier. The worst setup
rose to +54.4 ps placed and +33.9 ps after the tree, with hold repaired at
FF (+15.0 ps). Global routing left 49 edges in the reserve, most of them at
the two ends of the middle region.

Runs 05 to 11: the global route
-------------------------------

A taller middle region (05, 06) did not lower the count. The edges that
filled lay at the region's ends, and in run 04 the management block's core
side stood just outside its north end (260 of its 400 registers between y
240 and 300 um). That block reads every bank and every profile copy and
drives every crossbar and memory, so run 07 took it into the middle region,
as the plan for the strip puts it near the middle: 21 edges, by one track
each. Its registers then gathered at the region's north end, where a box of
27 x 15 um held 224 of them, 48 of the ECC monitor's and 395 repair
buffers, and most of the 21 edges lay there. Padding in global placement
(09, 10) and a free column in front of the memories (11) gave more. Between
these runs the count moves by hundreds for small changes, as between runs 12
and 13, whose only change is one flow constraint: it follows the placement's
draw more than the floorplan.

About 1,300 nets cross any line across the strip in the middle region
(1,277 at y 180, 1,353 at y 260 in run 13), 600 of them the repair's
rebuffered segments and 300 the profile memories' read data. Vertical layers
carry them: M3 is 58% used, M5 45% and M7 23%, against 13% on M2 and 9% on
M6. The edges that fill lie in the rows between the memory column and the
banks, at the ends of the middle region.

Runs 12 and 13: flat timing after the tree
------------------------------------------

Run 12, flat after the tree (``make flat-timing-strip-cts``: each bank's
routed netlist and extraction in all four places, the top's wires estimated
from its placement, 0.8 ns constraints), missed setup at SS by -35.2 ps on
``scan_in[3]`` into ``u_bank3`` (-31.0 on ``scan_in[6]``, also into bank 3).
A scan input keeps only a wire bound in functional mode, which ignores clock
latency, while the bank's timing view credits its own clock insertion
against the three input buffers behind its pin: the flow saw +125.0 ps on
the same path. The scan pins stand at the north end (ST-3) and bank 3 at the
south, 300 um away, where a chain of four small inverters took 307 ps. Run 13's flow constraints
take the bound to a bank's scan input 175 ps shorter, the upper end of the
banks' register arrival behind their pin; sign-off's constraints are
unchanged. The same paths then had +93.1 and +94.6 ps flat.

.. list-table::
   :header-rows: 1

   * - Flat after the tree, run 13
     - Setup (ps)
     - Hold (ps)
   * - functional, SS
     - -2.3
     - +40.0
   * - functional, FF
     - +152.4
     - +14.2
   * - shift, SS
     - +437.2
     - +40.0
   * - shift, FF
     - +625.6
     - +14.2

The worst flat path is a lane input, ``lane3_req_index[2]`` into
``u_queue3.head_index[2]`` (+13.4 ps in the flow's timer). It carries three
hold buffers (102 ps) that the flow's hold room on lane inputs asked for,
and the flat reference (the mean arrival over every register, the banks'
8,000 included, 321.6 ps) is about 16 ps later than the top's flops' mean
after the tree (305.5 ps). -2.3 ps is within the
trial's bound of 5% of the period; closing it belongs to routing.

Long paths against their budgets, run 13
----------------------------------------

Worst slack of each class of ``flow/policer_strip/path_classes.txt`` from
the flow's timer at SS. The 1.0 ns column is the layout after the tree timed
with the 1.0 GHz constraints, port budgets at the built tree's mean arrival.

.. list-table::
   :header-rows: 1

   * - Class (budget)
     - Placed
     - Tree
     - Global route
     - Tree, 1.0 ns
   * - lanes 0 and 3 inputs (335 ps inside)
     - +65.1
     - +13.4
     - +18.8
     - +214.0
   * - ``laneN_req_ready`` (230 ps from the register)
     - +103.9
     - +67.4
     - +66.7
     - +268.0
   * - lane outputs, all
     - +68.2
     - +49.1
     - +27.6
     - +249.6
   * - arbitration loop, queue head to queue (one cycle)
     - +59.2
     - +17.4
     - +37.6
     - +217.4
   * - arbiter grant
     - +75.9
     - +35.0
     - +48.2
     - +235.0
   * - queue pop and count
     - +59.2
     - +11.8
     - +18.8
     - +211.8
   * - crossbar, lane 0's memory to bank 3
     - +129.0
     - +92.6
     - +136.1
     - +292.6
   * - crossbar, every memory to every bank
     - +115.6
     - +72.2
     - +103.8
     - +272.2
   * - return, bank 3 to lane 0's return register (580 ps share)
     - +275.9
     - +208.0
     - +233.8
     - +408.0
   * - management reads of the banks
     - +161.4
     - +117.0
     - +170.4
     - +317.0
   * - management reads of the profile copies
     - +119.8
     - +86.9
     - +125.2
     - +286.9
   * - bank inputs (520 ps share)
     - +145.8
     - +82.2
     - +143.6
     - +282.2
   * - bank outputs (580 ps share)
     - +143.9
     - +84.9
     - +109.7
     - +284.9

The return from bank 3 takes 368.3 ps from the bank's pin to lane 0's
return register after the tree. Every class meets its budget at placement
and after the tree, so no wire stage was added (ST-2) and the strip's RTL
is release 2.1's. The arbitration loop stays inside the middle region.

Clock after the tree, run 13
----------------------------

``make clock-report-strip-cts``: the top's netlist after the tree with
wires estimated from its placement, each bank's routed netlist and
extraction in its four places, SS, functional mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Limit
   * - ``core_clk`` window over 11,975 flop and memory clock pins
     - 83.4 ps (298.7 to 382.1 ps)
     - 100 ps
   * - largest insertion
     - 382.1 ps, a bank's register-file write clock
     - 600 ps
   * - ``mgmt_clk`` window, 89 sinks
     - 1.3 ps
     - 100 ps
   * - hold buffers, both levels
     - 3.53% of cell area
     - 10%
   * - SLVT cells
     - 0
     - 25%

The tree put the top's flops at 298.7 to 312.4 ps and the bank pins at 146.7
to 147.7 ps, 6.7 ps short of the 165 ps offset, and each profile memory
within 15 ps of the flops' mean. The estimate behind this report first left
142 drivers without parasitics: the scan_en tree, which the estimate skips
while case analysis holds it constant. The estimate now lifts the case
(``flow/scripts/estimate_spef.tcl``); the compact top's check after the tree
reads the same script.

Floorplan rules and the early check, run 13
-------------------------------------------

``make check-floorplan-strip``: 28 rules pass, among them the slot (127.980
x 361.800 um), the outline (46,303.2 um²), the banks in one column on the
east edge, all MY, channels 2.15 to 2.20 um, the profile memories mirrored
in the spine, every pin on the west edge in the pin order file's order,
each lane's pins beside its bank, the register port and scan above lane 0,
the clock pins between lanes 1 and 2, row utilization 30.0% of 8,765 um²,
eight chains with one of management flops, and 493 clock gates with their
test enables on ``scan_en``. ``make check-floorplan-strip-reject`` moves
lane 3's valid pin into lane 0's quarter and sees exactly the pin order and
lane 3's quarter fail. ``signoff run signoff/policer_strip_1g25.toml --early``
on the placed DEF: lock, placement, constrained, exceptions and sdc pass
(SIGNOFF PARTIAL, as an early run is).

The compact top
---------------

The compact top's placement and tree were built twice from the same bank
views (built with 8 threads; the top with the default 4): once from the last
commit before the strip (81884f1) and once with the strip's flow in, which
moved the compact floorplan's helpers to ``flow/scripts/regions.tcl`` and
taught the tree hook a clock pin on the west edge. Both DEFs are equal byte
for byte: 3_place (md5 5707a093...) and 4_cts (md5 f10b3ccb...). The
comparison on the landing commit is in the README.

Pictures
--------

``doc/policer_strip_placement.png`` is run 13 placed: the memory column on
the west edge, the banks on the east, the middle region between banks 1 and
2, the crossbar strips along the banks and the spare groups in magenta.
