Bank run 05 and top run 10: supply grid sized for the banks' current
=====================================================================

Top run 09 failed sign-off on static IR drop alone::

    FAIL  ir  drop/VDD: 3.18% (at most 2), drop/VSS: 3.19%, at the middle row of u_bank1

The analysis at the top sees a bank only through its LEF, and draws each
bank strap's share of the bank's 94.5 mA at the middle of that strap. The
bank's straps were 0.12 um wide on M5, so a landing of the top's straps had a
single column of five cuts on each via level (5.6 ohm), and the strap itself
had 3.9 ohm per um. The top's M8 pitch of 4.118 um had been chosen to bring a
VDD and a VSS strap within 1 um of the middle row of every bank, which was
as close as both nets could come.

The specification (Power) now derives both grids from the current. The bank
keeps its 2.976 um pitch for each net, with 0.504 um straps and VDD and VSS
alternating every 1.488 um, which gives each landing five columns of cuts on
V5 and four on V6 and V7 (1.29 ohm for the stack). The top's M8 straps
repeat every 4 um on a regular grid, independent of where the banks are, and
its M9 straps every 6.4 um. The derivation bounds the top's drop at 7.2 mV
(1.0%) for the worst position of a bank's middle row between two M8 straps.
The via arrays were read back from the top's floorplan database::

    40 VIA56_5_5_114_114
    40 via6_7_504_1000_5_4_114_114
    40 via7_8_504_1000_5_4_114_114

Both levels were rebuilt with the new grid (bank run 05, top run 10, the
grid of commit e7bafee) and judged with the sign-off command's layout and
timing groups only (``--only placement,grid,routing,power,ir,slack,
electrical,drc,lvs`` for the bank, and the same less drc and lvs, plus macros
and clocks, for the top)::

    meter_bank  PASS  ir  drop 0.18% (1.27 mV), 66.2 mW
    policer     ir  drop/VDD 0.80% (5.61 mV), drop/VSS 0.80% (5.62 mV), 301.4 mW
                fail pending/drop/VDD: nothing fails under the pending row

The pending rows were then removed. The worst node of each net is still at
the middle of a bank strap. In ``u_bank1`` the VDD strap at x = 249.8 um
carries 3.76 mA from its middle, 1.53 mA down and 2.23 mA up, which matches
the derivation's 94.5 / 25 = 3.78 mA. The measured drop stays under the
derived bound because the bound assumes the worst alignment on both nets
and the whole bank's current in the two nearest M8 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank run 04 / top run 09
     - Bank run 05 / top run 10
   * - Bank strap width, cuts per landing (V5, V6, V7)
     - 0.12 um, 5, 5, 5
     - 0.504 um, 25, 20, 20
   * - Top M8 and M9 pitch for each net
     - 4.118 um (aimed at the banks' middle rows), 10.8 um
     - 4.0 um, 6.4 um (regular)
   * - Predicted top drop, worst alignment
     - 23.4 mV (3.3%)
     - 7.2 mV (1.0%)
   * - Top drop, VDD / VSS (sign-off)
     - 3.18% / 3.19%
     - 0.80% / 0.80%
   * - Bank drop (sign-off)
     - 0.44%
     - 0.18%
   * - Bank setup at SS / hold at FF (sign-off, ps)
     - +30.9 / +13.2
     - +41.5 / +12.4
   * - Top setup at SS / hold at FF (sign-off, ps)
     - +76.6 / +12.6
     - +82.1 / +12.6
   * - Bank global route, edges over capacity, after detailed route
     - 468, 0
     - 463, 0
   * - Top global route, edges using the 25% reserve
     - 26
     - 14

The wider bank straps take 35% of the bank's M5 tracks instead of about 10%,
and their stacks down to the M2 rails take M3 and M4 pads as wide as the
straps. Global routing of the bank moved overflow from M4 to M3 (M3 usage
57% against 42%), with about the same total, and detailed routing finished
clean. The stacks over the banks take more of M7 at the top, but the top's
global route used the reserve on fewer edges than before.

Not run in these trials: the function, logic and project groups, and the
drc and lvs of the top. The whole sign-off of both levels follows in the
next run record. The bank's clock tree in run 05 was built by the clock
scripts before their hookup check was added; the check does not change the
tree.

Whole sign-off from a clean checkout, and bank run 06
------------------------------------------------------

``make signoff`` on a clean checkout of commit ed564c8 rebuilt both levels
(the same layouts as bank run 05 and top run 10, to the picosecond) and ran
every check. The bank failed only on its record of figures, whose wire
length moved with the wider straps (109,090 um against 99,749 um recorded).
The top failed on the record, on levels (because the bank's run failed) and
on DRC::

    FAIL  drc  rule/M4.S.2: 22 of 'Min. horizontal spacing between M4 : 40nm' at (48.38, 159.47) ...
               rule/M4.W.3: 82 of 'M4 vertical width may not be an even integer multiple of its minimum width'

Every marker lay in ``u_bank0`` at the pin edge of the register file
``u_store3``. One VDD strap covered that edge, and the vias from the strap
onto the file's supply bars stood 24 nm from the wires that end on the
file's signal pins. Those vias also took the bar's full 0.096 um as their M4
pad, and since the register files have no layout of their own, the pad stood
alone with an even multiple of the M4 width. The bank's own DRC had passed.
Bank run 04 had no vias onto the bars at all, because the 0.12 um straps left
no room for one; the analysis passed, and the new grid now makes the
connection real.

Bank run 06 sets the strap pitch to 2.8944 um for each net, a tenth of the
register file pairs' pitch, so every pair sees the straps at the same place,
and places them at least 0.39 um from every pin edge. The vias onto the bars
and onto the rails keep to two columns of cuts, which keeps their M4 pads at
0.024 um, and frees M3 and M4 under the straps: the bank's global route had
440 edges over capacity against 463 (M3 27 against 111). In a check of the
bank's GDS, no M4 edge of an even multiple of the minimum width is left, and
detailed routing finished clean.
