Bank runs 07 to 10: a lower bank
================================

The bank's height sets the top's, since the top stacks two banks, their
channel and the band. Release 1.0 (bank run 06) had a 91.26 um core, of which
67.2 um are the two rows of register files and 24.06 um the middle band
between them. These runs lowered the middle band and widened the core to keep
54% at the floorplan, all on the RTL of 33be50a and the flow settings of
572e1f0 with only ``CORE_AREA`` and ``DIE_AREA`` changed, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Middle band (um)
     - Core (um)
     - Global route, edges over capacity
     - Detailed route
     - Setup / hold (ps)
   * - 06 (release 1.0)
     - 24.06
     - 76.032 x 91.26
     - 440
     - 0 faults
     - +37.4 / +12.5
   * - 07
     - 14.07
     - 85.428 x 81.27
     - 5,823
     - ended with 5,440 faults
     - not read
   * - 08
     - 16.23
     - 83.214 x 83.43
     - 4,071, stopped by the router
     - not run
     - not read
   * - 09
     - 17.31
     - 83.160 x 84.51
     - 4,386
     - stopped after 12 min, 2 to 49 faults in each later pass
     - not read
   * - 10
     - 18.39
     - 81.108 x 85.59
     - 1,166
     - 0 faults
     - +33.5 / +14.4

Setup is at SS and hold at FF, from the flow's final report of the routed
bank. Run 10 was then rebuilt as the bank of the working tree and gave the
same report.

The congestion sits where the buses of the west pairs pass the east pairs,
the only place where they can go east on M2 and M4. Run 08's router named
it::

    612 nets must cross the edge of the area from (0.0, 0.0) to (37.6, 85.6) um,
    but at these settings the router counts 528 tracks across it

In the routed bank of run 10, 637 nets cross that edge (x = 37.6 um) and 337
cross the east edge of the register files, so the band carries about twice
the plan's count. Below about 18.4 um the band has fewer tracks than that,
and runs 07 to 09 show it: a fourfold rise in overflow and a router that no
longer converges. Run 10 is the lowest band that routed clean, and the bank
of release 1.1 takes it: a die of 83.16 x 87.75 um (7,297 um², against
7,295 um² in release 1.0), 5.67 um lower.

Run 10 loses 3.9 ps of setup against run 06 in the flow's report. Its
worst path is the token sum into ``b6_tokens``, where run 06 had the refill
product of B4. The clock
arrives at the register files 99 ps after the earliest flop at SS with the
derates in (93 ps in run 06), which the clock report at sign-off measures
without derates. Hold buffers rose from 4.4% to 4.7% of the cell area.

Runs 07 to 09 were not signed off. Only the floorplan, global route and,
where it finished, detailed route of each were read.
