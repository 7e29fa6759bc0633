Release 3.1
===========

Release 3.1 makes both tops ready for an integrator on three points that
release 3.0 left open: ``scan_out`` is defined after reset in functional
mode, the strip's lane output registers stand beside their result pins, and
the spare groups of both tops are placed by distance. Function, cycle
timing, the RTL's behaviour at every port, both outlines, both pin plans,
every locked limit and the bank (release 2.1's layout, not laid out again)
are unchanged. Its layouts are bank run 30, top run 44 and strip run 18,
which equal bank run 29, top run 43 and strip run 16 of the working tree:
their DEFs are equal byte for byte (bank md5 42d13f59..., top 5cab3268...,
strip 358113fb...).

The run
-------

A clean checkout of commit 7a4dc39 with an empty build folder ran::

    make signoff SIGNOFF_ARGS=--record     exit 0 after 5,909 s
    make handoff     exit 0 after 424 s
    make eco-signoff SIGNOFF_ARGS=--record
    make eco-strip-signoff SIGNOFF_ARGS=--record
    signoff run signoff/NAME.toml --release --out build/release/NAME     for each of the six
    make products-picture PRODUCTS_LABEL="release 3.1 run"

The last three kinds of job ran four at a time. ``make signoff`` built the
bank to GDS at 0.8 ns, both tops on it, signed all six configurations and
ran every own check of both tops, the new ones with their bad inputs
included::

    SIGNOFF PASS meter_bank_1g25: 30 passed; not applicable: frozen, antenna, levels, record
    SIGNOFF PASS policer_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer_strip_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS policer_strip: 30 passed; not applicable: frozen, antenna, faults, record
    levels 0, own checks 0

The record check is not applicable in a run that records; the recorded
figures are in ``runs/signoff.csv``. ``make handoff`` built both hand-off
folders, shift-mode Liberty views included, and read the constraints of
both grades and both modes of each back in a clean timer session.

The release runs and both change stages, four at a time, gave::

    SIGNOFF PASS meter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meter_bank_1g25: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS policer_1g25: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS policer_strip_1g25: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS policer_strip: 31 passed; not applicable: frozen, antenna, faults

They took 6,793 s together, beside the change stages. Each top
configuration compared its committed views (``views/``: 12; ``views/strip``:
15, with the 1.0 GHz timing views) with those that the run built, the new
shift-mode views included, and all were equal. The hand-off's overview
pictures were drawn again afterwards with the run's label
(``make handoff HANDOFF_RUN="release 3.1 run"``, which redrew only the
pictures and the manifests).

The landing check on a clean clone of the same commit ran beside the
release build and passed 34 of 34 steps in 20.2 minutes.

Figures of both tops against release 3.0
----------------------------------------

Sign-off's figures unless a row names an own check; 0.8 ns unless a row
names 1.0 ns. Release 3.0's compact top was release 2.1's layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Compact, 3.0
     - Compact, 3.1
     - Strip, 3.0
     - Strip, 3.1
   * - Setup at SS, 0.8 / 1.0 ns
     - +40.0 / +240.0 ps
     - +20.5 / +220.5 ps
     - +27.1 / +227.1 ps
     - +44.8 / +244.8 ps
   * - Setup at FF, 0.8 / 1.0 ns
     - +193.5 / +393.5 ps
     - +183.7 / +383.7 ps
     - +146.7 / +346.7 ps
     - +122.2 / +322.2 ps
   * - Hold at FF / at SS
     - +13.5 / +38.1 ps
     - +13.1 / +39.3 ps
     - +13.3 / +38.0 ps
     - +13.3 / +39.4 ps
   * - Shift mode: setup at SS, hold at FF
     - +427.0, +13.5 ps
     - +118.2, +13.1 ps
     - +425.4, +13.3 ps
     - +102.1, +13.3 ps
   * - Flat, func SS setup and hold, FF setup and hold (own check)
     - +18.7, +38.1, +166.4, +13.5 ps
     - +20.0, +39.3, +171.2, +13.1 ps
     - +13.6, +38.0, +146.7, +13.3 ps
     - +33.5, +39.4, +122.2, +13.3 ps
   * - Flat, func SS setup at 1.0 ns (own check)
     - +218.7 ps
     - +220.0 ps
     - +213.6 ps
     - +233.5 ps
   * - Flat, shift SS setup, FF hold (own check)
     - +426.9, +13.5 ps
     - +71.2, +13.1 ps
     - +425.3, +13.3 ps
     - +57.9, +13.3 ps
   * - Clock window at SS, core_clk flat / mgmt_clk (own check)
     - 90.9 / 4.2 ps
     - 67.7 / 3.5 ps
     - 81.2 / 3.0 ps
     - 70.9 / 3.7 ps
   * - Insertion at SS, core_clk flat / mgmt_clk (own check)
     - 381.0 / 171.0 ps
     - 378.5 / 139.1 ps
     - 378.3 / 179.5 ps
     - 371.6 / 182.2 ps
   * - Hold buffers flat, SLVT (own check)
     - 3.96%, 0%
     - 4.27%, 0%
     - 3.77%, 0%
     - 3.82%, 0%
   * - Power at TT, 1.25 / 1.0 GHz
     - 181.1 / 147.1 mW
     - 181.2 / 147.1 mW
     - 182.3 / 148.1 mW
     - 182.3 / 148.1 mW
   * - Static drop, worst rail, 1.25 / 1.0 GHz
     - 0.47 / 0.38%
     - 0.48 / 0.39%
     - 0.56 / 0.45%
     - 0.50 / 0.40%
   * - Placed cells, standard-cell area
     - 15,994, 2,760.6 um2
     - 16,370, 2,780.0 um2
     - 16,310, 2,745.6 um2
     - 16,398, 2,753.8 um2
   * - Routed wire
     - 374,358 um
     - 372,085 um
     - 417,692 um
     - 420,266 um
   * - Spare reach, farthest logic cell (routed layout)
     - 79.2 um
     - 69.9 um
     - 103.9 um
     - 31.0 um
   * - Farthest lane output register from its pin (placement)
     - not checked
     - not checked
     - 206.6 um
     - 31.2 um
   * - Longest scan chain (ideal 1,700.7)
     - 1,701
     - 1,701
     - 1,701
     - 1,701
   * - Four-state reset on the routed netlist (own check)
     - not run
     - pass, 437 cycles
     - fails on scan_out
     - pass, 437 cycles

The bank's figures equal release 3.0's at both clocks (setup +33.7 and
+169.6 ps, hold +12.9 ps, 33.89 and 27.60 mW). Die, cells at synthesis
(11,050), coverage (99.7% lines, 99.3% branches), mutants (100%, control
100%; 95% at a release) and DRC, routing and LVS (0) are unchanged on both
tops.

Margins that fell by more than 5 ps
-----------------------------------

Each margin of the table above and of the path classes below that fell by
more than 5 ps from release 3.0's record, with its path and cause. Paths of
the flow's timer come from a report of the release run's routed layouts
and of release 3.0's, read with the same script.

* **Compact setup at SS, 0.8 and 1.0 ns (-19.5 ps).** A lane input,
  ``lane2_req_valid`` to ``u_queue2.several`` (3.0: ``lane1_req_index[1]``
  to ``u_queue1.head_index[1]``). The lane inputs' 400 ps count from the
  clock of a reference register at the mean arrival over every register;
  here it is a top register, ``u_queue1.read_meter[0]``, whose late clock
  came 23.1 ps later than 3.0's reference (323.3 against 300.2 ps), while
  the capture register's early clock came 15.0 ps later (268.6 against
  253.6 ps). The top's flops moved later by the tree hook's last stage (top
  run 43), which brings them to the offset behind the bank pins, and the
  late and early derates split the longer clock path between the two
  registers. The input's
  logic, with three hold buffers bought by the flow's 15 ps of lane input
  hold room, took 14.0 ps more (277.6 against 263.6 ps).
* **Compact setup at FF (-9.8 ps).** The same class at FF,
  ``lane0_req_valid`` to ``u_queue0.several``, for the same causes.
* **Strip setup at FF, and flat func FF setup (-24.5 ps).** The crossbar
  from lane 0's profile memory to bank 3's crossbar register, 270 um from
  the north quarter to the south, ``u_profile0.u_ram/rd_out[120]`` to
  ``u_crossbar3.op_actions[4]`` (3.0: ``rd_out[106]`` to
  ``u_crossbar3.op_peak_burst[10]``). Its path from the memory's output to
  the register took 369.7 ps against 345.5 ps, in a new placement (the
  output register regions and the spares at an even pitch changed the
  rows of each quarter); which cells of the run moved was not traced. The memory's read is its typical-only
  view, derated and the same at every corner, so the wire is most of the
  difference at FF. The same run has +45.5 ps in the flow's timer at SS
  (class below).
* **Shift mode, setup at SS (compact -308.8 ps, strip -323.3 ps; flat -355.7
  and -367.4 ps).** A new path: ``scan_en`` through the gate to
  ``scan_out[6]``, which carries the first bit of every unload and which the
  shift constraints hold to 250 ps from pin to pin (the specification's
  Scan). The path takes 131.8 ps on the compact top (``scan_en_buffer``,
  ``scan_out_6_gate``, ``scan_out_6_buffer``) and 147.9 ps on the strip,
  whose gates stand up to 21 um from their pins beyond the memory column.
  Flat timing counts the bound from the reference register at the mean
  arrival, a bank register whose late and early clocks differ by 47 ps under
  the derates, so it reads less.
* **Strip lane ready class (-9.9 ps at 0.8 ns, -12.7 ps at 1.0 ns).**
  ``u_queue3.req_ready`` to ``lane3_req_ready``, the same path as in 3.0.
  The register's inverter now drives 18 loads, the queue's own logic with
  the port's buffer (120.8 ps of slew), where 3.0's drove the port's buffer
  alone; the path took 234.1 against 228.5 ps, and its required time came
  2.8 ps earlier.
* **Strip crossbar class, lane 0 to bank 3 (-12.0 ps).** The run above at
  SS: 425.0 against 400.7 ps from the memory's output to
  ``u_crossbar3.op_committed_exponent[2]``; the memory's clock came 8.9 ps
  earlier and the register's 4.2 ps later.
* **Strip bank inputs class (-27.0 ps).** ``u_mgmt_regs.inject_mask[10]`` to
  ``u_bank2/op_inject[10]`` (3.0: ``inject_mask[15]``, the same bank). The
  management register drives the bank pin through two inverters and a NOR
  of the regular threshold where 3.0 had four cells of the low one, with up
  to 166 ps of slew: 500.6 against 480.5 ps from the register's clock, and
  the bank pin's setup 12.7 against 9.0 ps at the larger slew.
* **Strip bank outputs class (-9.5 ps).** ``u_bank3/ecc_sweep_meter[0]`` to
  ``u_ecc.bank_meter[30]``, from the south bank to the shared error
  register, through three buffers of wire (288 ps); 3.0's worst was
  ``u_bank3`` to ``u_mgmt_regs.meter_time[0]`` (+90.0 ps).
* **Strip return register to lane register class (-195.0 ps), by design.**
  The output registers now stand in their lanes' quarters, beside the pins
  (up to 31.2 um away), and the return register stays where the banks'
  results meet; the path is a full cycle and keeps +362.7 ps.

The compact top's flow classes were not recorded for release 3.0, whose
compact top was release 2.1's layout; they are not compared here.

Long path classes of the strip
------------------------------

Worst slack of each class of ``flow/policer_strip/path_classes.txt`` on the
routed strip from the flow's timer at SS with the layout's own extraction
(release 3.0: strip run 14, as its record gives; release 3.1: the release
run's strip run 18), in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - 3.0, 0.8 ns
     - 3.1, 0.8 ns
     - 3.0, 1.0 ns
     - 3.1, 1.0 ns
   * - lanes 0 and 3 inputs, pin to queue
     - +36.8
     - +47.9
     - +236.0
     - +246.0
   * - lane inputs, all lanes
     - +26.1
     - +45.0
     - +225.3
     - +243.2
   * - ``laneN_req_ready``
     - +66.4
     - +56.5
     - +268.2
     - +255.5
   * - lane results (``laneN_res_*``; in 3.0 the worst of the lane outputs)
     - +55.5
     - +66.8
     - +257.2
     - +265.8
   * - arbitration loop
     - +24.2
     - +44.0
     - +224.2
     - +244.0
   * - crossbar, lane 0's memory to bank 3's crossbar register
     - +57.5
     - +45.5
     - +257.5
     - +245.5
   * - return, bank 3 to lane 0's return register
     - +249.7
     - +391.9
     - +449.7
     - +591.9
   * - return register to lane register
     - +557.7
     - +362.7
     - +757.7
     - +562.7
   * - management reads of the banks
     - +90.0
     - +119.0
     - +290.0
     - +319.0
   * - management reads of the profile copies
     - +77.4
     - +87.7
     - +277.4
     - +287.7
   * - bank inputs, bank outputs
     - +99.7, +90.0
     - +72.7, +80.5
     - +299.7, +290.0
     - +272.7, +280.5

The lane results gain 11.3 ps at 0.8 ns. With the output registers beside
their pins, the wire is short, but the flow's 30 ps of hold room on the lane
outputs is bought with hold buffers there, which take back most of the gain.

Own checks of release 3.1
-------------------------

Every own check of both tops ran in ``make signoff`` on the routed layouts
and their sign-off outputs, with its bad input, in the same run. The new
ones:

.. list-table::
   :header-rows: 1

   * - Check
     - Compact
     - Strip
     - Bad input, refused
   * - four-state reset on the routed netlist (``check-reset-x-top``,
       ``-strip``)
     - pass: 437 core_clk and 106 mgmt_clk cycles, 32 results
     - the same
     - chain 0's gate left out (``fault-reset-x-gate``): all ``scan_out``
       unknown
   * - scan flush with one capture cycle and the first unload bit of every
       chain (``check-scan-top``, ``-strip``)
     - 8 chains, 11,991 flops, longest 1,701; first unload bits 11110011
     - the same
     - a gate dropped, a gate whose enable comes a clock late
       (``fault-scan-gate-drop``, ``-late``)
   * - ``scan_out`` gates at their pins (floorplan rules)
     - 8 within 10 um
     - 8 within 21 um
     - chain 0's gate moved 25.1 um (compact) and 43.5 um (strip) from
       its pin; added after the release commit (777c4cf) and run on the
       placed layouts of top run 43 and strip run 16
   * - lane output registers within 40 um of their pins (strip floorplan
       rule)
     -
     - 25.4, 29.1, 31.2, 30.0 um (lanes 0 to 3)
     - lane 0's register moved into lane 3's quarter: 284.8 um
   * - spare reach at most 76.7 um (floorplan rules, placement)
     - 69.9 um
     - 29.8 um
     - a group removed: 112.2 um (compact), 218.0 um (strip)

The scan check compares each chain's last element after the capture only,
in zero-delay simulation (the README's open items).

The change stage on both tops
-----------------------------

``make eco-signoff SIGNOFF_ARGS=--record`` (exit 0 after 5,293 s) and
``make eco-strip-signoff SIGNOFF_ARGS=--record`` (exit 0 after 3,627 s) ran
on the release run's routed databases beside the release runs, one spare
buffer each, in front of a register with setup to spare
(``eco/README.rst``):

.. list-table::
   :header-rows: 1

   * - Level
     - Spare and register
     - Nets routed again
     - Register's setup, hold (ps)
   * - bank
     - ``spare_g05_buf0`` before ``u_peak_bucket.burst_over_length_q[5]``
     - 3, in 2 s
     - +341.2 to +302.2, +58.2 to +73.4
   * - compact top
     - ``spare_g10_buf0`` before ``u_crossbar1.select_valid``
     - 3, in 9 s
     - +319.1 to +258.7, +94.8 to +117.1
   * - strip
     - ``spare_g13_buf0`` before ``u_crossbar1.select_valid``
     - 3, in 4 s
     - +505.2 to +426.4, +53.6 to +87.8

Every other worst slack of the flow's timer stayed as it was. Their own
configurations gave::

    SIGNOFF PASS meter_bank_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS policer_strip_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` passed on every item (ports, base layers, pins and outline as in
the release DEFs), and ``levels`` passed on both tops. Sign-off's setup at
SS and hold at FF after the change equal the release layouts' (bank +33.7
and +12.9 ps, compact +20.5 and +13.1 ps, strip +44.8 and +13.3 ps). The
recorded figures are in ``runs/signoff.csv``.

Pictures
--------

``doc/policer_products.png`` shows both tops routed at one scale, drawn from
this run's layouts (``make products-picture PRODUCTS_LABEL="release 3.1
run"``), and ``doc/policer_overview.png`` and
``doc/policer_strip_overview.png`` are the overview pictures of both
hand-off folders, labelled with this run.
