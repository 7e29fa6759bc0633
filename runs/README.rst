Runs
====

One row a run that decided something. Slack is at SS for setup and at FF for
hold, from the flow's own reports unless the row says sign-off. Overflow is
global routing's count of edges over capacity (for the top, the edges that
use tracks of the 25% reserve, with none short of tracks), DRC the router's
violations.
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
     - c718e98 without the router setting
     - global route
     - +66.9
     - 0
     - +13.7
     - none short
     - not run
     - 3,587
     - policer-02-global-route
   * - top 03
     - c718e98
     - sign-off, FAIL (DRC, port buffers)
     - +99.1 (sign-off)
     - 0
     - +11.6 (sign-off)
     - 11 in the reserve, none short
     - 0
     - 2,928
     - policer-03-signoff
   * - top 04
     - 4c5baad with the five-row vias
     - GDS
     - +73.1
     - 0
     - +12.4
     - not read
     - 0
     - 2,754
     - policer-03-signoff
   * - top 05
     - ae61177
     - sign-off, FAIL (scan enable slew)
     - +84.9 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 2 in the reserve, none short
     - 0
     - 2,684
     - policer-03-signoff
   * - top 06
     - ae61177 with one repair pass on scan_en
     - GDS
     - +76.5
     - 0
     - +12.5
     - 9 in the reserve, none short
     - 0
     - 2,687
     - policer-04-scan-enable-and-supply
   * - top 07
     - b6c5e9a
     - sign-off, FAIL (IR drop 13.1%)
     - +77.5
     - 0
     - +12.6
     - 7 in the reserve, none short
     - 0
     - 2,685
     - policer-04-scan-enable-and-supply
   * - top 08
     - ec56bd1
     - sign-off, FAIL (IR drop 3.19%, one port buffer)
     - +94.2 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 14 in the reserve, none short
     - 0
     - 2,656
     - policer-04-scan-enable-and-supply
   * - top 09
     - a44b83b
     - sign-off, FAIL (IR drop 3.19%)
     - +76.6 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 26 in the reserve, none short
     - 0
     - 2,673
     - policer-04-scan-enable-and-supply
   * - bank 05
     - e7bafee (grid)
     - sign-off layout and timing groups, PASS
     - +41.5 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 463, none left after detailed route
     - 0
     - 1,631
     - policer-05-supply-grid
   * - top 10
     - e7bafee (grid)
     - sign-off layout and timing groups, PASS (IR drop 0.80%)
     - +82.1 (sign-off)
     - 0
     - +12.6 (sign-off)
     - 14 in the reserve, none short
     - 0
     - 2,657
     - policer-05-supply-grid
   * - bank 06
     - 0fcb424 (release 1.0)
     - sign-off, PASS
     - +44.2 (sign-off)
     - 0
     - +13.8 (sign-off)
     - 440, none left after detailed route
     - 0
     - 1,635
     - release-1.0
   * - top 11
     - 88b0ced
     - sign-off, FAIL (LVS short from a shared via name)
     - +77.2
     - 0
     - +13.1
     - 19 in the reserve, none short
     - 0
     - not read
     - release-1.0
   * - top 12
     - 0fcb424 (release 1.0)
     - sign-off, PASS
     - +59.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 19 in the reserve, none short
     - 0
     - 2,669
     - release-1.0
   * - bank 07
     - 572e1f0 with a 81.27 um core
     - detailed route, ended with faults
     - not read
     - not read
     - not read
     - 5,823
     - 5,440
     - not read
     - bank-07-lower-outline
   * - bank 08
     - 572e1f0 with a 83.43 um core
     - global route, stopped by congestion
     - not read
     - not read
     - not read
     - 4,071
     - not run
     - not read
     - bank-07-lower-outline
   * - bank 09
     - 572e1f0 with a 84.51 um core
     - detailed route, stopped (not converging)
     - not read
     - not read
     - not read
     - 4,386
     - 2 to 49 a pass
     - not read
     - bank-07-lower-outline
   * - bank 10
     - 572e1f0 with a 85.59 um core
     - GDS
     - +33.5
     - 0
     - +14.4
     - 1,166, none left after detailed route
     - 0
     - 1,658
     - bank-07-lower-outline
   * - top 13
     - 572e1f0 with band 16.2 um, channel 2.16 um, bank run 10
     - GDS
     - +22.4
     - 0
     - +12.2
     - 924 in the reserve
     - 0
     - 2,634
     - policer-06-smaller-outline
   * - top 14
     - 572e1f0 with band 13.5 um, channel 2.16 um, bank run 10
     - global route
     - +50.6
     - 0
     - +12.2
     - 1,901 in the reserve
     - not run
     - 2,639
     - policer-06-smaller-outline
   * - top 15
     - top run 13 with a clock skew limit of 20 ps
     - GDS
     - +70.1
     - 0
     - +12.5
     - 887 in the reserve
     - 0
     - 2,650
     - policer-06-smaller-outline
   * - bank 11
     - 1e62524 (release 1.1)
     - sign-off, PASS
     - +38.1 (sign-off)
     - 0
     - +14.2 (sign-off)
     - 1,166, none left after detailed route
     - 0
     - 1,658
     - release-1.1
   * - top 16
     - 1e62524 (release 1.1)
     - sign-off, PASS
     - +80.5 (sign-off)
     - 0
     - +10.0 (sign-off)
     - 887 in the reserve
     - 0
     - 2,650
     - release-1.1
   * - bank 12
     - e066cf1 with movable spares
     - GDS
     - +43.0
     - 0
     - +9.1
     - 1,880
     - 0
     - 1,680
     - bank-12-spares-and-chains
   * - top 17
     - e066cf1 with movable spares, bank run 12, 8 threads
     - GDS
     - +53.1
     - 0
     - +9.8
     - 973 in the reserve
     - 0
     - 2,706
     - bank-12-spares-and-chains
   * - bank 13
     - d8aedfd before the tie fix, spares fixed
     - GDS, equivalence fails
     - +35.8
     - 0
     - +12.5
     - 1,768
     - 0
     - 1,689
     - bank-12-spares-and-chains
   * - bank 14
     - d8aedfd
     - sign-off, structure fails
     - +30.1
     - 0
     - +13.4
     - not read
     - 0
     - 1,689
     - bank-12-spares-and-chains
   * - top 18
     - d8aedfd, bank run 14
     - GDS
     - +64.5
     - 0
     - +9.9
     - 960 in the reserve
     - 0
     - 2,709
     - bank-12-spares-and-chains
   * - bank 15
     - da7958c
     - sign-off, structure, equiv and rtl fail
     - +21.0
     - 0
     - +12.9
     - 1,600
     - 0
     - 1,689
     - bank-12-spares-and-chains
   * - top 19
     - da7958c before the clock offset fix, bank run 15
     - GDS
     - +12.8
     - 0
     - +13.3
     - not read
     - 0
     - 2,854
     - bank-12-spares-and-chains
   * - bank 16
     - 9af3726
     - sign-off, all pass but record (see README)
     - +33.4 (sign-off)
     - 0
     - +10.5 (sign-off)
     - 1,600
     - 0
     - 1,689
     - bank-12-spares-and-chains
   * - top 20
     - 9af3726, bank run 16
     - sign-off, all pass but record and levels (see README)
     - +79.0 (sign-off)
     - 0
     - +13.2 (sign-off)
     - 965 in the reserve
     - 0
     - 2,706
     - bank-12-spares-and-chains
   * - bank 17
     - ae0a74e
     - GDS
     - +31.4
     - 0
     - +10.2
     - 1,539 in the reserve, none short
     - 0
     - 1,694
     - bank-12-spares-and-chains
   * - top 21
     - ae0a74e, bank run 17
     - GDS
     - +42.6
     - 0
     - +13.4
     - 825 in the reserve, none short
     - 0
     - 2,724
     - bank-12-spares-and-chains
   * - bank 18
     - da61d2d, clean checkout
     - sign-off PASS (recorded)
     - +41.1 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 1,539 in the reserve, none short
     - 0
     - 1,694
     - release-1.2
   * - top 22
     - da61d2d, clean checkout, bank run 18
     - sign-off PASS; flat clock window 117.4 ps over its 100 ps limit, flat hold +1.8 ps
     - +52.3 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 825 in the reserve, none short
     - 0
     - 2,724
     - release-1.2
   * - top 23
     - dc79e49, bank run 17
     - GDS; flat clock window 85.0 ps and flat hold +13.5 ps on the flow's parasitics
     - +40.7
     - 0
     - +13.6
     - 801 in the reserve, none short
     - 0
     - 2,715
     - release-1.2
   * - bank 19
     - 93368d9, clean checkout (release 1.2)
     - sign-off PASS (recorded, release)
     - +41.1 (sign-off)
     - 0
     - +10.2 (sign-off)
     - 1,539 in the reserve, none short
     - 0
     - 1,694
     - release-1.2
   * - top 24
     - 93368d9, clean checkout, bank run 19 (release 1.2)
     - sign-off PASS (recorded, release), every own check passes
     - +49.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - 801 in the reserve, none short
     - 0
     - 2,715
     - release-1.2
   * - bank rev1 01
     - 55a9d6e, working tree, on bank run 17 (the release 1.2 layout)
     - metal-only change, first form; sign-off all pass but record
     - +40.8 (sign-off)
     - 0
     - +9.8 (sign-off)
     - none (no global route)
     - 0
     - 1,694
     - eco-02-revision1
   * - top rev1 01
     - 55a9d6e, working tree, on bank rev1 01 and top run 23
     - metal-only change; sign-off all pass but levels and record
     - +49.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - none (no global route)
     - 0
     - 2,715
     - eco-02-revision1
   * - bank 20, top 25
     - 5760908, clean checkout
     - release 1.2 rebuilt and signed again, sign-off PASS and every own check; the same layouts as bank run 19 and top run 24
     - +41.1, +49.0 (sign-off)
     - 0
     - +10.2, +12.9 (sign-off)
     - as runs 19 and 24
     - 0
     - 1,694, 2,715
     - release-1.3
   * - bank 21
     - 5760908, clean checkout, change of bank run 20 (release 1.3)
     - sign-off PASS (recorded, release); 0 cells added, removed or moved, 11 nets rerouted
     - +41.15 (sign-off)
     - 0
     - +9.8 (sign-off)
     - none (no global route)
     - 0
     - 1,694
     - release-1.3
   * - top 26
     - 5760908, clean checkout, change of top run 25 on bank run 21 (release 1.3)
     - sign-off PASS (recorded, release), every own check passes; 0 cells added, removed or moved, 5 nets rerouted
     - +49.0 (sign-off)
     - 0
     - +12.9 (sign-off)
     - none (no global route)
     - 0
     - 2,715
     - release-1.3
   * - bank 22
     - a0f71ae
     - GDS
     - +27.5
     - 0
     - +10.1
     - 1,125 in the reserve, none short
     - 0
     - 1,736
     - grade-01-baseline
   * - top 27
     - a0f71ae, on bank run 22
     - clock tree
     - +3.4
     - 0
     - +15.0
     - not routed
     - not routed
     - 2,695
     - grade-01-baseline
   * - top 28
     - before 35547d8 (queue count only), on bank run 22
     - clock tree
     - +4.3
     - 0
     - +15.0
     - not routed
     - not routed
     - 2,681
     - grade-02-top-restructure
   * - top 29
     - 35547d8, on bank run 22
     - GDS
     - +21.7
     - 0
     - +14.2
     - 955 in the reserve, none short
     - 0
     - 2,729
     - grade-02-top-restructure
   * - top 30
     - 35547d8, on bank run 22, the default 4 threads
     - GDS; signed in the working tree at 0.8 ns as top run 29 (grade-03)
     - +21.7 (+20.4 sign-off)
     - 0
     - +14.2 (+13.3 sign-off)
     - 955 in the reserve, none short
     - 0
     - 2,729
     - grade-03-first-pass
   * - bank 23
     - db9295b, clean checkout (release 2.0)
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release), every own check passes
     - +31.6 (sign-off, 0.8 ns); +179.7 at 1.0 ns
     - 0
     - +9.6 (sign-off)
     - 1,125 in the reserve, none short
     - 0
     - 1,736
     - release-2.0
   * - top 31
     - db9295b, clean checkout, on bank run 23 (release 2.0)
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release), every own check passes
     - +20.4 (sign-off, 0.8 ns); +220.4 at 1.0 ns
     - 0
     - +13.3 (sign-off)
     - 955 in the reserve, none short
     - 0
     - 2,729
     - release-2.0
   * - bank 24
     - working tree before a6dd3aa: exact gate enables, every gate at leaf depth
     - global route, stopped (one edge short of tracks)
     - +16.0 after the tree
     - not read
     - not read
     - 3,388, one edge short
     - not run
     - not read
     - power-02-gated-layouts
   * - bank 25
     - working tree before a6dd3aa: gates' clock latency set before the tree
     - GDS
     - -26.8 (B2 memory read)
     - not read
     - not read
     - 2,594, none short
     - 0
     - not read
     - power-02-gated-layouts
   * - bank 26
     - a6dd3aa (RTL 6139c3a): read gates one buffer higher, wider read gate enable
     - sign-off PASS at 0.8 ns and at 1.0 GHz in the working tree (recorded there, not committed)
     - +33.7 (sign-off, 0.8 ns); +169.6 at 1.0 ns
     - 0
     - +12.9 (sign-off)
     - 1,540, none short
     - 0
     - 1,721
     - power-02-gated-layouts
   * - top 32
     - c66fd88, on bank run 26
     - sign-off PASS at 0.8 ns and at 1.0 GHz in the working tree; flat hold -3.2 at SS (own check fails)
     - +46.4 (sign-off, 0.8 ns)
     - 0
     - +3.5 (sign-off)
     - 746 in the reserve, none short
     - 0
     - 2,712
     - power-02-gated-layouts
   * - top 33
     - working tree: 15 ps of hold room on the lane inputs in the flow
     - GDS, flat timing: hold -0.1 at FF (lane output)
     - +15.7 (flat, SS)
     - 0
     - -0.1 (flat, FF)
     - 714 in the reserve, none short
     - 0
     - 2,766
     - power-02-gated-layouts
   * - top 34
     - working tree: 15 ps of hold room on the lane inputs and outputs
     - GDS, flat timing
     - +16.6 (flat, SS)
     - 0
     - +0.8 (flat, FF)
     - 707 in the reserve, none short
     - 0
     - 2,753
     - power-02-gated-layouts
   * - top 35
     - 248915b: 15 ps on the lane inputs, 30 ps on the lane outputs
     - GDS, flat timing
     - +18.7 (flat, SS)
     - 0
     - +13.5 (flat, FF)
     - 661 in the reserve, none short
     - 0
     - 2,761
     - power-02-gated-layouts
   * - bank 27
     - fd4c9bc, clean checkout (release 2.1)
     - sign-off PASS at 0.8 ns and at 1.0 GHz with the power goals (recorded, release), every own check passes
     - +33.7 (sign-off, 0.8 ns); +169.6 at 1.0 ns
     - 0
     - +12.9 (sign-off)
     - 1,540, none short
     - 0
     - 1,721
     - release-2.1
   * - top 36
     - fd4c9bc, clean checkout, on bank run 27 (release 2.1)
     - sign-off PASS at 0.8 ns and at 1.0 GHz with the power goals (recorded, release), every own check passes
     - +40.0 (sign-off, 0.8 ns); +240.0 at 1.0 ns
     - 0
     - +13.5 (sign-off)
     - 661 in the reserve, none short
     - 0
     - 2,761
     - release-2.1
   * - strip 01
     - working tree, before 6b904df
     - placement
     - -155.8
     - -13,209.8
     - -0.6 (placed)
     - not run
     - not run
     - 2,557 (placed)
     - strip-01-trial
   * - strip 02
     - working tree, before 6b904df
     - placement
     - -228.6
     - -10,703.2
     - +2.0 (placed)
     - not run
     - not run
     - 2,573 (placed)
     - strip-01-trial
   * - strip 03
     - working tree, before 6b904df
     - placement
     - -182.1
     - -14,477.8
     - -1.6 (placed)
     - not run
     - not run
     - 2,557 (placed)
     - strip-01-trial
   * - strip 04
     - working tree, before 6b904df
     - global route
     - +2.9 (+33.9 after the tree)
     - 0
     - +15.0
     - 385 first, 49 final, in the reserve, none short
     - not run
     - 2,755
     - strip-01-trial
   * - strip 05
     - working tree, before 6b904df
     - global route
     - -0.5
     - -0.5
     - +13.2
     - 347 first, 129 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 06
     - working tree, before 6b904df
     - global route
     - -5.1
     - -8.3
     - +15.0
     - 379 first, 159 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 07
     - working tree, before 6b904df
     - global route
     - +14.7 (+5.6 after the tree)
     - 0
     - +15.0
     - 21 first, 21 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 08
     - working tree, before 6b904df
     - global route
     - +23.2 (+5.8 after the tree)
     - 0
     - +15.0
     - 486 first, 57 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 09
     - working tree, before 6b904df
     - global route
     - +6.5
     - 0
     - +14.4
     - 582 first, 173 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 10
     - working tree, before 6b904df
     - global route
     - not read
     - not read
     - not read
     - 424 first, 145 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 11
     - working tree, before 6b904df
     - global route
     - +14.7
     - 0
     - +14.1
     - 377 first, 88 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 12
     - working tree, before 6b904df
     - global route
     - +14.7 (+5.6 after the tree; flat -35.2)
     - 0
     - +15.0
     - 21 first, 21 final, in the reserve
     - not run
     - not read
     - strip-01-trial
   * - strip 13
     - 6b904df
     - global route
     - +18.8 (+11.8 after the tree; flat -2.3)
     - 0
     - +15.0 (flat +14.2)
     - 603 first, 98 final, in the reserve, none short
     - not run
     - 2,746
     - strip-01-trial
   * - strip 14
     - 8e489e2, working tree
     - routed; sign-off at 0.8 ns passes every check but the record
     - +27.1 (sign-off, 0.8 ns); +24.2 in the flow
     - 0
     - +13.3 (sign-off)
     - 603 first, 98 final, in the reserve, none short
     - 0
     - 2,746
     - release-3.0
   * - bank 28
     - d8cd095, clean checkout, release 3.0
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release)
     - +33.7 (sign-off, 0.8 ns); +169.6 at 1.0 ns
     - 0
     - +12.9 (sign-off)
     - as bank run 27
     - 0
     - 1,721
     - release-3.0
   * - top 37
     - d8cd095, clean checkout, on bank run 28 (release 3.0)
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release)
     - +40.0 (sign-off, 0.8 ns); +240.0 at 1.0 ns
     - 0
     - +13.5 (sign-off)
     - as top run 36
     - 0
     - 2,761
     - release-3.0
   * - strip 15
     - d8cd095, clean checkout, on bank run 28 (release 3.0)
     - sign-off PASS at 0.8 ns and at 1.0 GHz with the power and outline goals (recorded, release), every own check passes
     - +27.1 (sign-off, 0.8 ns); +227.1 at 1.0 ns
     - 0
     - +13.3 (sign-off)
     - as strip run 14
     - 0
     - 2,746
     - release-3.0
   * - top 38
     - d788114, working tree, on bank run 28: scan_out gates, spares by distance
     - routed; sign-off's logic and timing groups pass at 0.8 ns
     - +32.3 (sign-off, 0.8 ns); +24.9 in the flow
     - 0
     - +11.5 (sign-off)
     - not read
     - 0
     - 2,763
     - scan-01-gated-outputs, spares-01-by-distance
   * - strip 16
     - d788114, working tree, on bank run 28: scan_out gates, output register regions, spares by distance
     - routed; sign-off's logic and timing groups pass at 0.8 ns
     - +44.8 (sign-off, 0.8 ns); +41.5 in the flow
     - 0
     - +13.3 (sign-off)
     - 1,400 first, 515 final, in the reserve, none short
     - 0
     - 2,754
     - scan-01-gated-outputs, spares-01-by-distance
   * - bank 29
     - ca0a98b, clean checkout
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded in that checkout)
     - +33.7 (sign-off, 0.8 ns)
     - 0
     - +12.9 (sign-off)
     - as bank run 27
     - 0
     - 1,721
     - top-39-first-release-build
   * - top 39
     - ca0a98b, clean checkout, on bank run 29; top run 38 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz; flat setup at SS -3.4 (own check fails); hand-off's shift constraints refused
     - -3.4 (flat, SS); +32.3 (sign-off)
     - -3.4 (flat)
     - +11.5 (sign-off)
     - as top run 38
     - 0
     - 2,769
     - top-39-first-release-build
   * - strip 17
     - ca0a98b, clean checkout, on bank run 29; strip run 16 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz, every own check passes
     - +44.8 (sign-off, 0.8 ns)
     - 0
     - +13.3 (sign-off)
     - as strip run 16
     - 0
     - 2,754
     - top-39-first-release-build
   * - top 40
     - working tree: 20 ps of hold room on the lane outputs in the flow
     - routed; flat setup at SS -23.2 (scan_in[2] into u_bank2)
     - -23.2 (flat, SS); +34.5 (sign-off)
     - -23.2 (flat)
     - +13.4 (sign-off)
     - not read
     - 0
     - not read
     - top-39-first-release-build
   * - top 41
     - working tree: the banks' scan inputs bounded 175 ps shorter in the flow
     - routed; flat timing passes; spare reach 80.5 um at placement (rule fails)
     - +23.4 (sign-off, 0.8 ns); +24.2 in the flow
     - 0
     - +13.8 (sign-off)
     - not read
     - 0
     - not read
     - top-39-first-release-build
   * - top 42
     - a7a4266, working tree: three spare groups moved by distance
     - routed; sign-off's logic and timing groups, flat timing and the clock report pass; flat window 92.0 ps
     - +27.5 (sign-off, 0.8 ns); +30.3 in the flow
     - 0
     - +14.0 (sign-off)
     - 1,024 first, 868 final, in the reserve, 10 first short, none final
     - 0
     - 2,763
     - top-39-first-release-build
   * - top 43
     - 6ac8c0d, working tree: a last clock stage brings the top's flops to the offset
     - routed; sign-off's logic and timing groups, flat timing, the clock report and the floorplan rules pass; flat window 67.7 ps
     - +20.5 (sign-off, 0.8 ns); +23.8 in the flow
     - 0
     - +13.1 (sign-off)
     - 965 first, 805 final, in the reserve, 8 first short, none final
     - 0
     - 2,780
     - top-39-first-release-build
   * - bank 30
     - 7a4dc39, clean checkout, release 3.1; bank run 29 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release)
     - +33.7 (sign-off, 0.8 ns); +169.6 at 1.0 ns
     - 0
     - +12.9 (sign-off)
     - as bank run 27
     - 0
     - 1,721
     - release-3.1
   * - top 44
     - 7a4dc39, clean checkout, on bank run 30 (release 3.1); top run 43 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release), every own check passes
     - +20.5 (sign-off, 0.8 ns); +220.5 at 1.0 ns
     - 0
     - +13.1 (sign-off)
     - as top run 43
     - 0
     - 2,780
     - release-3.1
   * - strip 18
     - 7a4dc39, clean checkout, on bank run 30 (release 3.1); strip run 16 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded, release), every own check passes
     - +44.8 (sign-off, 0.8 ns); +244.8 at 1.0 ns
     - 0
     - +13.3 (sign-off)
     - as strip run 16
     - 0
     - 2,754
     - release-3.1
   * - bank 31
     - working tree: slot request at two waiting visits
     - GDS; held bench fails (forced slot 38 ticks, expects 84 to 88)
     - +2.8 (sign-off, 0.8 ns); flow +1.0
     - 0
     - +11.0 (sign-off)
     - not read
     - 0
     - 1,759
     - bank-31-sweep-pace
   * - top 45
     - working tree, on bank run 31
     - GDS, sign-off timing groups only
     - +20.3 (sign-off, 0.8 ns)
     - 0
     - +12.1 (sign-off)
     - not read
     - 0
     - not read
     - bank-31-sweep-pace
   * - strip 19
     - working tree, on bank run 31
     - GDS, not signed
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - bank-31-sweep-pace
   * - bank 32
     - c0b514e: slot request at six waiting visits
     - sign-off timing groups at 0.8 ns
     - +28.0 (sign-off, 0.8 ns); flow +14.6
     - 0
     - +13.3 (sign-off)
     - not read
     - 0
     - 1,740
     - bank-31-sweep-pace
   * - top 46
     - c0b514e, on bank run 32
     - sign-off timing groups at 0.8 ns, flat timing and clock report pass
     - +27.9 (sign-off, 0.8 ns); flat +21.0
     - 0
     - +12.4 (sign-off)
     - not read
     - 0
     - 2,752
     - bank-31-sweep-pace
   * - strip 20
     - c0b514e, on bank run 32
     - sign-off timing groups at 0.8 ns, flat timing and clock report pass
     - +44.1 (sign-off, 0.8 ns); flat +27.9
     - 0
     - +13.4 (sign-off)
     - not read
     - 0
     - not read
     - bank-31-sweep-pace
   * - bank 33
     - e91516c, clean checkout; bank run 32 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded)
     - +28.0 (sign-off, 0.8 ns); +169.0 at 1.0 ns
     - 0
     - +13.3 (sign-off)
     - not read
     - 0
     - 1,740
     - bank-31-sweep-pace
   * - top 47
     - e91516c, clean checkout, on bank run 33; top run 46 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded), every own check passes
     - +27.9 (sign-off, 0.8 ns); +227.9 at 1.0 ns
     - 0
     - +12.4 (sign-off)
     - 760 in the reserve, none short
     - 0
     - 2,752
     - bank-31-sweep-pace
   * - strip 21
     - e91516c, clean checkout, on bank run 33; strip run 20 again
     - sign-off PASS at 0.8 ns and at 1.0 GHz (recorded), every own check passes
     - +44.1 (sign-off, 0.8 ns); +244.1 at 1.0 ns
     - 0
     - +13.4 (sign-off)
     - 441 in the reserve, none short
     - 0
     - 2,760
     - bank-31-sweep-pace

Bank run 33, top run 47 and strip run 21, from the clean checkout of
e91516c, have the DEFs of bank run 32, top run 46 and strip run 20 of the
working tree, byte for byte (bank md5 5ff95c98..., top 2235e2f3..., strip
c4f52001...). Removing the RTL's assertion between them changed no netlist.

The RTL was frozen at commit 33be50a, after the bank run 04 change, for
the 1.25 GHz grade at commit 35547d8 (bank run 22, top run 29), and for the
register-file clock gates of release 2.1 at commit 6139c3a (bank run 26). Figures in
the README name these runs. The flow repeats at its fixed thread count:
bank run 05 gave the same sign-off slack in the working tree and in a clean
checkout, and the views of top run 12 built in the working tree equal those
of the clean release run, as its comparison of views shows.

Bank run 30, top run 44 and strip run 18, from the clean checkout of release
3.1, have the DEFs of bank run 29, top run 43 and strip run 16 of the
working tree, byte for byte.

Bank run 28, top run 37 and strip run 15, from the clean checkout of release
3.0, give the same sign-off and flat figures as bank run 27 and top run 36
of release 2.1 and strip run 14 of the working tree, and the views committed
from strip run 14 passed the release run's comparison.

Bank run 27 and top run 36, from the clean checkout of release 2.1, give
the same sign-off and flat figures as bank run 26 and top run 35 of the
working tree, and the views committed from top run 35 passed the release
run's comparison. Top runs 32 to 35 were each placed on bank run 26, and
only the top's constraints for the flow changed between them.

Top runs 29 and 30 are the same layout: run 29 was placed with 8 threads and
routed with 6, run 30 with the default 4, and their DEFs are equal. Bank run
23 and top run 31, from the clean checkout of release 2.0, are bank run 22
and top run 30 again: every sign-off figure is equal, and the views
committed from the working tree passed the release run's comparison.

Bank runs 17, 18 and 19 are the same layout, as are top runs 23 and 24:
the last of each was built from the clean checkout of release 1.2, and the
views committed from top run 23 passed its comparison of views.

Bank runs 10 and 11 and top runs 15 and 16 are the same layouts: the first
of each pair was built in the working tree, the second from the clean
checkout of release 1.1. The bank's sign-off figures in the working tree
(setup +38.1 ps, hold +14.2 ps, 66.18 mW) equal those of the release run,
and the views committed from top run 15 passed the release run's comparison
with those built from top run 16.

Bank runs 20 and 21 and top runs 25 and 26 come from one clean checkout of
release 1.3: runs 20 and 25 rebuild release 1.2, and runs 21 and 26 are
revision 1 made on them in metal. The change's runs start from the routed
database and run no global route, so they have no overflow figure.
