Release 1.2: bank run 19 and top run 24
=======================================

Release 1.2 is commit 93368d9 (tag ``release-1.2``). It is a base-layer
respin of release 1.1 that adds spare cells to both levels for metal-only
changes, balances the scan chains, and spreads the spare groups over every
region of logic (Engineering changes and Clocks, modes and test, in the
specification). The RTL is still that of commit 33be50a, with
``QUEUE_DEPTH`` 16, and the testbench is unchanged. The outline, the pins
and the supply grids are those of release 1.1.

On a clean checkout of that commit, with an empty build folder, we ran
``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, then
``signoff run --release`` on each level. The first command rebuilt both
levels from synthesis (bank run 19, top run 24), gave the sign-off command's
verdict for both and ran every own check. It ended with exit status 0 after
30 minutes::

    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record

The recorded figures are in ``runs/signoff.csv``. ``make handoff`` exited 0,
and the release runs gave::

    SIGNOFF PASS meter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults

Both exited 0. The top's release run compared the committed views in
``views/`` (built in the working tree from top run 23) with those that
``make handoff`` had just built, and they are equal; the flow repeats at its
fixed thread count. The hand-off picture (``doc/policer_overview.png``) is
the one this run drew.

A first clean run failed
------------------------

The first clean run, of commit da61d2d (bank run 18, top run 22), gave
SIGNOFF PASS for both levels but ``make signoff`` exited 2, because the
flat clock report failed::

    FAIL core_clk arrival window 117.4 ps (limit 100.0) over 11975 sinks, 272.5 ps at u_bank1/u_peak_refill.elapsed_product_q[23]$_DFF_P_/CLK to 389.9 ps at u_profile1.u_ram/clk

and flat hold at FF had fallen to +1.8 ps, on a lane input
(``lane2_req_profile[5]`` into ``u_queue2.entries[15][21]``), timed from a
bank register at the mean arrival. The new spare placement had changed both
levels' trees. The bank's registers now see the clock 150 to 173 ps after its
pin at SS (median 163 ps, the flow's timer on bank run 17); the earliest came at 148.9 ps in sign-off's
clock report, against 171.8 ps in bank run 16 and 200.4 ps in release 1.1,
while the top's tree still aimed its flops at 200 ps behind the bank pins, and
its one delay stage of 63 ps overshot that to 225 ps. The top's flops and
profile memories so sat up to 117 ps after the banks' earliest registers.
Commit dc79e49 aims the top's flops at the bank registers' median, 165 ps;
the top needs no delay stage then, and its flops arrive within 3 ps of that
aim. Top run 23, in the working tree, gave a flat window of 85.0 ps and flat
hold of +13.5 ps on the flow's parasitics, and this release run gave 85.0
and +12.9 ps with sign-off's.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, bank / top (sign-off, ps)
     - +38.1 / +80.5
     - +41.1 / +49.0
   * - Hold at FF, bank / top (sign-off, ps)
     - +14.2 / +10.0
     - +10.2 / +12.9
   * - Flat setup at SS / hold at FF, functional mode (ps)
     - +38.1 / +11.2
     - +37.3 / +12.9
   * - Flat shift mode, setup at SS / hold at FF (ps)
     - +662.8 / +11.2
     - +600.9 / +12.9
   * - Flat core_clk window, largest insertion at SS (ps)
     - 68.9, 394.1
     - 85.0, 382.4
   * - Bank core_clk window, insertion at SS (ps)
     - 67.3, 267.7
     - 82.8, 231.7
   * - mgmt_clk window, insertion at SS (ps)
     - 2.9, 135.9
     - 2.9, 172.4
   * - Hold buffers, flat / bank (share of cell area)
     - 4.21% / 4.74%
     - 4.42% / 4.90%
   * - SLVT cells
     - 0%
     - 0%
   * - Static drop, bank / top, worse rail
     - 0.29% / 0.69%
     - 0.48% / 0.69%
   * - Power in the workload, TT (bank alone)
     - 300.9 mW (66.18 mW)
     - 301.3 mW (66.23 mW)
   * - Cells at synthesis, bank / top
     - 8,713 / 10,928
     - 8,713 / 10,948
   * - Standard-cell area after routing, bank / top (um²)
     - 1,657.8 / 2,649.8
     - 1,694.3 / 2,715.1
   * - Spare area, bank / top (um²)
     - none
     - 33.4 (16 groups, 2.0%) / 50.0 (24 groups, 1.9%)
   * - Scan chains, flops, longest
     - 8, 11,815, 1,970
     - 8, 11,991, 1,701
   * - Chain lengths, top chains 0 to 7
     - 985 + 985 four times, then three chains of top flops
     - 1,701, 1,701, 1,701, 1,701, 1,700, 1,700, 1,701, 86
   * - Shift cycles a pattern, at 100 MHz
     - 1,970 (19.7 us)
     - 1,701 (17.0 us)

The standard-cell area counts the spares. The 176 added flops on the chains
are the spare flops: 32 in each of the four banks, 46 at the top on
``core_clk`` and 2 on ``mgmt_clk``.

Figures that fell, with their paths and causes:

* Top setup, by 31.5 ps, to +49.0 ps. The worst path is the same kind as in
  release 1.1: an arbiter's register into a queue's head, popped by it
  (below). Its capture register sits behind a clock gate and sees the clock
  52 ps before the launch register, as in 1.1 (57 ps), and two hold buffers
  (63.8 ps) sit on its data input for the hold of the lane input that shares
  the pin's logic. What changed is the logic between: 687.9 ps over 18 cells,
  against 624.9 ps over 19 in release 1.1, with the placement that the fixed
  spare groups in the band gave the arbiters and queues. The path was not
  changed by hand, and no run was made to win the margin back; it stays the
  larger of the two levels' margins, and the flat worst setup is the bank's.
* Bank hold, by 4.0 ps, to +10.2 ps, on ``scan_in[1]`` into the first
  register of the bank's short chain (``b0_rate[21]``). The input is timed
  from the port reference register at the registers' mean arrival, which the
  clock reaches 15 ps before the capturing register at FF; two hold buffers
  hold it.
* Flat setup, by 0.8 ps, to +37.3 ps, inside a bank in the flat context
  (``u_peak_refill.fraction_product_q[0]`` to ``u_peak_refill.add[16]``,
  the bank's second path alone).
* Flat shift setup, by 61.9 ps, to +600.9 ps, with 9.4 ns of the 10 ns shift
  period unused either way.
* Bank window, by 15.5 ps, to 82.8 ps, and the flat window with it, to
  85.0 ps: the flat window is the bank's own plus the spread of the four bank
  pins. The bank's registers now arrive 148.9 to 173 ps after its pin at SS,
  and its register files, hung one level above a leaf, at up to 231.7 ps. The
  whole tree got faster (insertion 267.7 to 231.7 ps), its registers more
  than its register files. The tree builder made this from the new
  placement; its cause inside the builder was not traced. Narrowing it means
  hanging the register files higher in the bank's tree.
* ``mgmt_clk`` insertion, by 36.5 ps, to 172.4 ps, with its window at 2.9 ps;
  the management tree is built by the tree builder from the placement, and
  its cause was not traced. It is far inside the 600 ps limit.
* Hold buffers, by 0.21 and 0.16 points, to 4.42% flat and 4.90% in the
  bank, with the spare flops on the chains and the changed trees.
* The bank's drop, from 0.29% to 0.48% (limit 1.0%); its cause was not
  traced.
* Power, by 0.4 mW, from the clocked spare flops and the spares' leakage.

Figures that rose: bank setup (+3.0 ps), top hold (+2.9 ps), flat hold
(+1.7 ps), and flat insertion (11.7 ps less).

Base fixes of release 1.1's fallen margins
------------------------------------------

The issue allowed this respin to carry the base fixes that the release 1.1
record names: the bank's leaf buffers and useful skew on the ``b6_tokens``
leaf, and the reference register of the top's lane inputs. None was made.
Bank setup rose by 3.0 ps on the same path without them. The lane inputs'
reference is the one that the sign-off constraints' ``at_mean_arrival``
picks, and moving the top's flops to the banks' median (above) raised flat
hold by 1.7 ps over release 1.1.

Timing paths
------------

Excerpts of the release run's sign-off reports, with the stages that take
the time. Times are in ps at the clock pins and from the clock edge.

Top, worst setup at SS, +49.0 ps::

    u_arbiter1.last_meter[7]    clock arrives                 325.5
      clock to output                                         113.7
      18 cells, arbitration grant into the queue pop          687.9
      two hold buffers on the D pin                            63.8
    u_queue1.head_index[6]      clock arrives (behind a gate) 273.2
      uncertainty -30.0, reconvergence +26.5, setup -29.8     slack +49.0

Top, worst hold at FF, +12.9 ps::

    u_crossbar2.op_meter[7]              clock arrives 153.5, clock to output 40.8
    u_crossbar2.op_committed_mantissa[0] scan input, clock arrives 181.3
      uncertainty +10.0, reconvergence -14.6, hold +4.9   slack +12.9

A scan path between two neighbours on a chain, timed in functional mode
because the scan input is a real pin of the flop, with no cell between.

Bank, worst setup at SS, +41.1 ps::

    u_committed_bucket.tokens_q[1]   clock arrives            161.2
      clock to output                                          85.8
      16 full adders of the token sum, and the limit select   793.9
    b6_tokens[19]                    clock arrives            128.3
      uncertainty -30.0, reconvergence +7.5, setup -23.8      slack +41.1

Bank, worst hold at FF, +10.2 ps::

    scan_in[1]      input, from the reference register at 71.0
      port and two hold buffers                                44.3
    b0_rate[21]     scan input, clock arrives 86.0
      uncertainty +10.0, hold +9.1                            slack +10.2

Clock report
------------

From ``make clock-report-bank`` and ``make clock-report-top`` in the release
run, at SS with the sign-off command's extracted parasitics, the top flat with
the bank's netlist and parasitics in all four bank instances::

    meter_bank
    PASS core_clk arrival window 82.8 ps (limit 100.0) over 2018 sinks, 148.9 ps at u_peak_refill.elapsed_product_q[23]$_DFF_P_/CLK to 231.7 ps at u_store6.u_ram/rclk
    PASS core_clk largest insertion delay 231.7 ps (limit 600.0)
    PASS hold buffer area 4.90% (limit 10.0%), 991 buffers, 82.9 of 1694.3 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 11602
    CLOCK REPORT PASS

    policer, flat
    PASS core_clk arrival window 85.0 ps (limit 100.0) over 11975 sinks, 297.3 ps at u_bank1/u_peak_refill.elapsed_product_q[23]$_DFF_P_/CLK to 382.4 ps at u_bank0/u_store6.u_ram/rclk
    PASS core_clk largest insertion delay 382.4 ps (limit 600.0)
    PASS mgmt_clk arrival window 2.9 ps (limit 100.0) over 89 sinks, 169.6 ps at u_mgmt_port.mgmt_rdata[10]$_DFFE_PP_/CLK to 172.4 ps at u_mgmt_port.held_wdata[18]$_DFFE_PP_/CLK
    PASS mgmt_clk largest insertion delay 172.4 ps (limit 600.0)
    PASS hold buffer area 4.42% (limit 10.0%), 5022 buffers, 419.6 of 9492.4 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 62355
    CLOCK REPORT PASS

Both ends of the flat window are bank sinks, so the top's flops and profile
memories lie inside the banks' own window.

Other own checks
----------------

::

    FLAT TIMING PASS func SS    setup +37.3 ps, hold +39.4 ps
    FLAT TIMING PASS func FF    setup +316.0 ps, hold +12.9 ps
    FLAT TIMING PASS shift SS   setup +600.9 ps, hold +39.4 ps
    FLAT TIMING PASS shift FF   setup +809.3 ps, hold +12.9 ps
    SCAN PASS: 2 chains, 2002 flops, longest 1701                (bank, routed netlist)
    SCAN PASS: 8 chains, 11991 flops, longest 1701               (top, routed netlists of both levels)
    RESET-X PASS: 437 core_clk and 106 mgmt_clk cycles checked, 32 results
    MACRO CLOCKS PASS (bank and top)
    VIA NAMES PASS: 0 shared names, all equal

The floorplan and scan rules of both placed levels passed, the scan balance
rule held every chain to 1,710 flops, and each own check's bad input failed
as it must (``make faults-own``).

Left open
---------

* Top setup fell by 31.5 ps and the bank and flat windows grew by 15.5 and
  16.1 ps, as above; none was won back.
* The spine's logic at its south end lies up to 76.7 um from a spare group
  (Engineering changes, in the specification).
* Four bank mutants stand as equivalent by reasoning, not by proof
  (``runs/bench-01-surviving-mutants.rst``).
* The memories have no layout and typical-only timing views, so the merged
  GDS has empty memory cells and every figure that involves them is an
  estimate.
* The drop analysis counts each memory's Liberty power plus the
  specification's figure, so the grid is sized for about three times the
  specification's memory power.
