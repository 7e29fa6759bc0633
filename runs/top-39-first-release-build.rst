Top runs 39 to 43: the first release 3.1 build and the compact top again
========================================================================

Commit ca0a98b held release 3.1's changes with the views of top run 38 and
strip run 16, and was built from a clean checkout with an empty build folder
(bank run 29, top run 39, strip run 17; the same layouts as runs 38 and 16,
DEFs equal). ``make signoff SIGNOFF_ARGS=--record`` signed all six
configurations, and failed on one own check::

    SIGNOFF PASS meter_bank_1g25: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS policer_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer_strip_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer_strip: 30 passed; not applicable: frozen, antenna, faults, record
    FAIL func SS setup worst -3.4 ps, total negative -3.4 ps      (flat-timing, compact top)
    levels 0, own checks 2

``make handoff`` then failed reading back the compact top's shift
constraints in a clean timer session::

    Warning 1551: build/handoff/sdc/policer_1g25_shift.sdc line 584, 'scan_out_0_buffer/Y' is not a valid endpoint.

Every other own check of both tops passed, the new ones included (reset
check on both routed tops, scan capture, their bad inputs, the output
register and spare rules). The release runs were not started. The recorded
figures stayed in that checkout and are not in ``runs/signoff.csv``.

Causes and fixes
----------------

**Shift bound.** The bound from ``scan_en`` to the ``scan_out`` buffers
ended at an inner pin. The layout's timer took it, but a plain timer takes
only register data pins and output ports as the end of a delay bound, so a
chip's timer would drop the line. A load pin (``scan_out_*_buffer/A``) was
refused the same way. A bound to the port would count the port's 2,000 ps
output delay. The bound is now an input delay on ``scan_en`` of
10,000 - 2,000 - 30 - 250 = 7,720 ps (max; min 0, as sign-off's port rules
ask), which leaves the same 250 ps from pin to pin, and the launch of
``scan_en`` under the clock of the other chains is a false path. The
read-back then passed (worst shift slack 118.4 ps on that path).

**Flat setup at SS, -3.4 ps.** The failing path was a lane output::

    u_return.lane_mark[1] -> output217 -> hold5129 -> hold6313 -> hold6066 -> lane1_res_mark
    601.3 ps arrival, 597.9 ps required (flat mean arrival, bank 3's register)

The flow counts the lane outputs' hold with 30 ps of room (the constraints'
comment gives why), and bought it here with three hold buffers, 125 ps.
Flat hold at FF on that output was +67.9 ps, far more than needed. The
compact flow's room on the lane outputs went to 20 ps; the strip keeps
30 ps and its layout is unchanged (DEF md5 equal).

**Top run 40 (20 ps of room).** Flat setup at SS then missed by 23.2 ps on
another path::

    scan_in[2] -> scan_in_2_buffer -> rebuffer4194 -> load_slew3436 -> rebuffer4195
      -> u_bank2/hold2196..2198 -> u_bank2/b0_actions[3]/SI        809.1 ps against 785.8 ps

This is the case of strip run 05: the bank's timing view credits its clock
insertion against the buffers behind its scan input, so the flow saw slack
that flat timing does not. The strip's flow had bounded the banks' scan
inputs 175 ps shorter since then; that bound moved into the compact top's
flow constraints, which the strip reads too (the strip's DEF stayed equal).

**Top run 41.** Every sign-off group that the runs check passed (setup
+23.4 ps, hold +13.8 ps), flat timing passed (func SS setup +15.1 ps, FF
hold +13.8 ps) and the window was 76.2 ps, but the spare reach rule failed
at placement::

    FAIL spare reach: 24 groups, farthest of 13823 logic cells 80.5 um from a group (_11948_), at most 76.7

The two groups that move by distance went to the cells farthest from every
group at global placement, 101.1 and 84.5 um away, which left a third spot
at the spine's south end. Three groups move now.

**Top run 42.** The rule passes (69.9 um at placement), and so does every
check that these runs made:

.. list-table::
   :header-rows: 1

   * - Figure, 0.8 ns
     - Release 3.0
     - Top run 39
     - Top run 40
     - Top run 41
     - Top run 42
   * - Sign-off setup at SS / hold at FF (ps)
     - +40.0 / +13.5
     - +32.3 / +11.5
     - +34.5 / +13.4
     - +23.4 / +13.8
     - +27.5 / +14.0
   * - Flat func SS setup / FF hold (ps)
     - +18.7 / +13.5
     - -3.4 / +11.5
     - -23.2 / +13.4
     - +15.1 / +13.8
     - +9.8 / +13.0
   * - Flat window at SS (ps)
     - 90.9
     - 72.4
     - 67.3
     - 76.2
     - 92.0
   * - Spare reach at placement (um)
     - 79.2 (final)
     - 45.7
     - not read
     - 80.5
     - 69.9

Top run 42's flat ``core_clk`` window, 92.0 ps, is inside the 100 ps limit
but 1.1 ps wider than release 2.1's 90.9 ps, which release 3.1 was to keep.
Its earliest sink is ``u_mgmt_regs.command_addr[2]`` at 299.0 ps and its
latest ``u_bank0/u_store7.u_ram/wclk`` at 391.0 ps. This is open. The four
draws show how far the compact top's flat figures move between layouts that
differ only in the flow's constraints or the spares' places: flat setup
from -23.2 to +15.1 ps, and the window from 67.3 to 92.0 ps.

**Top run 43.** The offset loop of the tree hook (top flops against the
bank pins plus ``POLICER_BANK_CLOCK_OFFSET``, 165 ps) adds BUFx4 stages
and stops within half a stage, 17 ps. In top run 42 it stopped with the
top's flops 8.4 ps short of the offset at placement's estimate, and the
flat window's earliest end was a top flop. A top flop late by less than a
stage stays inside the bank's own window, whose latest sinks are the
register files' write clocks some 58 ps past the offset, while an early
one widens the window by as much. A top side more than 5 ps short now gets
one last stage, in the size (of BUFx6f, BUFx12f, BUFx16f, BUFx24) that
brings the flops nearest the offset; the hook's log::

    clock tree: top flops at 325.0 ps, bank pins at 168.3 ps, 8.4 ps short of the offset
    clock tree: last stage BUFx6f_ASAP7_75t_R leaves the top flops -24.3 ps short of the offset
    clock tree: last stage BUFx12f_ASAP7_75t_R leaves the top flops -17.4 ps short of the offset
    clock tree: last stage BUFx16f_ASAP7_75t_R leaves the top flops -20.1 ps short of the offset
    clock tree: last stage BUFx24_ASAP7_75t_R leaves the top flops -26.0 ps short of the offset
    clock tree: last stage BUFx12f_ASAP7_75t_R kept
    clock tree: top flops 326.9 to 340.6 ps, bank pins 153.3 to 153.4 ps

No size leaves the flops nearer than 8.4 ps; the stage is kept for the
window, as above. The new stage also unloads the clock port's net, so the
bank pins came 15 ps earlier. Placement is top run 42's; the strip stops
0.3 ps short, takes no stage, and its DEF is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, 0.8 ns
     - Top run 42
     - Top run 43
   * - Sign-off setup at SS / hold at FF (ps)
     - +27.5 / +14.0
     - +20.5 / +13.1
   * - Flat func SS setup / FF hold (ps)
     - +9.8 / +13.0
     - +20.0 / +13.1
   * - Flat window at SS (ps)
     - 92.0
     - 67.7
   * - Earliest / latest flat sink (ps)
     - 299.0 / 391.0
     - 310.8 / 378.5
   * - Hold buffer area (clock report)
     - 4.18%
     - 4.27%

The flat window's ends are the same sinks as in run 42
(``u_mgmt_regs.command_addr[2]`` and ``u_bank0/u_store7.u_ram/wclk``).
Sign-off's worst setup path is again a lane input
(``lane2_req_valid -> u_queue2.several``, +20.5 ps), 7 ps below run 42's;
run 42's worst was also a lane input (``lane0_req_length[6]``). The lane
inputs' delay counts from the clock's mean arrival over every register,
the banks' included, which moves with the top's flops, so a later top
clock credits them only in part; this figure moved by as much between
runs 40 to 42, whose tree settings were the same.

Not checked here
----------------

Runs 40 to 43 were judged by sign-off's logic and timing groups (structure,
equivalence, RTL, electrical, parasitics, slack, constrained, clocks,
exceptions, SDC), flat timing and the clock report in the working tree, not
by a whole sign-off run.
