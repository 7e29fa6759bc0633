Power run 01: release 2.0's workload power before clock gating
==============================================================

Release 2.1 is to bring the workload's power to at most 40 mW for a bank and
210 mW for the top at 1.25 GHz, and 32 and 170 mW at 1.0 GHz, by giving every
register-file clock pin (``rclk``, ``wclk``) its own clock gate. This record
takes the baseline from the release 2.0 run (bank run 23, top run 31, commit
db9295b), whose power reports at both clocks are kept, and shows the bank
failing the new goal. Nothing was built, and no layout was changed. The
target derived from these figures and the decision on the profile memories
are in the Policer subsystem specification (Power, Clock gating of the
register files).

In release 2.0 the register files' clock pins are on the free-running core
clock. The analysis charges each file 1.345 pJ for every edge of ``rclk`` and
of ``wclk``, so the eight files of a bank take 53.8 mW at 1.25 GHz, whether
or not they are read or written. In the workload a file is read in about 9.5%
and written in about 11% of the cycles.

Figures of the release 2.0 run
------------------------------

Power by group, in mW, from the power check of each configuration (workload
at TT, mode func):

.. list-table::
   :header-rows: 1

   * - Group
     - Bank, 0.8 ns
     - Bank, 1.0 ns
     - Top, 0.8 ns
     - Top, 1.0 ns
   * - Total
     - 82.54
     - 66.31
     - 375.29
     - 301.58
   * - Internal
     - 58.61
     - 46.92
     - 19.05
     - 15.26
   * - Switching
     - 2.89
     - 2.35
     - 5.58
     - 4.55
   * - Leakage
     - 1.04
     - 1.04
     - 0.52
     - 0.52
   * - Clock
     - 1.53
     - 1.22
     - 3.09
     - 2.48
   * - Sequential
     - 3.86
     - 3.11
     - 3.53
     - 2.84
   * - Combinational
     - 2.23
     - 1.83
     - 3.37
     - 2.73
   * - Macro
     - 74.92
     - 60.15
     - 365.30
     - 293.54
   * - Workload length
     - 11,009.2 ns
     - 13,140.5 ns
     - 11,009.2 ns
     - 13,140.5 ns

The memories' instance power, in mW, from the power check's instance table.
The split of the register files' power is derived as follows. Their Liberty
view gives 1.345 pJ for each rise and each fall of ``rclk`` and ``wclk``, and
the workload's activity gives those pins 2.5e9 transitions a second at 0.8 ns
(2.0e9 at 1.0 ns), so each pin draws 3.3625 mW (2.69 mW). What is left of a
file's internal power equals 0.013 pJ times the transitions of ``ren_in`` and
``wen_in`` to within 1 nW. The profile memories' ``clk`` works out the same
way, with ``ce_in`` and ``we_in`` as the remainder.

.. list-table::
   :header-rows: 1

   * - Memory power
     - 0.8 ns
     - 1.0 ns
   * - Eight register files of a bank, sum
     - 54.92
     - 44.15
   * - Register file, mean
     - 6.866
     - 5.518
   * - of which ``rclk`` and ``wclk``
     - 6.725
     - 5.380
   * - of which ``ren_in`` and ``wen_in`` (internal)
     - 0.005
     - 0.005
   * - of which switching on ``rdata_out``
     - 0.006
     - 0.005
   * - of which leakage
     - 0.129
     - 0.129
   * - Register file, fixed power of the limits (added to the macro group)
     - 2.5
     - 2.0
   * - Four profile memories, sum
     - 15.15
     - 12.28
   * - Profile memory, each
     - 3.749 to 3.832
     - 3.037 to 3.108
   * - of which ``clk``
     - 3.3625
     - 2.690
   * - of which switching on ``rd_out``
     - 0.257 to 0.341
     - 0.218 to 0.289
   * - of which leakage
     - 0.129
     - 0.129
   * - Profile memory, fixed power of the limits
     - 5.0
     - 4.0

The instance table's line for one file and one profile memory at 0.8 ns
(internal, switching, leakage and total, in W)::

    u_store0.u_ram    fakeregfile_128x64  0.006730382  6.58e-6  0.000128900  0.006865864
    u_profile0.u_ram  fakeram_256x128     0.003362554  2.66e-4  0.000128900  0.003757274

How the figures add up
----------------------

Every sum closes to 0.001 mW:

.. list-table::
   :header-rows: 1

   * - Sum
     - 0.8 ns
     - 1.0 ns
   * - Bank macro group: eight files and eight times the fixed power
     - 54.92 + 20.0 = 74.92
     - 44.15 + 16.0 = 60.15
   * - Bank total: macro, clock, sequential and combinational
     - 74.92 + 1.53 + 3.86 + 2.23 = 82.54
     - 60.15 + 1.22 + 3.11 + 1.83 = 66.31
   * - Bank total: internal, switching, leakage and fixed power
     - 58.61 + 2.89 + 1.04 + 20.0 = 82.54
     - 46.92 + 2.35 + 1.04 + 16.0 = 66.31
   * - Top macro group: four banks, four profile memories and their fixed
       power
     - 330.14 + 15.15 + 20.0 = 365.30
     - 265.26 + 12.28 + 16.0 = 293.54
   * - Top total: macro, clock, sequential and combinational
     - 375.29
     - 301.58

The fixed power of the limits appears only in the total and the macro group,
never in internal, switching or leakage. At the top the banks appear only
in the macro group, each at its own run's total ("each meter_bank counts
with the 82.54 mW of its own run", and 66.31 mW at 1.0 ns), so the top's
internal group is the profile memories' 13.45 mW (10.76 mW) and 5.60 mW
(4.50 mW) of the top's own cells. The kept 1.0 GHz top run is the one made
again after the 1.0 GHz bank's run (Release 2.0, The run), and it counts
banks of 66.31 mW.

Three things do not add up as one might expect:

* The register files' address, data and mask buses have 0.013 pJ tables too,
  but the analysis charges none of them. Counted with the workload's
  transitions they would add about 0.09 mW a file (0.7 mW a bank) at 0.8 ns.
  The profile memories' buses are left out in the same way.
* The 1.0 ns workload has 13,140 cycles and the 0.8 ns one 13,761, with the
  same 10,240 cycles of traffic, so the duties differ between the two
  clocks and the 1.0 GHz figures are not 0.8 times the 1.25 GHz ones.
* Computed the plan's way (the files' ungated clock pins replaced by one
  read and one write a cycle), the top comes to 187.0 mW at 1.25 GHz and
  150.9 mW at 1.0 GHz, not the plan's 185 and 147 mW. The banks come to
  35.5 and 28.7 mW, as the plan has.

Activity of the memory enables
------------------------------

Duty (the share of cycles in which the enable is high) of each register
file's enables in the bank runs. The enables rise about 0.083 times a cycle
at 0.8 ns, so most accesses last a single cycle.

.. list-table::
   :header-rows: 1

   * - File
     - ``ren_in``, 0.8 ns
     - ``wen_in``, 0.8 ns
     - ``ren_in``, 1.0 ns
     - ``wen_in``, 1.0 ns
   * - ``u_store0``
     - 0.0951
     - 0.1091
     - 0.1001
     - 0.1148
   * - ``u_store1``
     - 0.0946
     - 0.1086
     - 0.0996
     - 0.1143
   * - ``u_store2``
     - 0.0889
     - 0.1030
     - 0.0928
     - 0.1075
   * - ``u_store3``
     - 0.0936
     - 0.1076
     - 0.0980
     - 0.1127
   * - ``u_store4``
     - 0.0929
     - 0.1070
     - 0.0974
     - 0.1122
   * - ``u_store5``
     - 0.0917
     - 0.1058
     - 0.0967
     - 0.1115
   * - ``u_store6``
     - 0.0920
     - 0.1061
     - 0.0959
     - 0.1106
   * - ``u_store7``
     - 0.0961
     - 0.1102
     - 0.0996
     - 0.1144
   * - Sum over the bank
     - 0.745
     - 0.857
     - 0.780
     - 0.898

The sums split as follows. Lane operations read one file and write one file
in 10,240 cycles, which is the bank's ``op_valid`` duty (0.744 at 0.8 ns,
0.779 at 1.0 ns). Reset and the clear that follows it hold ``wen_in`` of all
eight files high for about 195 cycles, which adds 0.113 (0.119) to the
writes, because the clear's ``init_active`` is set during reset. The sweep
reads about 13 times in the run (0.001) and writes nothing, since the
workload's time stays below 256 ticks and no word has an error.

Each profile memory's ``ce_in`` in the top runs is the same in all four lanes:

.. list-table::
   :header-rows: 1

   * - Lane
     - ``ce_in`` duty, 0.8 ns
     - ``ce_in`` duty, 1.0 ns
     - Transitions in the run
   * - ``u_profile0`` to ``u_profile3``
     - 0.7635
     - 0.7996
     - 26

The lines behind these, from the activity files::

    set "::so::activity(u_store0.u_ram.rclk)" {2.5e+09 0.499982}
    set "::so::activity(u_store0.u_ram.ren_in)" {2.071e+08 0.0951204}
    set "::so::activity(u_store0.u_ram.wen_in)" {2.06918e+08 0.109145}
    set "::so::activity(u_profile0.u_ram.ce_in)" {2.36166e+06 0.763507}

The bank goal on release 2.0
----------------------------

A scratch clone of db9295b, with its build folder linked to the release 2.0
run's outputs, was given a goal of ``power_mw`` at most 40 in its
``signoff/meter_bank_1g25.toml`` (not committed). Three partial runs were
made, each emptying the output folder first::

    signoff run signoff/meter_bank_1g25.toml --only power -j 4 --out /var/cache/policer-r20-goal
    SIGNOFF PARTIAL meter_bank_1g25 (not signed off): 1 passed; not run: lock, design, ... goals, faults

    signoff run signoff/meter_bank_1g25.toml --only power,goals -j 4 --out /var/cache/policer-r20-goal
            error die_area_um2: this run measured no figure die_area_um2; ...
            fail power_mw: 82.536 (at most 40)
    SIGNOFF FAIL meter_bank_1g25 (not signed off): 1 passed; failed: goals; not run: ...

    signoff run signoff/meter_bank_1g25.toml --only placement,power,goals -j 4 --out /var/cache/policer-r20-goal
    PASS  placement    4 of 4 items passed, 11 s
    PASS  power        3 of 3 items passed, 242 s
            pass total: 82.54 mW on the run test=workload, mode func, corner TT
    FAIL  goals        1 of 2 items passed, 0 s
            pass die_area_um2: 7297.3 (at most 7370)
            fail power_mw: 82.536 (at most 40)
    SIGNOFF FAIL meter_bank_1g25 (not signed off): 2 passed; failed: goals; not run: lock, design, ...

The power check alone computes the figure but does not judge goals. The
goals check then needs every goal's figure, and the outline goal of the
limits needs the placement check, so placement, power and goals is the
smallest set that gives a clean goal verdict. The last run's folder is
kept. Its instance table and activity file are byte for byte those of the
release 2.0 run.

What was not run
----------------

* No whole sign-off, no build and no gated layout. The expected figures in
  the specification are estimates from release 2.0's activity, and they
  assume that the gates leave the enables' activity as it is.
* The 1.0 GHz bank goal and the top goals were not run against release 2.0.
  At 66.31, 375.29 and 301.58 mW it fails all three by the figures above.
* Glitch power is left out by the analysis, since its activity comes from a
  run without cell delays.
