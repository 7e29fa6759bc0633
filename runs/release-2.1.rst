Release 2.1
===========

Release 2.1 is release 2.0 with a clock gate on each register-file clock
pin (``bank_store``), signed at 0.8 ns with the grade's configurations and at
1.0 ns with the 1.0 GHz ones, each with its power goal. Its layouts are bank
run 27 and top run 36, which give the same sign-off and flat figures as bank
run 26 and top run 35 of the working tree (power runs 02).

The run
-------

A clean checkout of commit fd4c9bc with an empty build folder ran::

    make signoff SIGNOFF_ARGS=--record     exit 0 after 4,614 s
    make handoff                           exit 0 after 192 s
    make handoff HANDOFF_RUN="top run 36 of release 2.1"     exit 0 after 171 s
    signoff run signoff/meter_bank_1g25.toml --release
    signoff run signoff/meter_bank.toml --release
    signoff run signoff/policer_1g25.toml --release
    signoff run signoff/policer.toml --release

``make signoff`` shared the machine with the landing check and the change
stage's rehearsal, which made it 25 minutes longer than release 2.0's. It
built both levels to GDS at 0.8 ns, signed each bank ahead of its top, and
ran every own check at the grade's constraints::

    SIGNOFF PASS meter_bank_1g25: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS policer_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    levels 0, own checks 0

The 1.25 GHz bank's run also planted the narrowed write gate of its
``[[fault]]`` in a copy, and the bench failed there as it must (``faults``
passed). ``make handoff`` built every hand-off file and read the constraints
of both grades back in a clean session; after the release runs it was made
again with the run's name for the overview picture's label, which remade
the picture and the manifest, copied the netlists and parasitics from the
release runs' folders and read the constraints back again. The release runs, the banks side by
side and then the tops side by side, gave::

    SIGNOFF PASS meter_bank_1g25: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS meter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS policer_1g25: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults

Each top names its grade's bank report (``[[macro]]`` ``report``), so the
1.0 GHz top took the 1.0 GHz bank's power whichever bank run ended last.

Figures against release 2.0
---------------------------

Sign-off's figures unless a row names an own script.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 at 0.8 ns
     - Release 2.1 at 1.0 ns
     - Release 2.0 at 0.8 ns
   * - Power, workload at TT: top, bank
     - 181.1, 33.9 mW
     - 147.1, 27.6 mW
     - 375.3, 82.5 mW (301.6, 66.3 at 1.0 ns)
   * - Power goal: top, bank
     - 210, 40 mW, met
     - 170, 32 mW, met
     - none (the bank fails its 40 mW goal, runs/power-01-baseline.rst)
   * - Setup at SS: bank, top
     - +33.7, +40.0 ps
     - +169.6, +240.0 ps
     - +31.6, +20.4 ps
   * - Setup at FF: bank, top
     - +113.5, +193.5 ps
     -
     - +118.6, +191.3 ps
   * - Hold at FF: bank, top (the same layouts at both clocks)
     - +12.9, +13.5 ps
     - +12.9, +13.5 ps
     - +9.6, +13.3 ps
   * - Hold at SS: bank, top
     - +42.3, +38.1 ps
     -
     - +34.4, +39.0 ps
   * - Flat, func SS setup and hold, func FF setup and hold (own script)
     - +18.7, +38.1, +166.4, +13.5 ps
     - +218.7, +38.1, +366.4, +13.5 ps
     - +29.2, +19.8, +188.8, +13.4 ps
   * - Flat, shift SS setup, shift FF hold (own script)
     - +426.9, +13.5 ps
     - +626.9, +13.5 ps
     - +418.3, +13.4 ps
   * - Clock window at SS: flat core_clk, bank alone, mgmt_clk (own script)
     - 90.9, 61.8, 4.2 ps
     - the same
     - 75.5, 72.5, 3.0 ps
   * - Insertion at SS: flat core_clk, bank alone, mgmt_clk (own script)
     - 381.0, 230.1, 171.0 ps
     - the same
     - 356.9, 225.3, 147.8 ps
   * - Hold buffers: flat, bank (own script)
     - 3.96% (4,805), 4.28% (937)
     - the same
     - 4.25% (5,072), 4.62% (995)
   * - SLVT cells (own script)
     - 0%
     - the same
     - 0%
   * - Static drop, worst rail: bank, top
     - 0.22%, 0.47%
     - 0.18%, 0.38%
     - 0.60%, 0.87%
   * - Cells at synthesis: bank, top
     - 9,018, 11,050 (sign-off's count; synthesis reports 9,026 and 11,058)
     - the same
     - 9,021, 11,019 (9,029 and 11,027)
   * - Placed cells after routing: bank, top
     - 11,829, 15,994
     - the same
     - 11,883, 15,993
   * - Standard-cell area: bank, top
     - 1,721.2, 2,760.6 um2
     - the same
     - 1,736.2, 2,728.9 um2
   * - Bank utilization at the floorplan (own rule)
     - 54.5%
     - the same
     - 54.6%
   * - Mutants caught, all and control: bank, top
     - 96.7% and 85%, 100% and 100%
     - the same
     - 96.7% and 85%, 100% and 100%

Power by group at the top, in mW:

.. list-table::
   :header-rows: 1

   * - Group
     - 2.1 at 1.25 GHz
     - 2.1 at 1.0 GHz
     - 2.0 at 1.25 GHz
     - 2.0 at 1.0 GHz
   * - Total
     - 181.09
     - 147.05
     - 375.29
     - 301.58
   * - Internal
     - 19.26
     - 15.43
     - 19.05
     - 15.26
   * - Switching
     - 5.76
     - 4.69
     - 5.58
     - 4.55
   * - Leakage
     - 0.52
     - 0.52
     - 0.52
     - 0.52
   * - Clock
     - 3.31
     - 2.65
     - 3.09
     - 2.48
   * - Sequential
     - 3.57
     - 2.87
     - 3.53
     - 2.84
   * - Combinational
     - 3.49
     - 2.83
     - 3.37
     - 2.73
   * - Macro (banks and profile memories)
     - 170.72
     - 138.70
     - 365.30
     - 293.54

And in a bank:

.. list-table::
   :header-rows: 1

   * - Group
     - 2.1 at 1.25 GHz
     - 2.1 at 1.0 GHz
     - 2.0 at 1.25 GHz
     - 2.0 at 1.0 GHz
   * - Total
     - 33.89
     - 27.60
     - 82.54
     - 66.31
   * - Internal
     - 10.16
     - 8.37
     - 58.61
     - 46.92
   * - Switching
     - 2.69
     - 2.20
     - 2.89
     - 2.35
   * - Leakage
     - 1.04
     - 1.04
     - 1.04
     - 1.04
   * - Clock
     - 1.34
     - 1.07
     - 1.53
     - 1.22
   * - Sequential
     - 3.85
     - 3.11
     - 3.86
     - 3.11
   * - Combinational
     - 2.19
     - 1.80
     - 2.23
     - 1.83
   * - Macro (eight register files)
     - 26.51
     - 21.62
     - 74.92
     - 60.15

The register files' macro power is now their fixed 2.5 mW each (2.0 mW at
1.0 GHz) plus 0.81 mW (0.70 mW) of clock and enable power a file. The
bank's clock group fell by 0.19 mW, since the tree no longer drives the
files' 25 fF pins in every cycle. Every other group moved by 0.2 mW or
less.

Margins that fell
-----------------

By more than 5 ps against release 2.0 (runs/power-02-gated-layouts.rst
gives the runs behind each):

* Flat setup at SS, +29.2 to +18.7 ps, ``lane3_req_valid`` into
  ``u_queue3.head_valid``. A lane input counts from the mean arrival over
  every register, which the banks' registers set; they see the clock 164 ps
  after the bank pin (146 ps in release 2.0), and the top's tree met its
  offset behind the bank pins 16 ps short, where release 2.0's overshot by
  25 ps. The lane inputs' new hold cells add some.
* Bank setup at 1.0 GHz, +179.7 to +169.6 ps, ``b6_meter[8]`` to
  ``scan_out[0]``: the end of scan chain 0 moved with the placement.
* Flat clock window, 75.5 to 90.9 ps (limit 100 ps), from
  ``u_profile2.u_ram/clk`` (290.1 ps) to ``u_bank2/u_store7.u_ram/wclk``
  (381.0 ps): the write gates hang at leaf depth, so the write clocks come
  35 to 50 ps after the bank's registers.
* Bank setup at FF, +118.6 to +113.5 ps, is the same end of scan chain 0
  (``b6_meter[8]`` to ``scan_out[0]``), and flat setup at FF, +188.8 to
  +166.4 ps, a lane input again (``lane3_req_valid`` into
  ``u_queue3.head_valid``), for the same causes at the fast corner.

Worst paths
-----------

Bank at 0.8 ns, setup at SS, +33.7 ps: ``b4_op[0]`` to
``u_peak_bucket.burst_over_length_q[17]`` (B6). Hold at FF, +12.9 ps:
``scan_in[1]`` into ``u_peak_refill.saturate_mask_q[16]``.

Top at 0.8 ns, setup at SS, +40.0 ps: ``lane1_req_index[1]`` into
``u_queue1.head_index[1]``. Hold at FF, +13.5 ps:
``u_queue2.grant_length[13]`` into ``u_queue3.entries[14][30]`` (scan
input). The worst lane output hold at FF is +64.3 ps (``lane3_res_valid``).

Flat at 0.8 ns, setup at SS, +18.7 ps: ``lane3_req_valid`` into
``u_queue3.head_valid``. Hold at FF, +13.5 ps, the same path as the top's.

The register files' clock gates: the gate enables' worst class after the
tree had +67.4 ps in the bank's own flow report (bank run 26), and sign-off
times the gates' enables in both modes.

Pictures
--------

``doc/meter_bank_placed.png`` (the bank placed, spares in magenta, the
sixteen clock gates in green), ``doc/policer_placement.png`` and
``doc/policer_routed.png`` come from this run's layouts, and
``doc/policer_overview.png`` from its hand-off.

The metal-only change stage
---------------------------

The rehearsal was made again on the new layouts in the working tree (bank
run 26 and top run 35, whose figures equal the release's), with ``make
eco-bank eco-top`` and ``make eco-signoff SIGNOFF_ARGS=--record``::

    SIGNOFF PASS meter_bank_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Spare used, and the load it now drives
     - ``spare_g05_buf0``, ``u_peak_bucket.burst_over_length_q[5]/D``
     - ``spare_g12_buf0``, ``u_crossbar1.select_valid/D``
   * - Setup at SS on that pin, before and after (flow's timer)
     - 341.2 to 302.2 ps
     - 313.4 to 267.0 ps
   * - Ports, base layers, pins, outline (sign-off's ``frozen``)
     - 0 changes each
     - 0 changes each
   * - Nets whose pins changed
     - 3
     - 3
   * - Setup at SS, hold at FF after the change (sign-off)
     - +33.7, +12.9 ps
     - +40.0, +13.5 ps

The levels' worst slacks did not move.

What was not checked
--------------------

The highest clocks were not estimated again. The spare reach of the release
layouts was read on bank run 26 and top run 35 (median 6.8 and 9.3 um), not
on the release's own databases. The bank's picture was read for where the
gates sit; the top's pictures were not compared with release 2.0's beyond a
look.
