Release 2.0
===========

Release 2.0 is the 1.25 GHz grade: new layouts of both levels built at a
0.8 ns ``core_clk`` from the RTL frozen at 35547d8 (revision 1 folded in, the
lane queue and the arbiter restructured cycle for cycle), signed at 0.8 ns
with the grade's configurations and at 1.0 ns with the 1.0 GHz ones. Its
layouts are bank run 23 and top run 31, which equal bank run 22 and top run
30 of the working tree (grade runs 01 to 03).

The run
-------

A clean checkout of commit db9295b with an empty build folder ran::

    make signoff SIGNOFF_ARGS=--record     exit 0 after 3,097 s
    make handoff HANDOFF_RUN="top run 31 of release 2.0"     exit 0 after 185 s
    signoff run signoff/meter_bank_1g25.toml --release
    signoff run signoff/meter_bank.toml --release
    signoff run signoff/policer_1g25.toml --release
    signoff run signoff/policer.toml --release

``make signoff`` built both levels to GDS at 0.8 ns, signed each bank ahead
of its top, and ran every own check at the grade's constraints::

    SIGNOFF PASS meter_bank_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer_1g25: 30 passed; not applicable: frozen, antenna, faults, record
    SIGNOFF PASS meter_bank: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS policer: 30 passed; not applicable: frozen, antenna, faults, record
    levels 0, own checks 0

``make handoff`` built every hand-off file and read the constraints of both
grades back in a clean session. The release runs, the banks side by side
and then the tops side by side, gave::

    SIGNOFF PASS meter_bank_1g25: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS meter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS policer_1g25: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF FAIL policer (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
            fail power_mw: 366.47, recorded as 301.58 (within 6.03)

Both bank runs judge the same GDS, and a top takes each bank copy's power
from the bank run that ended last. The 0.8 ns bank had ended after the 1.0
GHz one, so the 1.0 GHz top counted four banks at 82.5 mW instead of 66.3
mW (4 x 16.2 = 64.9 mW more). Every other figure matched its record. The
1.0 GHz bank's release run was made again, and then the 1.0 GHz top's::

    SIGNOFF PASS meter_bank: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS policer: 31 passed; not applicable: frozen, antenna, faults

``make signoff`` runs the 1.0 GHz bank after the 0.8 ns one, so its 1.0 GHz
top takes the right power, as in the recorded run.

A first clean run of db9295b's parent (fab2c56) was stopped after its 0.8 ns
top run failed ``levels``: that make target ran each bank beside its own
top, and the top read the bank's folder while the bank's run had emptied it
("no run of its own has judged this GDS"). The bank itself had passed.
db9295b runs each bank ahead of its top and changes nothing else.

Figures against release 1.3
---------------------------

Sign-off's figures unless a row names an own script. Release 1.3's are at
1.0 GHz (bank run 21, top run 26).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 at 0.8 ns
     - Release 2.0 at 1.0 ns
     - Release 1.3
   * - Setup at SS: bank, top
     - +31.6, +20.4 ps
     - +179.7, +220.4 ps
     - +41.15, +49.05 ps
   * - Setup at FF: bank, top
     - +118.6, +191.3 ps
     -
     -
   * - Hold at FF: bank, top (the same layouts at both clocks)
     - +9.6, +13.3 ps
     - +9.6, +13.3 ps
     - +9.78, +12.89 ps
   * - Hold at SS: bank, top
     - +34.4, +39.0 ps
     -
     -
   * - Flat, func SS setup and hold, func FF setup and hold (own script)
     - +29.2, +19.8, +188.8, +13.4 ps
     - +229.2, +19.8, +388.8, +13.4 ps
     - +37.4, +39.4, +315.8, +12.9 ps
   * - Flat, shift SS setup, shift FF hold (own script)
     - +418.3, +13.4 ps
     - +618.3, +13.4 ps
     - +600.9, +12.9 ps
   * - Clock window at SS: flat core_clk, bank alone, mgmt_clk (own script)
     - 75.5, 72.5, 3.0 ps
     - the same
     - 85.0, 82.8, 2.8 ps
   * - Insertion at SS: flat core_clk, bank alone, mgmt_clk (own script)
     - 356.9, 225.3, 147.8 ps
     - the same
     - 382.4, 231.8, 172.4 ps
   * - Hold buffers: flat, bank (own script)
     - 4.25% (5,072), 4.62% (995)
     - the same
     - 4.42% (5,022), 4.90%
   * - SLVT cells (own script), and its cells by path class
     - 0%, none in any class
     - the same
     - 0%
   * - Static drop, worst rail: bank, top
     - 0.60%, 0.87% (memories at 2.5 and 5.0 mW)
     -
     - 0.48%, 0.69%
   * - Power, workload at TT
     - 375.3 mW at 1.25 GHz (bank 82.5 mW)
     - 301.6 mW (bank 66.3 mW)
     - 301.29 mW
   * - Cells at synthesis: bank, top
     - 9,021, 11,019 (sign-off's count; synthesis reports 9,029 and 11,027)
     - the same
     - 8,663, 10,931 (the patched RTL)
   * - Placed cells after routing: bank, top
     - 11,883, 15,993
     - the same
     -
   * - Standard-cell area: bank, top
     - 1,736.2, 2,728.9 um2
     - the same
     - 1,694, 2,715 um2
   * - Bank utilization at the floorplan (own rule)
     - 54.6%
     - the same
     - 54.0%
   * - Mutants caught, all and control: bank, top
     - 96.7% and 85%, 100% and 100%
     - the same
     - 96.7% and 85%, 100% and 100%

The highest clock with the grade's budgets, from the worst setup slack at
SS (estimates, not runs at those periods): bank about 768 ps (1.30 GHz), top
about 780 ps (1.28 GHz), both levels flat about 771 ps.

Worst paths
-----------

Bank at 0.8 ns, setup at SS, +31.6 ps, a B4 refill product of the peak
bucket::

    Startpoint: b3_last_low[1]$_DFF_P_
    Endpoint: u_peak_refill.fraction_product_q[13]$_DFF_P_
      0.1640 ^ b3_last_low[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.2280 v b3_last_low[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      0.3325 v _13665_/Y (AND2x2_ASAP7_75t_L)            fan-out 15
      0.4886 ^ _14564_/CON (FAx1_ASAP7_75t_L)            four full adders
      0.6115 v _14590_/CON (FAx1_ASAP7_75t_L)
      0.8379 ^ u_peak_refill.fraction_product_q[13]$_DFF_P_/D
      0.9252 ^ capture clock, -0.0300 uncertainty, -0.0334 setup
      0.0316   slack (MET)

Top at 0.8 ns, setup at SS, +20.4 ps, a lane input into its queue, where
five hold buffers take about 210 ps::

    Startpoint: lane0_req_profile[4] (input port clocked by core_clk)
    Endpoint: u_queue0.entries[11][20]$_DFFE_PP_
      0.3316 ^ u_init.banks_ready$_SDFF_PP0_/CLK (the mean arrival's register)
      0.7316 v input external delay (400 ps)
      0.8547 v hold5895/Y (BUFx4_ASAP7_75t_R)            three hold buffers
      0.9051 v input34/Y (BUFx2_ASAP7_75t_R)
      1.0098 v u_queue0.entries[11][20]$_DFFE_PP_/D      two more
      1.0823 ^ capture clock behind clockgate$_157, -0.0300 uncertainty, -0.0220 setup
      0.0204   slack (MET)

Flat at 0.8 ns, setup at SS, +29.2 ps, a lane output against the mean
arrival that the banks' registers set::

    Startpoint: u_return.lane_valid[0]$_SDFF_PP0_
    Endpoint: lane0_res_valid (output port clocked by core_clk)
      330.8 ^ u_return.lane_valid[0]$_SDFF_PP0_/CLK
      416.2 v QN, 440.1 ^ _11901_/Y, 512.9 ^ output212/Y (BUFx4_ASAP7_75t_R)
      546.6 ^ lane0_res_valid (out)
     1055.8 ^ u_bank3/b1_select[5]$_DFF_P_/CLK (reference), -30.0 uncertainty, -450.0 output delay
       29.2   slack (MET)

Hold at FF: the bank's worst is ``scan_in[1]`` into ``b0_rate[23]`` (+9.6
ps), the top's ``u_queue3.read_length[7]`` into ``u_queue3.entries[4][8]``
(+13.3 ps), and flat a lane input into its queue (+13.4 ps).

Hand-off
--------

``make handoff`` built the merged GDS, the LEF, the Liberty views at the
0.8 ns constraints, the constraints of both grades (each read back in a
clean session), the netlists, the SPEF, the bank's views and both spare maps.
The LEF equals release 1.2's byte for byte, and ``make check-outline-top``
compared the placed top with release 1.2's LEF (276 signal pins and both
supply pins equal). The committed views equal the built ones (``rebuilt``, 9
of 9 at the top).

The metal-only change stage
---------------------------

The rehearsal was made again on the grade's layouts in the working tree
(bank run 22 and top run 30, which equal the release's), with
``make eco-bank eco-top`` and ``make eco-signoff SIGNOFF_ARGS=--record``
under the rehearsal configurations of the grade, which include its limits::

    SIGNOFF PASS meter_bank_1g25_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS policer_1g25_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Bank
     - Top
   * - Spare used, and the load it now drives
     - ``spare_g05_buf0``, ``u_peak_bucket.burst_over_length_q[5]/D``
     - ``spare_g18_buf0``, ``u_crossbar1.select_valid/D``
   * - Setup at SS on that pin, before and after (flow's timer)
     - 362.3 to 300.7 ps
     - 356.1 to 265.8 ps
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 3
     - 3
   * - Setup at SS, hold at FF after the change (sign-off)
     - +31.6, +9.6 ps
     - +20.4, +13.3 ps

The level's worst slacks did not move. The spares are those of release
1.2's plan: 16 groups of 18 cells in the bank and 24 at the top, about 2% of
each level's cell area, with a median reach of 6.8 um in the bank and 9.5
um at the top.

What was not checked
--------------------

* The highest clocks are estimates from the slack; no run was made at a
  shorter period.
* The memories have typical-only views, so every figure that involves them
  is an estimate, and the merged GDS has empty memory cells.
* The four bank survivors of the mutants (10, 100, 101, 108) stay listed
  misses (``runs/bench-02-grade-mutants.rst``). At a release the top's
  arbitration bench does not count, and the top's control mutants read 95%
  there.
* Flat timing at TT was not run, as before.
