Runs
====

One row a run that decided something. Slack is at SS for setup and at FF for
hold, from the flow's own reports unless the row says sign-off. Overflow is
global routing's count of edges over capacity, DRC the router's violations.
Area is the standard-cell area of the level.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - bank 01
     - before 04523ee
     - detailed route
     - not read
     - not read
     - not read
     - 4,267
     - 630
     - not read
     - bank-01-plan-outline
   * - bank 02
     - 3763b78
     - GDS
     - +28.6
     - 0
     - +14.1
     - 367, none left after detailed route
     - 0
     - 1,667 (sign-off of run 03)
     - bank-01-plan-outline
   * - bank 03
     - a35f880
     - sign-off, FAIL (mutants)
     - +33.8 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0 after detailed route
     - 0
     - 1,667
     - bank-03-floorplan-utilization
   * - bank 04
     - 33be50a, bench 5769537
     - sign-off, PASS
     - +30.9 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 0 after detailed route
     - 0
     - 1,645
     - bank-04-signoff-pass
   * - top 01
     - 8485791
     - placement, trial trees
     - +66.2
     - 0
     - not read
     - not run
     - not run
     - 2,759
     - policer-01-clock-tree
   * - top 02
     - c718e98
     - GDS
     - +47.4 after the tree
     - 0
     - +15.0
     - see record
     - 0
     - see record
     - policer-02-global-route
   * - top 03 to 05
     - c718e98 to ae61177
     - sign-off, FAIL (IR drop, DRC, ports)
     - +99.1 (sign-off, run 03)
     - 0
     - +11.6 (sign-off, run 03)
     - 2 (run 05)
     - 0
     - see record
     - policer-03-signoff
   * - top 06
     - ec56bd1
     - sign-off, FAIL (IR drop 3.19%, one port buffer)
     - +94.2 (sign-off)
     - 0
     - +10.5 (sign-off)
     - see record
     - 0
     - 2,656
     - policer-04-scan-enable-and-supply
   * - top 07
     - a44b83b
     - sign-off, FAIL (IR drop 3.19%)
     - +76.6 (sign-off)
     - 0
     - +12.6 (sign-off)
     - see record
     - 0
     - 2,673
     - policer-04-scan-enable-and-supply

The RTL was frozen at commit 33be50a, after the bank run 04 change. Figures
in the README name these runs.
