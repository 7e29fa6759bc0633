Release 1.0: bank run 06 and top run 12
========================================

Release 1.0 is commit 0fcb424. On a clean checkout of that commit, with an
empty build folder, we ran ``make signoff SIGNOFF_ARGS=--record``, then
``make handoff``, then ``signoff run --release`` on each level. The first
command rebuilt both levels from synthesis (bank run 06, top run 12), gave
the sign-off command's verdict for both and ran every own check. It ended
with exit status 0::

    SIGNOFF PASS meter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record

The record check is not applicable in a run that records. The recorded
figures are in ``runs/signoff.csv``. The release runs gave::

    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults

Both exited 0. In the top's release run the rebuilt check compared the
committed views (``views/``) with those that ``make handoff`` had just built,
and the levels check found the bank's own release run passed on the same GDS
and RTL. ``make handoff`` built every view and read the hand-off constraints
of both levels in a clean session.

Two top runs before this one
----------------------------

A first release attempt on commit 88b0ced (top run 11) failed LVS at the top::

    FAIL  lvs  shorts: 1 shorts: VDD to VSS to _00023_ to _00032_
               (the database has no metal on M5 at 81.144 111.240 um)

The bank's new rail stacks, with two columns of cuts under a 0.504 um strap,
had the default via name ``VIA45_1_2_58_58``, and the top's rail stacks
under its 0.12 um straps had the same name with a narrower M5 pad. The GDS
merge keeps one cell for each name, so the top's vias took the bank's
0.504 um pad, which shorted a signal wire next to a top strap in the spine.
The top's stacks now use a cut pitch of 0.06 um and with it names of their
own, and the new own check ``make check-via-names`` fails when the two
levels define one via name differently. It failed on top run 11 and passes
on top run 12::

    FAIL VIA45_1_2_58_58 differs between .../meter_bank.def and .../policer.def
    VIA NAMES FAIL: 1 of 2 shared names differ
    VIA NAMES PASS: 0 shared names, all equal

The top's DRC of that attempt did not finish, because the run was stopped
once the short was found.

Clock report
------------

From ``make clock-report-bank`` and ``make clock-report-top`` in the release
run, at SS with the sign-off command's extracted parasitics, the top flat with
the bank's netlist and parasitics in all four bank instances::

    meter_bank
    PASS core_clk arrival window 67.6 ps (limit 100.0) over 1986 sinks, 139.1 ps at b1_rate[26]$_DFF_P_/CLK to 206.7 ps at u_store0.u_ram/rclk
    PASS core_clk largest insertion delay 206.7 ps (limit 600.0)
    PASS hold buffer area 4.44% (limit 10.0%), 883 buffers, 72.7 of 1635.5 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 11109
    CLOCK REPORT PASS

    policer, flat
    PASS core_clk arrival window 77.2 ps (limit 100.0) over 11801 sinks, 297.1 ps at u_bank3/b1_rate[26]$_DFF_P_/CLK to 374.3 ps at u_profile0.u_ram/clk
    PASS core_clk largest insertion delay 374.3 ps (limit 600.0)
    PASS mgmt_clk arrival window 8.5 ps (limit 100.0) over 87 sinks, 125.4 ps at u_mgmt_port.u_done_sync.q$_DFF_P_/CLK to 134.0 ps at u_mgmt_port.held_addr[11]$_DFFE_PP_/CLK
    PASS mgmt_clk largest insertion delay 134.0 ps (limit 600.0)
    PASS hold buffer area 4.01% (limit 10.0%), 4493 buffers, 369.0 of 9210.4 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 59920
    CLOCK REPORT PASS

Other own checks
----------------

::

    FLAT TIMING PASS func SS    setup +44.1 ps, hold +32.3 ps
    FLAT TIMING PASS func FF    setup +334.0 ps, hold +12.5 ps
    FLAT TIMING PASS shift SS   setup +649.5 ps, hold +32.3 ps
    FLAT TIMING PASS shift FF   setup +832.1 ps, hold +12.5 ps
    SCAN PASS: 2 chains, 1970 flops, longest 985                 (bank, routed netlist)
    SCAN PASS: 8 chains, 11815 flops, longest 1970               (top, routed netlists of both levels)
    RESET-X PASS: 437 core_clk and 106 mgmt_clk cycles checked, 32 results
    MACRO CLOCKS PASS (bank: 16 pins on the register tree; top: 4 on the register tree, 4 on the bank branch)
    VIA NAMES PASS: 0 shared names, all equal

The floorplan and scan rules of both placed levels passed, and each own
check's bad input failed as it must (``make faults-own``).

Figures against the first full pass
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank run 04 / top run 09
     - Bank run 06 / top run 12
   * - Static drop, bank / top (sign-off)
     - 0.44% / 3.19%
     - 0.47% / 0.78%
   * - Setup at SS, bank / top (sign-off, ps)
     - +30.9 / +76.6
     - +44.2 / +59.6
   * - Hold at FF, bank / top (sign-off, ps)
     - +13.2 / +12.6
     - +13.8 / +12.5
   * - Flat setup at SS / hold at FF (ps)
     - +30.7 / +12.7
     - +44.1 / +12.5
   * - Flat core_clk window, insertion (ps)
     - 56.6, 372.7
     - 77.2, 374.3
   * - Mutants caught, bank (all, control)
     - 93.3%, 75%
     - 96.7%, 85%
   * - Mutants caught, top (all, control)
     - 93.3%, 90%
     - 100%, 100%

The top's setup slack and the clock window gave up margin in this pass.
The top's worst setup path is now the enable of a register-port clock gate
(+59.6 ps). The window grew because the bank's register file clock pins
arrive up to 68 ps after its earliest flops, where they were about 50 ps
after in bank run 04. Both stay inside their limits, and no run was made to
win the margin back.

Left open
---------

* Four bank mutants stand as equivalent by reasoning, not by proof
  (``runs/bench-01-surviving-mutants.rst``).
* The memories have no layout and typical-only timing views, so the merged
  GDS has empty memory cells and every figure that involves them is an
  estimate.
* The drop analysis counts each register file's Liberty power (5.5 mW) plus
  the specification's 2 mW, so the grid was sized for about three times the
  specification's memory power.
