Release 1.1: bank run 11 and top run 16
=======================================

Release 1.1 is commit 1e62524. It takes the lower bank of bank run 10 and the
outline of top run 13 with the clock skew limit of top run 15
(``runs/bank-07-lower-outline.rst``, ``runs/policer-06-smaller-outline.rst``).
The RTL is still that of commit 33be50a, with ``QUEUE_DEPTH`` 16, and the
testbench is unchanged.

On a clean checkout of that commit, with an empty build folder, we ran
``make signoff SIGNOFF_ARGS=--record``, then ``make handoff``, then
``signoff run --release`` on each level. The first command rebuilt both
levels from synthesis (bank run 11, top run 16), gave the sign-off command's
verdict for both and ran every own check. It ended with exit status 0 after
25 minutes::

    SIGNOFF PASS meter_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record

The recorded figures are in ``runs/signoff.csv``. The release runs gave::

    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults

Both exited 0.

``make handoff`` built every view and read the hand-off constraints of both
levels in a clean session. The overview picture of that hand-off still
carried release 1.0's label, which commit 1e62524 had left as the default,
so it was drawn again with the label set on the command line
(``HANDOFF_RUN``), and the default now names this run. The committed views in ``views/`` are those of
this layout, and the top's release run compared them with the views that
``make handoff`` had just built.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Top die (um)
     - 289.224 x 222.48
     - 252.018 x 193.86
   * - Top area (um²)
     - 64,346.6
     - 48,856.2 (-24.1%)
   * - Band, bank channel (um)
     - 30.24, 5.4
     - 16.16, 2.20
   * - Bank die (um)
     - 78.084 x 93.42 (7,294.6 um²)
     - 83.16 x 87.75 (7,297.3 um²)
   * - Bank middle band (um)
     - 24.06
     - 18.39
   * - Bank utilization at the floorplan
     - 54.0%
     - 54.0%

The specification (Floorplan) derives the new outline as a sum of its parts.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup at SS, bank / top (sign-off, ps)
     - +44.2 / +59.6
     - +38.1 / +80.5
   * - Hold at FF, bank / top (sign-off, ps)
     - +13.8 / +12.5
     - +14.2 / +10.0
   * - Flat setup at SS / hold at FF, functional mode (ps)
     - +44.1 / +12.5
     - +38.1 / +11.2
   * - Flat core_clk window, largest insertion at SS (ps)
     - 77.2, 374.3
     - 68.9, 394.1
   * - Bank core_clk window, insertion at SS (ps)
     - 67.6, 206.7
     - 67.3, 267.7
   * - Hold buffers, flat / bank (share of cell area)
     - 4.01% / 4.44%
     - 4.21% / 4.74%
   * - Static drop, bank / top, worse rail
     - 0.47% / 0.78%
     - 0.29% / 0.69%
   * - Power in the workload, TT
     - 301.1 mW
     - 300.9 mW
   * - Scan chains, flops, longest
     - 8, 11,815, 1,970
     - 8, 11,815, 1,970
   * - SLVT cells
     - 0%
     - 0%

Four figures fell:

* Bank setup, by 6.1 ps. The worst path is now the 15-stage ripple carry
  of the token sum into B6 (below), where release 1.0's flow report had the
  refill product of B4 worst. Its launch and capture flops sit on different
  leaves of the tree, and the capture clock comes 29 ps earlier. A carry-select sum in
  B5, or useful skew on the ``b6_tokens`` leaf, would win it back. The RTL is
  frozen, so neither was tried.
* Flat setup followed the bank's, since the same path is worst there.
* Top hold, by 2.5 ps, on a lane input into its queue (below). The input is
  timed from the port reference register of ``core_clk``, which the tree
  reaches 30.6 ps before the capturing queue register. A reference register
  nearer the middle of the band's arrivals, or a larger hold margin in the
  flow for the lane inputs, would win it back.
* Flat hold at FF, by 1.3 ps, on a register-port write into a profile memory
  (below).

The bank's insertion delay rose by 61 ps with its whole tree, while its
window stayed at 67 ps. The tree builder made 42 leaf buffers, most of them
``BUFx16f`` in RVT, where the bank of release 1.0 (rebuilt from its tag to
read this) had 71, most of them ``BUFx8`` and ``BUFx10`` in LVT. The slower
RVT buffers carry the added delay.
The top's tree balances its own flops to the bank pins plus the bank's own
delay, so the flat insertion rose by 20 ps to 394.1 ps, inside the 600 ps
limit.

Timing paths
------------

Excerpts of the release run's sign-off reports, with the stages that take
the time. Times are in ps at the clock pins and from the clock edge.

Top, worst setup at SS, +80.5 ps::

    u_arbiter1.last_meter[8]    clock arrives                 348.1
      clock to output                                         125.7
      19 cells, arbitration grant into the queue pop          624.9
      two hold buffers on the D pin                            70.4
    u_queue2.head_index[6]      clock arrives (behind a gate) 290.8
      uncertainty -30.0, reconvergence +22.1, setup -33.4     slack +80.5

This is lane 2's queue head, popped by the arbiter of bank 1. The clock
reaches the arbiter's register 57 ps after the queue's, which sits behind a
clock gate, and the hold repair of the queue's other inputs put two buffers
on this pin. Release 1.0's worst path, the clock gate enable from
``u_mgmt_regs.staging[32]`` (+59.6 ps), moved with the floorplan. The flow's
timer, on the routed top of this run with its own extraction, gives the
worst path from the staging register into a clock gate enable +122.4 ps
(``clockgate$_17``).

Top, worst hold at FF, +10.0 ps::

    lane0_req_index[6]          input, from the reference register at 159.8
      hold buffer and port buffer                              48.3
    u_queue0.entries[13][30]    clock arrives (behind a gate) 190.4
      hold time and uncertainty                               slack +10.0

The input budget counts from the mean arrival at the port registers, which
this queue register sees 30.6 ps later, so the path needs its hold buffer.

Bank, worst setup at SS, +38.1 ps::

    u_committed_bucket.tokens_q[1]   clock arrives            202.2
      clock to output                                          95.0
      15 full adders of the token sum, and the limit select   701.7
    b6_tokens[19]                    clock arrives            172.8
      uncertainty -30.0, reconvergence +12.8, setup -23.6     slack +38.1

Bank, worst hold at FF, +14.2 ps::

    b4_tokens[16]   clock arrives 92.6, clock to output 40.6
    b4_tokens[36]   scan input, clock arrives 108.3           slack +14.2

This is a scan path between two neighbours on chain 0, timed in functional
mode because the scan input is a real pin of the flop. It has no cell
between the flops, and the flow's hold margin of 15 ps holds it.

Clock report
------------

From ``make clock-report-bank`` and ``make clock-report-top`` in the release
run, at SS with the sign-off command's extracted parasitics, the top flat with
the bank's netlist and parasitics in all four bank instances::

    meter_bank
    PASS core_clk arrival window 67.3 ps (limit 100.0) over 1986 sinks, 200.4 ps at u_peak_bucket.burst_q[9]$_DFF_P_/CLK to 267.7 ps at u_store6.u_ram/rclk
    PASS core_clk largest insertion delay 267.7 ps (limit 600.0)
    PASS hold buffer area 4.74% (limit 10.0%), 967 buffers, 78.5 of 1657.8 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 11257
    CLOCK REPORT PASS

    policer, flat
    PASS core_clk arrival window 68.9 ps (limit 100.0) over 11801 sinks, 325.1 ps at u_bank1/u_peak_bucket.burst_q[9]$_DFF_P_/CLK to 394.1 ps at u_bank0/u_store6.u_ram/rclk
    PASS core_clk largest insertion delay 394.1 ps (limit 600.0)
    PASS mgmt_clk arrival window 2.9 ps (limit 100.0) over 87 sinks, 133.1 ps at u_mgmt_reset.u_sync.first_stage$_DFF_P_/CLK to 135.9 ps at u_mgmt_port.held_wdata[9]$_DFFE_PP_/CLK
    PASS mgmt_clk largest insertion delay 135.9 ps (limit 600.0)
    PASS hold buffer area 4.21% (limit 10.0%), 4802 buffers, 390.3 of 9280.9 um2
    PASS SLVT cells 0.00% (limit 25.0%), 0 of 60147
    CLOCK REPORT PASS

Where the windows come from. Inside the bank both ends of the window are
the bank's own: its earliest flops and its register files' clock pins, which
hang on buffers one level above the leaves and still arrive 67 ps after
the earliest flops. In release 1.0 the flat window also ran from a bank flop
to a profile memory of the top (77.2 ps). Now both ends of the flat window
are bank sinks, so the flat window is the bank's own window plus 1.6 ps of
spread between the four bank pins. The top's flops and profile memories lie
inside it, because the tighter skew limit holds the top's flops within
11 ps of each other. Narrowing the flat window further means hanging the
bank's register files lower in its tree.

Other own checks
----------------

::

    FLAT TIMING PASS func SS    setup +38.1 ps, hold +19.8 ps
    FLAT TIMING PASS func FF    setup +336.6 ps, hold +11.2 ps
    FLAT TIMING PASS shift SS   setup +662.8 ps, hold +19.8 ps
    FLAT TIMING PASS shift FF   setup +816.3 ps, hold +11.2 ps
    SCAN PASS: 2 chains, 1970 flops, longest 985                 (bank, routed netlist)
    SCAN PASS: 8 chains, 11815 flops, longest 1970               (top, routed netlists of both levels)
    RESET-X PASS: 437 core_clk and 106 mgmt_clk cycles checked, 32 results
    MACRO CLOCKS PASS (bank and top)
    VIA NAMES PASS: 0 shared names, all equal

The floorplan and scan rules of both placed levels passed, and each own
check's bad input failed as it must (``make faults-own``).

Left open
---------

* Four bank mutants stand as equivalent by reasoning, not by proof
  (``runs/bench-01-surviving-mutants.rst``).
* The memories have no layout and typical-only timing views, so the merged
  GDS has empty memory cells and every figure that involves them is an
  estimate.
* The drop analysis counts each memory's Liberty power plus the
  specification's figure, so the grid is sized for about three times the
  specification's memory power.
* The four fallen margins above were not won back in this release.
