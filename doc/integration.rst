Integration notes for the policer subsystem
============================================

The policer is a hard block of 252.018 x 193.86 um in ASAP7. It meters
packets for four ingress pipelines, whose lanes enter on its north edge, and
is configured through a register port on the west edge. The die carries two
copies. Inside, four hardened ``meter_bank`` partitions sit two either side
of a spine that holds the four profile memories, and the lanes' logic sits in
a band along the north edge, as the overview picture of the routed layout
shows (``policer_overview.png`` in the hand-off). What is seen at the pins
is specified in *Interface of the policer subsystem*. These notes give what
the chip needs to place, clock, time, power and test the block.

Figures come from release 2.1 (commit fd4c9bc), whose sign-off run made
top run 36 with bank run 27, unless a line names another run. Both levels
gave SIGNOFF PASS in that run at 0.8 ns and at 1.0 ns.

The strip top (release 3.0)
---------------------------

The strip top is the same subsystem laid out for a slot at most 128 um wide
and 400 um tall beside the smaller switch's column of ingress pipelines: the
same function, latencies, port budgets, constraints, register map, scan
chains and hardened bank, in a block of 127.98 x 361.80 um (46,303 um²)
with every signal pin on its west edge. Its hand-off folder is
``build/handoff-strip/`` (``make handoff``), with the same files as the
compact top's under the same names (Hand-off files), the timing views at both
clocks (``lib/policer_{slow,typical,fast}.lib`` at the 1.25 GHz constraints
and ``lib/policer_1g0_{slow,typical,fast}.lib`` at the 1.0 GHz ones) and the
strip's pin order as ``ingress_pin_order.csv``. The LEF, the Liberty views,
the constraints and the spare map are committed under ``views/strip/``.
Figures in this section come from the release 3.0 run (strip run 15, whose
layout equals strip run 14 of the working tree); the release record
*Release 3.0* gives the rest.

Outline, placement and pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The four banks stand in one column along the east edge, ``u_bank0`` at the
north, and the four profile memories in a column along the west edge. The
block may be placed at R0 or MX (lanes then run south to north). It must not
be mirrored in y or rotated, since its pins would then leave the west edge or
run against M6's direction. The west pins lie on M6 tracks.

.. list-table::
   :header-rows: 1

   * - Pins (west edge, M6)
     - Count
     - y (um), north to south
   * - register port and scan: ``mgmt_clk``, ``mgmt_rst_n``, ``mgmt_req``,
       ``mgmt_write``, ``mgmt_addr``, ``mgmt_wdata``, ``mgmt_ack``,
       ``mgmt_rdata``, ``scan_en``, ``scan_in``, ``scan_out``
     - 102
     - 360.78 to 300.18, 0.6 um apart
   * - lane 0
     - 43
     - 299.60 to 272.91, 0.64 um apart
   * - lane 1
     - 43
     - 268.75 to 182.99, 2.04 um apart
   * - ``core_clk``, ``core_rst_n``
     - 2
     - 181.20, 180.62
   * - lane 2
     - 43
     - 178.83 to 93.07, 2.04 um apart
   * - lane 3
     - 43
     - 88.91 to 3.15, 2.04 um apart

Within a lane the pins follow the ingress pipeline's order (``valid``,
``ready``, ``index``, ``profile``, ``length``, ``color`` of the request,
then ``valid``, ``color``, ``mark`` and ``drop`` of the result), from north
to south; the strip's pin order file gives the whole edge.

Clocks and budgets
^^^^^^^^^^^^^^^^^^

``core_clk`` enters at the middle of the west edge; ``mgmt_clk`` at its
north end. The port budgets and their reference are the compact top's (Port
budgets): 400 ps outside on lane inputs and 450 ps on lane outputs at both
clocks, 1.8 ns on the register port.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Strip, release 3.0 run
     - Compact top, release 2.1
   * - ``core_clk`` insertion, latest sink
     - 378.3 ps (``u_bank3/u_store7.u_ram/wclk``)
     - 381.0 ps
   * - ``core_clk`` arrival window, 11,975 sinks of both levels
     - 81.2 ps (297.1 to 378.3 ps)
     - 90.9 ps
   * - ``mgmt_clk`` insertion (window)
     - 179.5 ps (3.0 ps)
     - 171.0 ps (4.2 ps)
   * - ``minimum_period`` of ``core_clk`` in the slow view
     - 775.8 ps
     - 762.9 ps

Supply
^^^^^^

``VDD`` and ``VSS`` are pins on M9 and M8, as on the compact top. The M9
straps run the full height, 1.6 um wide, 20 of each net, with ``VSS`` at
x = 1.2 + 6.4k um and ``VDD`` at x = 4.4 + 6.4k um (k = 0 to 19). The M8
straps run the full width, 1.0 um wide, with ``VSS`` at y = 0.5 + 4k um (91
straps) and ``VDD`` at y = 2.5 + 4k um (90 straps). The chip joins the
subsystem on M9 along its whole height, so that no bank is fed from one
end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip, release 3.0 run
     - Compact top, release 2.1
   * - power in the sustained workload, TT, 0.7 V
     - 182.3 mW at 1.25 GHz (260 mA a rail), 148.1 mW at 1.0 GHz
     - 181.1 and 147.1 mW
   * - static drop inside the top, ideal supplies at its M9 straps
     - 0.56% on the worse rail (3.9 mV) at 1.25 GHz, 0.45% at 1.0 GHz
     - 0.47% and 0.38%
   * - drop of the subsystem, top and bank added
     - 0.78% at 1.25 GHz
     - 0.69%

The strip draws 1.2 mW more than the compact top at 1.25 GHz, 1.4 mW of it
in switching on its longer wires (417,692 um routed against 374,358 um).

Changes for the chip after release 3.1
--------------------------------------

Commit e91516c changes the banks' sweep and lays the bank and both tops out
again. Outlines, pins, the lane bit order, the supply straps, the register
map, the constraints' budgets and both tops' LEFs are unchanged. For the chip:

* A bank now also asks for a forced slot once six sweep visits are
  waiting (*Interface of the policer subsystem*, section Sweep). Traffic
  that reads the memory of the sweep's next meter in every cycle then costs
  that bank one slot in 16 cycles at ``TICK`` 0 (one in ``16 x 2^k`` cycles
  in general), where before it let the sweep fall behind until idle meters
  were metered wrongly. Spread traffic is not affected.
* New timing views, GDS, netlists and parasitics in both hand-off folders.
  Clock figures at SS from the sign-off run of e91516c (top run 47, strip
  run 21), flat over both levels: ``core_clk`` window 75.3 ps on the compact
  top and 67.2 ps on the strip, latest sink 395.8 and 364.0 ps;
  ``mgmt_clk`` insertion 140.2 and 147.3 ps. The slow views give a
  ``minimum_period`` for ``core_clk`` of 766.9 ps (compact) and 764.0 ps
  (strip).
* Power in the sustained workload at TT: 181.4 mW (compact) and 182.9 mW
  (strip) at 1.25 GHz, 147.3 and 148.5 mW at 1.0 GHz; static drop inside
  the top 0.60% and 0.52% at 1.25 GHz.
* Spares: 432 cells in 24 groups on each top, every logic cell within
  75.9 um (compact) and 29.5 um (strip) of a group; the spare maps in the
  hand-off folders are the new ones.

Changes for the chip in release 3.1
-----------------------------------

Release 3.1 (commit 7a4dc39) lays both tops out again on the same bank.
Outlines, pins, the lane bit order, the supply straps, the register map,
the constraints' budgets and both LEFs' pins are unchanged. For the chip:

* ``scan_out`` is 0 in functional mode from reset on, and in shift mode
  carries each chain's value through an AND with ``scan_en`` at the pin
  (Scan; *Interface of the policer subsystem*). The path from the
  ``scan_en`` pin to each ``scan_out`` pin is held to 250 ps (Port
  budgets), and each hand-off folder has shift-mode timing views
  (``lib/policer_shift_{slow,typical,fast}.lib``) with those arcs.
* Clock figures at SS from the release 3.1 run (top run 44, strip run 18),
  flat over both levels: ``core_clk`` window 67.7 ps on the compact top and
  70.9 ps on the strip (release 2.1 and 3.0: 90.9 and 81.2 ps), latest sink
  378.5 and 371.6 ps; ``mgmt_clk`` insertion 139.1 and 182.2 ps. The slow
  views give a ``minimum_period`` for ``core_clk`` of 774.6 ps (compact) and
  758.9 ps (strip).
* Power in the sustained workload at TT: 181.2 mW (compact) and 182.3 mW
  (strip) at 1.25 GHz, 147.1 and 148.1 mW at 1.0 GHz; static drop inside
  the top 0.48% and 0.50% at 1.25 GHz.
* Spares: 432 cells in 24 groups on each top, every logic cell within
  69.9 um (compact) and 31.0 um (strip) of a group; the spare maps in the
  hand-off folders are the new ones.

The figures elsewhere in these notes keep the run that they name.

Changes for the chip in release 2.1
-----------------------------------

Release 2.1 gates the clocks of the banks' register files, so that the
subsystem draws 181.1 mW in the sustained workload at 1.25 GHz and
147.1 mW at 1.0 GHz (release 2.0: 375.3 and 301.6 mW). The outline, every
pin, the lane bit order, the supply straps and the LEF are unchanged, as
are the function, the latencies and the port budgets. Both levels have new
layouts.

* Power: 181.1 mW at 1.25 GHz (TT), so about 259 mA per rail, and
  147.1 mW at 1.0 GHz. A bank draws 33.9 mW at 1.25 GHz, of which its
  eight register files 26.5 mW (74.9 mW in release 2.0). Half of the
  subsystem's power is now the memories' fixed figure of the limits (2.5 mW
  a register file and 5.0 mW a profile memory at 1.25 GHz), which gating
  does not touch. The power follows the traffic more than before: a bank's
  register files draw about 6.7 mW more at 1.25 GHz with an operation in
  every cycle than idle.
* Static drop: 0.47% inside the top and 0.22% inside a bank (release
  2.0: 0.87% and 0.60%).
* Timing views, at SS with 20 ps of slew on the clock and the pin and 5 fF
  of load (release 2.0 in the same terms): the ``minimum_period`` of
  ``core_clk`` is 762.9 ps (773.0 ps), the lanes' setup constraints are
  -48.6 to +43.8 ps (-92.4 to +27.7 ps) and their hold constraints +74.2 to
  +165.7 ps (+122.3 to +217.5 ps), and the lane outputs come 379.4 to 473.0
  ps after the clock pin (407.1 to 493.5 ps).
* Scan: the register files' clock gates open in shift, since their test
  enable is ``scan_en``; chains, lengths and order are unchanged.

Changes for the chip in release 2.0
-----------------------------------

Release 2.0 is a new layout of the subsystem that runs ``core_clk`` at up to
1.25 GHz (0.8 ns). It drops into release 1.2's place: the outline, every
pin, the lane bit order, the supply straps and the LEF are unchanged (the
LEF is byte for byte release 1.2's). The function is revision 1's, as in
release 1.3, so ``STATUS`` reads 0x11 and pre-color 3 comes back red with
drop 1. Latency, readiness and throughput are counted in cycles and do not
change.

* Clock: the same layout signs at 0.8 ns with the 1.25 GHz constraints and
  at 1.0 ns with the 1.0 GHz constraints, so it replaces release 1.3 at
  either speed. ``mgmt_clk`` stays at 4 ns and shift at 100 MHz.
* Port budgets: the lane budgets stay at 400 ps in and 450 ps out at both
  speeds, because the ingress pipelines' wires keep their length. The
  register port keeps 1.8 ns. In the 1.25 GHz constraints the crossings, the
  scan chain ends and the resets are bounded by 0.8 ns instead of 1.0 ns.
* Constraints: ``sdc/policer_1g25_{func,shift}.sdc`` are the 1.25 GHz
  constraints and ``sdc/policer_{func,shift}.sdc`` the 1.0 GHz ones. The
  Liberty views are written at the 1.25 GHz constraints. Their
  ``minimum_period`` of ``core_clk`` at SS is 773.0 ps (release 1.3: 959.3
  ps).
* Timing views: at SS with 20 ps of slew, the lanes' setup constraints are
  -85.6 to +34.5 ps (release 1.3: -79.7 to +203.9 ps) and their hold
  constraints +114.8 to +209.9 ps (+37.0 to +178.9 ps), because the lane
  inputs now carry more hold cells on their own branch. The lane outputs
  come 535.8 to 809.2 ps after the clock pin (534.4 to 825.1 ps). The
  ``core_clk`` clock tree paths are 241.5 to 327.6 ps (239.6 to 334.5 ps).
* Power: 375.3 mW in the sustained workload at 1.25 GHz (TT), against 301.3
  mW at 1.0 GHz, so 536 mA per rail. The static drop is 0.87% inside the top
  and 0.60% inside a bank at the memories' scaled power.
* Scan: the chains, their lengths and their order are unchanged.

Changes for the chip in release 1.3
-----------------------------------

Release 1.3 is revision 1 of the subsystem, made in metal and via layers on
release 1.2's base layers. Every cell, the fill, the outline, the pins, the
ports, the supply straps and the budgets stay as they are.

* Function: a lane request with pre-color 3 comes back red with drop 1 and
  debits neither bucket, in both modes. The ingress pipeline should use
  pre-color 3 only for packets that it drops anyway.
* ``STATUS[7:4]`` reads the revision, 1, so ``STATUS`` reads 0x11 once
  initialization is done. Driver software that must run on both releases
  reads it (*Interface of the policer subsystem*, Revisions).
* Views: the LEF and both constraint files are those of release 1.2. In
  the Liberty views the setup constraints of ``mgmt_addr`` and
  ``mgmt_write`` against ``mgmt_clk`` grow by up to 18.4 ps at SS (10.7 ps
  typical, 7.4 ps fast), because the status-read decode now also drives the
  revision gate; the port's 4 ns period leaves them far from binding. Every
  other arc of the 483 timing groups moves by 0.5 ps or less. The netlists,
  SPEF, GDS and spare maps are new. The hand-off folder of release 1.3 is built by ``make handoff``
  in ``build/rev1/handoff`` and has the same layout as release 1.2's.
* Timing: the bank's hold at FF is +9.8 ps instead of +10.2 ps; every other
  slack, clock figure, power and drop figure is within 0.1 ps, 0.1 mW or
  0.01 points of release 1.2 (the release record *Release 1.3*).
* Spares: four of the bank's spare cells (groups 06 and 14, in every bank
  instance) and one of the top's (group 23) are used; the spare maps mark
  them.

Changes for the chip since release 1.1
---------------------------------------

Release 1.2 keeps the outline, the pins, the supply straps, the ports and
the budgets of release 1.1. It adds spare cells to both levels for
metal-only changes (a spare map of each level is in the hand-off), and
balances the eight scan chains to 1,701 flops at most (below). The clock's
insertion delay at SS fell from 394.1 to 382.4 ps, and the Liberty views'
clock tree paths changed with it. The chip must take the new Liberty views,
constraints and scan chain lengths of this release; the LEF is unchanged.

Changes in release 1.1 against release 1.0
------------------------------------------

Release 1.1 has a new outline and new pin positions. The block shrank from
289.224 x 222.48 um to 252.018 x 193.86 um (64,346.6 to 48,856.2 um²), so
every pin of the north and west edges moved, and the M8 and M9 straps are
shorter and fewer. The pin order, the edges, the layers, the track grid and
the strap pitches are unchanged, as are the ports, the budgets, the reset
sequence, the register port and the scan chains. The clock's insertion delay
at SS rose from 374.3 to 394.1 ps. The chip must take the new LEF, Liberty
views and constraints of this release.

Hand-off files
--------------

``make handoff`` writes the files below to ``build/handoff/``, with a
``MANIFEST`` that gives each file's checksum, what made it and from which
database. The LEF, the Liberty views and the constraints are also committed
under ``views/``, and sign-off compares the committed copies with those that
``make handoff`` builds. GDS, netlists and SPEF are never committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``gds/policer.gds``
     - the subsystem with the four banks' own layout merged in
   * - ``lef/policer.lef``
     - abstract: pins with their layer and edge, the M8 and M9 supply
       straps, obstructions by layer
   * - ``lib/policer_{slow,typical,fast}.lib``
     - timing views at SS, TT and FF, functional mode at 1.25 GHz
   * - ``lib/policer_shift_{slow,typical,fast}.lib``
     - timing views at SS, TT and FF, shift mode at 100 MHz, with the arcs
       to ``scan_out`` and from ``scan_en``
   * - ``sdc/policer_1g25_{func,shift}.sdc``, ``sdc/policer_{func,shift}.sdc``
     - constraints of each mode at 1.25 GHz and at 1.0 GHz, with every
       value written out
   * - ``verilog/policer.v``, ``verilog/meter_bank.v``
     - routed netlists of both levels, as signed off
   * - ``spef/{policer,meter_bank}_{slow,typical,fast}.spef``
     - parasitics of both levels, as signed off
   * - ``partition/meter_bank.lef``, ``partition/meter_bank_*.lib``
     - the bank's abstract and its views at three corners
   * - ``partition/meter_bank_1g25_{func,shift}.sdc``,
       ``partition/meter_bank_{func,shift}.sdc``
     - the bank's port budgets as its own constraints at each speed
   * - ``ingress_pin_order.csv``
     - the order of the lane pins along the north edge
   * - ``policer_overview.png``
     - the overview picture

The memories have no layout. The platform gives ``fakeram_256x128`` (the
four profile memories of the top) and ``fakeregfile_128x64`` (eight in each
bank) a LEF and a Liberty view but no GDS, so their cells in the merged GDS
are empty. The chip must bring real memories with the same pins and outline
before tape-out. The merge step fails on any other empty cell.

For flat timing, read both netlists, link ``policer``, read the top's SPEF
and the bank's SPEF once for each of ``u_bank0`` to ``u_bank3`` (with
``read_spef -path``), and read the mode's SDC. The three SPEF files of a
level are one extraction, because one set of RC rules serves every corner.

Outline and placement
---------------------

The outline is 252.018 um wide and 193.86 um high, a whole number of the
subsystem's sites (0.054 um) and rows (0.27 um). The block may be placed at
R0, MY, MX or R180. It must not be rotated by 90 degrees, because its pins
(M6 and M7) and supply straps (M8 and M9) would then run against their
layers' preferred directions. R0 keeps the lanes on the north edge in the
order that the ingress pipelines expect. MY also keeps them north but puts
lane 3 at the west end, reverses the pin order within each lane and moves
the register port to the east edge. MX and R180 put the lanes on the south
edge. The ingress pipelines must be placed to match. The north pins lie on
M7 tracks and the west pins on M6 tracks at 0.016 + 0.064n um from the
block's origin, so the block must be placed where the chip's M6 and M7
tracks fall on the same grid.

Some shapes reach up to 0.023 um past the north and south edges (the cell
rails and the supply straps end centred on the edge). The LEF clips its
obstructions to the outline, so the chip must keep its own shapes clear of
that margin.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Place
   * - north
     - M7
     - the four lanes (43 pins each), ``core_clk``, ``core_rst_n``
     - lane 0 from x = 2.0 um to lane 3 at x = 250.0 um, ``core_clk`` at
       x = 126.03 um, ``core_rst_n`` 0.96 um east of it
   * - west
     - M6
     - the register port, ``mgmt_clk``, ``mgmt_rst_n``, ``scan_en``,
       ``scan_in``, ``scan_out`` (102 pins)
     - from y = 192.85 um (``mgmt_clk``) down to y = 178.64 um
       (``scan_out[7]``), beside the management block
   * - whole area
     - M8, M9
     - ``VDD``, ``VSS``
     - see Supply

Each lane owns a quarter of the north edge, lanes 0 to 3 from west to east,
and its 43 pins are spread evenly there (about 1.40 um apart). Within a lane
the pins follow the ingress pipeline's pin order: ``valid``, ``ready``,
``index[0]`` to ``index[11]``, ``profile[0]`` to ``profile[7]``,
``length[0]`` to ``length[13]``, ``color[0]`` and ``color[1]`` of the
request, then ``valid``, ``color[0]``, ``color[1]``, ``mark`` and ``drop`` of
the result, from west to east. The order is specified in the pin order table
kept with the design and handed off as ``ingress_pin_order.csv``, which the
layout's pin script reads (*Policer subsystem specification*, section Pins).
The register port and scan run from north to south in the order
``mgmt_clk``, ``mgmt_rst_n``, ``mgmt_req``, ``mgmt_write``, ``mgmt_addr``,
``mgmt_wdata``, ``mgmt_ack``, ``mgmt_rdata``, ``scan_en``, ``scan_in``,
``scan_out``, each bus from bit 0. The LEF marks the edge of every pin in a
comment.

Clocks
------

``core_clk`` enters at the centre of the north edge and runs down the spine
as a trunk. Each bank builds its own tree, and the top balances its flops
and the profile memories to the banks' own sinks. ``mgmt_clk`` enters at the
top of the west edge and clocks only the management block's port side.

.. list-table::
   :header-rows: 1

   * - Figure at SS, from the ``core_clk`` or ``mgmt_clk`` pin
     - Measured
     - Limit
     - Run
   * - ``core_clk`` insertion, latest sink (``u_bank2/u_store7.u_ram/wclk``)
     - 381.0 ps
     - 600 ps
     - flat clock report, top run 36
   * - ``core_clk`` earliest sink (``u_profile2.u_ram/clk``)
     - 290.1 ps
     -
     - flat clock report, top run 36
   * - ``core_clk`` arrival window over 11,975 sinks of both levels
     - 90.9 ps
     - 100 ps
     - flat clock report, top run 36
   * - ``mgmt_clk`` insertion (window)
     - 166.7 to 171.0 ps (4.2 ps)
     - 600 ps (100 ps)
     - flat clock report, top run 36
   * - ``core_clk`` clock tree paths in the Liberty view, rising edge with
       20 ps of slew
     - 242.1 to 321.2 ps (TT 173.5 to 237.9, FF 132.0 to 190.4)
     -
     - hand-off views, top run 36

These figures were measured with a ``BUFx4_ASAP7_75t_R`` driving each clock
pin. The 600 ps limit on the insertion delay is set so that the subsystem
matches the ingress pipelines at the far end of the lanes.

The chip's tree must treat each clock pin as a sink with the subsystem's
insertion delay behind it. The lane budgets count from the mean arrival at
the subsystem's port registers, so the chip must deliver the edge to
``core_clk`` early by that amount relative to the flops of the ingress
pipelines. The hand-off constraints name the register at that mean
(``u_queue0.grant_length[1]`` for ``core_clk``, ``u_mgmt_port.held_wdata[3]``
for ``mgmt_clk``); its arrival was not extracted as a figure for release
2.0 (release 1.1: 320.1 ps at SS). The Liberty views carry the range as
``min_clock_tree_path`` and ``max_clock_tree_path`` against the slew at the
pin, for example 241.5 to 327.6 ps for a rising edge with 20 ps of slew at
SS (release 1.2: 239.6 to 334.5 ps). Drive the pin
from one buffer close to it, with a slew no worse than that of
``BUFx4_ASAP7_75t_R`` into the pin's 3.5 fF. The two clocks are
asynchronous to each other and need no relation in the chip. Both run at
100 MHz in shift mode.

Port budgets
------------

Each budget is the part of the period that the chip may use outside the
pin, counted from the mean clock arrival at the subsystem's port registers
(*Policer subsystem specification*, section Timing budgets). The
constraints name that arrival as a register chosen with ``-reference_pin``.
Every minimum delay is 0, so data at an input must not change before that
arrival, and an output never changes before it. Every input is timed as
driven by a ``BUFx4_ASAP7_75t_R``, and every output with a 5 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside, most
     - Left inside
   * - lane inputs (``laneN_req_valid``, ``index``, ``profile``, ``length``,
       ``color``)
     - ``core_clk``
     - 400 ps
     - 335 ps to the queue register at 0.8 ns, 535 ps at 1.0 ns
   * - lane outputs (``laneN_req_ready``, ``laneN_res_*``)
     - ``core_clk``
     - 450 ps
     - 230 ps from the output register at 0.8 ns, 430 ps at 1.0 ns
   * - register port inputs and outputs
     - ``mgmt_clk``
     - 1.8 ns
     - 2,045 ps
   * - ``scan_in``, ``scan_out`` in shift mode
     - ``core_clk``, chain 7 on ``mgmt_clk``
     - 2.0 ns
     -
   * - ``scan_in`` in functional mode
     - none
     - a wire bound of one core period (0.8 ns, or 1.0 ns in the 1.0 GHz
       constraints)
     -
   * - ``scan_out`` in functional mode
     - none
     - none: 0, held by ``scan_en``
     -
   * - ``scan_en`` to ``scan_out`` in shift mode
     - none
     - 250 ps from the ``scan_en`` pin to each ``scan_out`` pin, as an input
       delay of 7,720 ps on ``scan_en`` in the 10 ns shift cycle
     -
   * - ``core_rst_n``, ``mgmt_rst_n``
     - none
     - a wire bound of one core period to the first synchronizer stage, no
       hold check
     -

In top run 36 at 0.8 ns the worst setup slack at SS was +40.0 ps, on a lane
input into its queue's head (``lane1_req_index[1]``), and the worst hold
slack at FF +13.5 ps, inside the lane queues (sign-off). The worst lane
output slacks were +291.1 ps of setup at SS at 1.0 ns and +64.3 ps of hold
at FF (sign-off). Flat timing of both levels met setup at SS by +18.7 ps, on
a lane input, and hold at FF by +13.5 ps (top run 36 with bank run 27). At
1.0 ns the same layouts met flat setup by +218.7 ps.

The hand-off constraints choose one reference register for all three
corners, where sign-off chose one for each corner, so the slack on port
paths can differ from sign-off's by a few picoseconds. In top run 09, on the
worst input path at SS, the same timer gave +78.2 ps with the hand-off
constraints and +76.2 ps with the source constraints.

Reset
-----

Each reset pin is asserted asynchronously, may fall at any time, and passes
a two-flop synchronizer in its own clock domain. Both clocks must run during
reset. The sequence is:

1. Start ``core_clk`` and ``mgmt_clk``, and hold ``scan_en`` at 0.
2. Drive ``core_rst_n`` and ``mgmt_rst_n`` low.
3. Hold ``core_rst_n`` low for at least 64 ``core_clk`` cycles and
   ``mgmt_rst_n`` for at least 16 ``mgmt_clk`` cycles (64 ns each at 1.0 GHz
   and 250 MHz).
4. Release them, in either order. At power-up, ``core_rst_n`` must not rise
   earlier than three ``mgmt_clk`` cycles after ``mgmt_rst_n`` has fallen.
5. Wait for initialization. The lanes become ready within 1,200 ``core_clk``
   cycles after ``core_rst_n`` rises, and bit 0 of ``STATUS`` shows that
   initialization is done. The register port answers ``STATUS`` during core
   reset and initialization.
6. Write the profiles. Until then every profile is zero, and every request of
   nonzero length is red.

What each reset clears, and what a reset of one domain alone does, is given
in *Interface of the policer subsystem*, section Resets.

Register port
-------------

The register port is synchronous to ``mgmt_clk``, which is asynchronous to
``core_clk``. The subsystem makes every crossing itself, with a four-phase
handshake through two-flop synchronizers, so the chip connects the port to a
master on ``mgmt_clk`` and adds no synchronizer of its own. The master must
hold ``mgmt_write``, ``mgmt_addr`` and ``mgmt_wdata`` stable with
``mgmt_req`` until it sees ``mgmt_ack``, and must not raise ``mgmt_req``
again until it has seen ``mgmt_ack`` low (*Interface of the policer
subsystem*, section Register port protocol). ``mgmt_clk`` may run at up to
250 MHz. The chip's constraints need no path between the two clocks,
because the subsystem's own crossings carry a 1.0 ns bound and no hold
check.

Scan
----

The subsystem is full scan, with eight chains from ``scan_in[i]`` to
``scan_out[i]``. ``scan_en`` is active high. It selects shift in every scan
flop and opens every clock gate through its test enable, so it must be 0 in
functional mode. It drives its own buffer tree inside the block.

Each chain ends in an AND with ``scan_en`` beside its ``scan_out`` pin, so
``scan_out`` is 0 in functional mode and after reset, and the chain's last
bit in shift mode. The gates take ``scan_en`` from the pin's buffer, ahead of
the buffer tree. After a capture the first bit of every unload appears at
``scan_out`` when ``scan_en`` rises, and the block holds that path to 250 ps
from the ``scan_en`` pin to each ``scan_out`` pin (about 130 ps at SS in the
layouts). The shift constraints write it as an input delay of 7,720 ps on
``scan_en``, which leaves 250 ps before the scan outputs' 2,000 ps output
delay. The chip must raise ``scan_en`` early enough before the
tester's strobe to cover that and its own wires to the pins.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Shift clock
     - Contents
   * - 0 to 3
     - 1,701
     - ``core_clk``
     - chain 0 of ``u_bank0`` to ``u_bank3``, one bank each
   * - 4
     - 1,700
     - ``core_clk``
     - chain 1 of ``u_bank0`` and ``u_bank2`` (301 flops each), then top flops
   * - 5, 6
     - 1,700, 1,701
     - ``core_clk``
     - chain 1 of ``u_bank1`` or ``u_bank3``, then top flops
   * - 7
     - 86
     - ``mgmt_clk``
     - the ``mgmt_clk`` flops

The chains hold 11,991 flops, the spare flops included, as counted by the
scan shift simulation on the routed netlists of release 2.1 (bank run 27 and top run 36). A pattern takes
1,701 shift cycles, 17.0 us at 100 MHz. The kit's scan flop has only an
inverted output, so every flop inverts the shifted bit, and a chain of odd
length delivers the complement at its output. No chain crosses between the
clocks, and the first stage of every synchronizer stays off the chains. Both
clocks run at 100 MHz in shift mode, with the budgets above.

Supply
------

``VDD`` and ``VSS`` are pins on M9 and M8. The M9 straps run the full height
of the block, 1.6 um wide, 39 of each net, with ``VSS`` at x = 1.2 + 6.4k um
and ``VDD`` at x = 4.4 + 6.4k um (k = 0 to 38). The M8 straps run the full
width, 1.0 um wide, with ``VSS`` at y = 0.5 + 4k um (49 straps) and ``VDD``
at y = 2.5 + 4k um (48 straps), giving each strap's lower edge. The LEF
gives every strap. The chip joins the subsystem on M9, by continuing
its own M9 straps onto these at the north and south edges or by landing on
them from above. The M1 and M2 rails end at the east and west
edges but are no pins, and the chip must not join them there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power in the sustained workload at 1.25 GHz, TT, 0.7 V
     - 181.1 mW (the four banks 33.9 mW each; release 2.0: 375.3 mW); 147.1
       mW at 1.0 GHz
     - sign-off, top run 36 and bank run 27
   * - current per rail (``VDD`` in, ``VSS`` out)
     - 259 mA
     - from the power above
   * - static drop inside the top, ideal supplies at its M9 straps
     - 0.47% on the worse rail (3.3 mV)
     - sign-off, top run 36
   * - static drop inside a bank, ideal supplies at its M5 straps
     - 0.22% on the worse rail
     - sign-off, bank run 27
   * - drop of the subsystem, both levels added
     - 0.69% on the worse rail
     - top run 36 with bank run 27

The 3% limit per rail is shared out between the levels, 2.0% to the top and
1.0% to a bank (*Policer subsystem specification*, section Power), measured
from ideal supplies at the subsystem's M9 pins. The subsystem uses 0.69% at
most, with the memories' power scaled to 1.25 GHz (2.5 mW for each register
file and 5.0 mW for each profile memory). The drop of the chip's own grid up to those pins is not part of these
figures. The analysis counts each register file's Liberty power plus the
specification's 2 mW, so these figures are higher than the specification's
memory power would give.

Routing over the block
----------------------

The subsystem uses every metal layer over its whole area. Its signals run on
M2 to M7, the banks' straps and the top's straps over the logic on M5, and
the top's supply straps on M8 (1 um straps with 1 um spacing) and M9. The
LEF obstructs M1 to M9 over the whole outline. The chip routes no signal
over the block on any layer, and on M9 only continues its own supply straps
onto the subsystem's M9 pins.

Figures that rest on the memories' views
-----------------------------------------

``fakeram_256x128`` and ``fakeregfile_128x64`` have one Liberty view, at the
typical corner, used at every corner. The constraints therefore give their
cells twice the derate of the other cells (10%). These figures rest on those
views and are estimates:

* the clock tree paths of ``core_clk`` in the subsystem's Liberty views,
  and the insertion delay and arrival window above, whose latest sink is a
  profile memory's clock pin (the pins' loads come from the typical views);
* every path that starts or ends at a memory, in the top and in the banks,
  at every corner;
* the power, the current per rail and the supply drop, which take each
  memory's Liberty power and add the specification's 2.5 mW for each
  ``fakeregfile_128x64`` and 5.0 mW for each ``fakeram_256x128`` at
  1.25 GHz (2 and 4 mW at 1.0 GHz).

No arc of the subsystem's Liberty views passes through a memory, because
every port meets a register first. The LEF rests on none of these views.

Open items at hand-off
----------------------

* Release 2.0 is signed off at both levels at 0.8 ns and at 1.0 ns. At
  0.8 ns the worst setup slack is +20.4 ps at the top and +31.6 ps in a
  bank, and the flat ``core_clk`` arrival window is 75.5 ps against the 100
  ps limit (the release record *Release 2.0* gives the paths).
* The memories have no layout and typical-only timing views, so the GDS has
  empty memory cells and the figures listed above are estimates.
* The functional Liberty views have no arc to ``scan_out``, which is
  constant there. The shift-mode views (``policer_shift_*.lib``) have them,
  written with the scan-enable buffering held at 1 and the ``scan_en`` pin
  live.
* The Liberty views leave out the exceptions that end at a pin (the reset
  pins' wire bound to their synchronizers), so they time ``core_rst_n`` and ``mgmt_rst_n`` against their clocks in one
  cycle, which is tighter than the constraints.
* The Liberty views and the constraints were written from the layout's own
  extraction, so that they need no sign-off output, and the SPEF files are
  sign-off's. On the worst setup endpoint at SS of release 1.1 the two
  timings differed by 10.4 ps (+70.1 ps against +80.5 ps, top run 16); this
  was not measured again for release 1.2.
