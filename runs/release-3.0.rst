Release 3.0
===========

Release 3.0 is the strip top: release 2.1's RTL, netlist, constraints and
hardened bank laid out for a slot of at most 128 x 400 um beside the smaller
switch's column of ingress pipelines (the specification's Strip top),
signed at 0.8 ns and at 1.0 ns beside the compact top of release 2.1, which
the same run signs again. Its layouts are bank run 28, top run 37 and strip
run 15, which equal bank run 27 and top run 36 of release 2.1 and strip run
14 of the working tree figure for figure.

The run
-------

A clean checkout of commit d8cd095 with an empty build folder ran::

    make signoff SIGNOFF_ARGS=--record     exit 0 after 4,925 s
    make handoff HANDOFF_RUN="release 3.0 run"     exit 0 after 338 s
    make eco-strip-signoff SIGNOFF_ARGS=--record
    signoff run signoff/NAME.toml --release --out build/release/NAME     for each of the six
    make products-picture PRODUCTS_LABEL="release 3.0 run"

``make signoff`` built the bank to GDS at 0.8 ns, both tops on it, signed
the 0.8 ns bank first, then the 1.0 GHz bank beside the two 0.8 ns tops,
then the two 1.0 GHz tops side by side, and ran every own check of both
tops at the grade's constraints::

    SIGNOFF PASS meter_bank_1g25: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS policer_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer_strip_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer_strip: 30 passed; not applicable: frozen, antenna, faults, record
    levels 0, own checks 0

The landing check on a clean clone of the same commit ran beside it and
passed 31 of 31 steps in 18.9 minutes. The record check is not applicable
in a run that records; the recorded figures are in ``runs/signoff.csv``.

``make handoff`` built both hand-off folders (``build/handoff`` and
``build/handoff-strip``) and read the constraints of both grades of each
back in a clean session. The strip's change stage was rehearsed on its
routed database and signed with its own configuration (below). The release
runs, three at a time, gave::

    SIGNOFF PASS meter_bank_1g25: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS policer_1g25: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS policer_strip_1g25: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS meter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS policer_strip: 31 passed; not applicable: frozen, antenna, faults

The six release runs took 4,817 s beside the change stage's run. Each
strip configuration compared its twelve committed views in ``views/strip``
with those that the run built, and all were equal.

Figures of the strip against the compact top
--------------------------------------------

Sign-off's figures unless a row names an own check. The compact top's are
release 2.1's layouts signed again in this run; every one equals release
2.1's record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Strip at 0.8 ns
     - Strip at 1.0 ns
     - Compact at 0.8 ns
     - Compact at 1.0 ns
   * - Setup at SS (sign-off)
     - +27.1 ps
     - +227.1 ps
     - +40.0 ps
     - +240.0 ps
   * - Setup at FF (sign-off)
     - +146.7 ps
     -
     - +193.5 ps
     -
   * - Hold at FF (the same layouts at both clocks)
     - +13.3 ps
     - +13.3 ps
     - +13.5 ps
     - +13.5 ps
   * - Hold at SS
     - +38.0 ps
     -
     - +38.1 ps
     -
   * - Flat, func SS setup and hold, func FF setup and hold (own check)
     - +13.6, +38.0, +146.7, +13.3 ps
     - +213.6, +38.0, +346.7, +13.3 ps
     - +18.7, +38.1, +166.4, +13.5 ps
     - +218.7, +38.1, +366.4, +13.5 ps
   * - Flat, shift SS setup, shift FF hold (own check)
     - +425.3, +13.3 ps
     - +625.3, +13.3 ps
     - +426.9, +13.5 ps
     - +626.9, +13.5 ps
   * - Clock window at SS: core_clk flat, mgmt_clk (own check)
     - 81.2, 3.0 ps
     - the same
     - 90.9, 4.2 ps
     - the same
   * - Insertion at SS: core_clk flat, mgmt_clk (own check)
     - 378.3, 179.5 ps
     - the same
     - 381.0, 171.0 ps
     - the same
   * - Hold buffers, flat (own check)
     - 3.77% (4,616)
     - the same
     - 3.96% (4,805)
     - the same
   * - SLVT cells (own check)
     - 0%
     - the same
     - 0%
     - the same
   * - Power, workload at TT
     - 182.3 mW
     - 148.1 mW
     - 181.1 mW
     - 147.1 mW
   * - Static drop, worst rail, top
     - 0.56%
     - 0.45%
     - 0.47%
     - 0.38%
   * - Cells at synthesis (sign-off's count)
     - 11,050
     - the same
     - 11,050
     - the same
   * - Placed cells after routing
     - 16,318
     - the same
     - 15,994
     - the same
   * - Standard-cell area
     - 2,745.6 um2
     - the same
     - 2,760.6 um2
     - the same
   * - Die
     - 127.98 x 361.80 um, 46,303.2 um2
     - the same
     - 252.02 x 193.86 um, 48,856.2 um2
     - the same
   * - Routed wire
     - 417,692 um
     - the same
     - 374,358 um
     - the same
   * - Mutants caught, all and control
     - 100%, 100% (95% control at a release)
     - the same
     - 100%, 100% (95% control at a release)
     - the same

Power by group at the top, in mW, on the sign-off workload at TT (each bank
counts with its own run's 33.89 mW at 1.25 GHz and 27.60 mW at 1.0 GHz):

.. list-table::
   :header-rows: 1

   * - Group
     - Strip, 1.25 GHz
     - Strip, 1.0 GHz
     - Compact, 1.25 GHz
     - Compact, 1.0 GHz
   * - Total
     - 182.33
     - 148.10
     - 181.09
     - 147.05
   * - Internal
     - 19.14
     - 15.35
     - 19.26
     - 15.43
   * - Switching
     - 7.11
     - 5.83
     - 5.76
     - 4.69
   * - Leakage
     - 0.52
     - 0.52
     - 0.52
     - 0.52
   * - Clock
     - 3.08
     - 2.48
     - 3.31
     - 2.65
   * - Sequential
     - 3.56
     - 2.86
     - 3.57
     - 2.87
   * - Combinational
     - 4.54
     - 3.71
     - 3.49
     - 2.83
   * - Macro (banks and profile memories)
     - 171.15
     - 139.06
     - 170.72
     - 138.70

Routed wire length by layer, in um (the router's report):

.. list-table::
   :header-rows: 1

   * - Layer
     - Strip
     - Compact
   * - M2
     - 18,535
     - 33,912
   * - M3
     - 113,901
     - 67,983
   * - M4
     - 39,114
     - 64,981
   * - M5
     - 114,591
     - 72,761
   * - M6
     - 31,495
     - 84,193
   * - M7
     - 100,055
     - 50,525
   * - Total
     - 417,692 (+11.6%)
     - 374,358

The strip's wires run north to south: its vertical layers (M3, M5, M7)
carry 78% of its wire, against 51% in the compact top, whose band runs east
to west.

Worst paths
-----------

.. list-table::
   :header-rows: 1

   * - Check at 0.8 ns
     - Strip
     - Compact
   * - setup, functional, SS
     - +27.1 ps, ``lane2_req_valid`` to ``u_queue2.count[0]``
     - +40.0 ps, ``lane1_req_index[1]`` to ``u_queue1.head_index[1]``
   * - setup, functional, FF
     - +146.7 ps, ``u_profile0.u_ram/rd_out[106]`` to
       ``u_crossbar3.op_peak_burst[10]``
     - +193.5 ps, ``lane0_req_index[7]`` to ``u_queue0.head_index[7]``
   * - hold, FF
     - +13.3 ps, ``scan_in[7]`` to ``u_mgmt_reset.u_sync.q`` (shift input)
     - +13.5 ps, ``u_queue2.grant_length[13]`` to a queue entry's scan
       input
   * - lane outputs, setup at SS
     - +81.7 ps, ``u_return.lane_valid[0]`` to ``lane0_res_valid``
     - +91.1 ps, ``u_return.lane_valid[1]`` to ``lane1_res_valid``

Margins that differ from the compact top by more than 5 ps
----------------------------------------------------------

Each figure of the table that differs from the compact top's by more than 5
ps, with the path and the cause:

* Setup at SS, 0.8 and 1.0 ns (-12.9 ps): a lane input. The strip's worst
  path is ``lane2_req_valid`` into ``u_queue2.count[0]``, where the compact
  top's is a lane index into its queue's head. The lane's pin stands on the
  west edge in its own quarter, and its queue in the middle region; the
  input carries the port buffer, two hold buffers (80 ps together, one
  behind the port buffer and one at the register) and the count's adder.
  In flat timing the queue register sees its clock 56.6 ps before the mean
  arrival over every register, from which the input counts (261.8 against
  318.4 ps). The same path limits flat timing at SS (+13.6 against +18.7
  ps, -5.1 ps) at both clocks.
* Setup at FF (-46.8 ps): the strip's worst path at FF is the crossbar from
  lane 0's profile memory to bank 3's crossbar register, a run of 270 um
  from the north quarter to the south. Its wire and the memory's
  typical-only read (derated, the same at every corner) do not shrink at FF
  as the compact top's gate-bound lane paths do. The same run has +57.5 ps
  at SS in the flow's timer.
* Flat func FF setup (-19.7 ps): the same crossbar run.
* Clock window (-9.7 ps, better): the earliest sink is a queue register at
  297.1 ps, where the compact top's was a profile memory at 290.1 ps; the
  strip's memories stand 0.7 to 15 ps from the flops' mean, and its latest
  sink, a bank's write clock, comes 2.7 ps earlier (378.3 against 381.0 ps).
* ``mgmt_clk`` insertion (+8.5 ps): the strip's ``mgmt_clk`` pin stands on
  the west edge beyond the memory column, 19 um west of the management
  port's rows, where the compact top's pin stood beside them.
* Lane outputs, setup at SS (-9.4 ps): ``u_return.lane_valid[0]`` stands at
  y 90.5 um in the south quarter, 190 um from lane 0's pins; the placer left
  the return and output registers where the four banks' results meet (an
  open item in the README).

Long path classes against their budgets
---------------------------------------

Worst slack of each class of ``flow/policer_strip/path_classes.txt`` on the
routed strip from the flow's timer at SS with the layout's own extraction
(strip run 14, whose layout the release run rebuilt; 0.8 ns and the 1.0
GHz constraints):

.. list-table::
   :header-rows: 1

   * - Class (budget)
     - 0.8 ns
     - 1.0 ns
   * - lanes 0 and 3 inputs, pin to queue (335 ps inside at 0.8 ns)
     - +36.8
     - +236.0
   * - lane inputs, all lanes
     - +26.1
     - +225.3
   * - ``laneN_req_ready`` (230 ps from the register)
     - +66.4
     - +268.2
   * - lane outputs, all
     - +55.5
     - +257.2
   * - arbitration loop, queue head to queue, one cycle
     - +24.2
     - +224.2
   * - crossbar, lane 0's memory to bank 3's crossbar register
     - +57.5
     - +257.5
   * - return, bank 3 to lane 0's return register (580 ps share)
     - +249.7
     - +449.7
   * - return register to lane register
     - +557.7
     - +757.7
   * - management reads of the banks
     - +90.0
     - +290.0
   * - management reads of the profile copies
     - +77.4
     - +277.4
   * - bank inputs (520 ps share), bank outputs (580 ps share)
     - +99.7, +90.0
     - +299.7, +290.0

Every class meets its budget with the layout's own extraction; sign-off's
extraction gives the strip +27.1 ps at SS on a lane input (above). No wire
stage was needed (ST-2).

Own checks of the strip
-----------------------

Every own check of the strip ran in ``make signoff`` on the strip's routed
layout and its sign-off outputs, and each has a bad input on the strip that
it refused in the same run (``faults-strip``, ``check-floorplan-strip-reject``,
``check-lef-strip-reject``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input, refused
   * - flat timing, four bank contexts, func and shift, SS and FF, 0.8 and
       1.0 ns (``flat-timing-strip``, ``-1g0``)
     - pass (table above)
     - u_bank3's extraction left out: every u_bank3 driver unannotated
   * - clock report (``clock-report-strip``)
     - window 81.2 ps, insertion 378.3 ps, hold buffers 3.77%, SLVT 0%
     - ``u_profile0.u_ram/clk`` fed from the clock port: window 285.9 ps
   * - scan flush with the balance rule (``check-scan-strip``)
     - 8 chains, 11,991 flops, longest 1,701 (bound 1,710)
     - a bank chain's scan input cut; u_bank1's short chain moved onto
       chain 4 (2,001 flops)
   * - macro clock hookup (``check-clock-hookup-strip``)
     - 4 memories on the register tree, 4 banks on the bank branch
     - ``u_profile0.u_ram/clk`` on the clock port
   * - via names (``check-via-names-strip``)
     - no via name shared with another geometry
     - a via of the strip defined again 2 units wider
   * - the strip's LEF against its slot and pin plan (``check-lef-strip``)
     - 12 rules pass: 127.980 x 361.800 um, 276 pins on the west edge in
       the pin order, each lane in its quarter, supply pins over the height
     - lane 3's valid pin moved into lane 0's quarter: pin order and lane 3
       fail, nothing else
   * - floorplan and scan rules (``check-floorplan-strip``)
     - 28 rules pass
     - the same moved pin on the placed database
   * - four-state reset
     - run on the RTL, which both tops share (``check-reset-x``)
     - the RTL changes of ``faults-early``

On the strip's routed netlist the held reset bench reports ``scan_out``
unknown in each of 437 cycles and nothing else (one error a cycle): the
bench wants ``scan_out`` low in functional mode, as the RTL drives it, and
on a stitched netlist it is the last flop of each chain. That run
(``make check-reset-x-strip``) is kept out of ``make signoff``.

The change stage on the strip
-----------------------------

``make eco-strip-signoff SIGNOFF_ARGS=--record`` ran on the release run's
routed strip (``eco/rehearsal_strip.tcl``, exit 0 after 3,015 s with the
release runs sharing the machine): a spare buffer of group 13 in front of
``u_crossbar1.select_valid``, a register with setup to spare. The router
reconnected the spare and routed three nets again (``spare_g13_low``,
``_10527_``, ``spare_g13_buf0_out``) in 3 s. The register's own setup went
from +458.2 to +403.0 ps and its hold from +59.0 to +81.3 ps; every other
worst slack of the flow's timer stayed as it was (+24.2 ps setup at SS,
+13.0 ps hold at FF). Its own configuration (``policer_strip_1g25_eco``,
with the release bank) gave::

    SIGNOFF PASS policer_strip_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed on all four items: ports, base layers, pins and outline
as in the release DEF. Sign-off's setup at SS is +26.4 ps (release +27.1
ps) and hold +13.3 ps at FF. No spare flop was used.

Pictures
--------

``doc/policer_products.png`` shows both tops routed at one scale, drawn
from this run's layouts (``make products-picture``), and
``doc/policer_strip_overview.png`` is the strip's overview picture from its
hand-off folder, labelled with this run.
