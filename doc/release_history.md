# Release history of the policer subsystem

Each release as its README gave it when it was current: its commit, what
it was for and its headline figures; releases 3.1 and 3.0 with their
targets tables and their closed and open items; then the targets table, exit
criteria and status of release 2.1, the last release of the compact top
alone. Run records and the run table are in `runs/`; the sign-off figures of
every recorded run are in `runs/signoff.csv`. The releases are rebuilt from
their commits (local annotated tags `release-1.0` to `release-3.1`).

| Release | Commit | What it was for |
|---|---|---|
| 1.0 | 0fcb424 | the first release: both levels signed off at 1.0 GHz (its record is in `runs/`; the README of the time held no release section) |
| 1.1 | 1e62524 | area recovery: the top's outline 24.1% smaller |
| 1.2 | 93368d9 | readiness for metal-only changes: spare cells in both levels, balanced scan chains, a rehearsed change stage |
| 1.3 | 5760908 | revision 1: the pre-color 3 fix made in metal on release 1.2's layouts |
| 2.0 | db9295b | the 1.25 GHz grade: new layouts of both levels at 0.8 ns, signed at 0.8 ns and 1.0 GHz |
| 2.1 | fd4c9bc | clock gates on the banks' register files: power goals of 210 and 170 mW |
| 3.0 | d8cd095 | the strip top: release 2.1's RTL, netlist, constraints and bank in a 128 x 400 um slot, signed beside the compact top |
| 3.1 | 7a4dc39 | both tops laid out again on release 2.1's bank: `scan_out` defined in functional mode, the strip's lane output registers beside their pins, spare groups placed by distance |

## Release 3.1

Release 3.1 is commit 7a4dc39 (tag `release-3.1`): both tops laid out again
on release 2.1's bank, so that

- `scan_out` is 0 in functional mode from reset on, as the RTL drives it:
  each scan chain ends in an AND with `scan_en` beside its pin, fed from the
  `scan_en` pin's buffer ahead of the scan-enable buffering. Sign-off
  compares `scan_out`; the four-state reset check runs on both routed tops;
  the shift constraints hold the pin-to-`scan_out` path, which carries the
  first bit of every unload, to 250 ps; the scan simulation captures once
  and checks that bit; each hand-off folder has shift-mode Liberty views
  (`doc/interface.rst`, `doc/integration.rst`);
- the strip's lane output registers stand in their own quarters beside
  their result pins, at most 31.2 um away (release 3.0: 206.6 um);
- the spare groups are placed by distance (the strip's at an even pitch
  over its height, three of the compact top's moved to its farthest logic),
  and both tops' floorplan rules hold the farthest logic cell to 76.7 um.

Function, cycle timing, the RTL's behaviour at every port, both outlines
(the compact top's pins and outline equal release 1.2's LEF, by the outline
check), both pin plans and every locked
limit are unchanged. One clean `make signoff SIGNOFF_ARGS=--record` signed
all six configurations (`meter_bank_1g25`, `meter_bank`, `policer_1g25`,
`policer`, `policer_strip_1g25`, `policer_strip`) with every own check of
both tops, then `make handoff`, the change stage on both new layouts with
its own configurations, and `signoff run --release` on all six. The run
record *Release 3.1* (`runs/`) gives every figure against release 3.0 and
the path and cause of each margin that fell by more than 5 ps. Earlier
releases are in `doc/release_history.md`.

### Release 3.1: targets and measured results

Figures come from the release run (bank run 30, top run 44, strip run 18),
from the sign-off command unless a row names an own check. Figures that
involve the memories rest on their typical-only views and are estimates.

| Target | Limit | Compact top | Strip top | Where |
|---|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | top +20.5 ps at 0.8 ns, +220.5 ps at 1.0 ns; bank +33.7, +169.6 ps | top +44.8 ps at 0.8 ns, +244.8 ps at 1.0 ns; the same bank | sign-off |
| Hold at FF, both modes | >= 0 ps slack | top +13.1 ps, bank +12.9 ps | top +13.3 ps | sign-off |
| Shift mode, `scan_en` to `scan_out` within 250 ps | the constraints' bound | +118.2 ps at SS | +102.1 ps at SS | sign-off |
| Flat timing, both levels extracted, four bank contexts, both modes, SS and FF | >= 0 ps | func SS setup +20.0, hold +39.3; FF setup +171.2, hold +13.1; shift SS +71.2; at 1.0 ns SS setup +220.0 ps | func SS setup +33.5, hold +39.4; FF setup +122.2, hold +13.3; shift SS +57.9; at 1.0 ns SS setup +233.5 ps | own check `flat-timing`, `flat-timing-strip` (and `-1g0`) |
| Clock arrival window at SS, every flop and memory clock pin | <= 100 ps; compact no wider than release 2.1's 90.9 ps | core_clk 67.7 ps flat, mgmt_clk 3.5 ps; bank alone 61.8 ps | core_clk 70.9 ps flat, mgmt_clk 3.7 ps | own check `clock-report-top`, `clock-report-strip` |
| Clock insertion at SS | <= 600 ps | 378.5 ps flat; mgmt_clk 139.1 ps | 371.6 ps flat; mgmt_clk 182.2 ps | own check |
| Hold buffers, SLVT cells | <= 10% of cell area, <= 25% | 4.27% flat (bank 4.28%), 0% SLVT | 3.82% flat, 0% SLVT | own check |
| Power, sustained workload at TT | goals: <= 210 mW at 1.25 GHz, <= 170 mW at 1.0 GHz; bank <= 40 and 32 mW | 181.2 and 147.1 mW; bank 33.9 and 27.6 mW | 182.3 and 148.1 mW | sign-off goals |
| Static IR drop, worst rail | top <= 2.0%, bank <= 1.0% | top 0.48%, bank 0.22% | top 0.50% | sign-off |
| Four-state reset, routed netlist | no output unknown after reset | pass, 437 cycles | pass, 437 cycles | own check `check-reset-x-top`, `-strip` |
| Spread throughput, one bank, one meter, latency | >= 3.99, >= 0.99, >= 0.49 ops/cycle, <= 16 cycles | 4.000, 1.000, 0.500, 12 | 4.000, 1.000, 0.500, 12 | sign-off's bench |
| Outline | compact <= 48,900 um2; strip in the 128 x 400 um slot and <= 48,900 um2 | 252.0 x 193.9 um, 48,856.2 um2; pins and outline as release 1.2's LEF | 127.98 x 361.80 um, 46,303.2 um2; LEF held to the slot and pin plan | sign-off goals; own checks `check-outline-top`, `check-lef-strip` |
| Spare cells | about 2% of the top's cell area; farthest logic cell <= 76.7 um from a group | 432 cells in 24 groups (1.8%), median reach 9.7 um, farthest 69.9 um | 432 cells in 24 groups (1.8%), median 8.8 um, farthest 31.0 um | spare maps, reach reports, floorplan rules |
| Lane output registers (strip) | within 40 um of their pins | | 25.4 to 31.2 um | own check `check-floorplan-strip` |
| Longest scan chain | <= 2% over the ideal (1,700.7) | 1,701 | 1,701 | own check `check-scan-top`, `check-scan-strip` |
| DRC, routing, LVS | no marker beyond a stock block's | 0 | 0 | sign-off |
| Coverage (lines, branches), mutants (all, control) | >= 90%; >= 85%, >= 70% | 99.7%, 99.3%; 100%, 100% (95% control at a release) | the same RTL and bench: the same | sign-off |
| Cells at synthesis, placed after routing | plan: top about 14,000 | 11,050 (one netlist), 16,370 placed | the same netlist, 16,398 placed | sign-off, flow report |
| Routed wire | | 372,085 um | 420,266 um | router |

The 1.0 GHz figures are the same layouts signed with the 1.0 GHz
configurations.

### Release 3.1: closed and open

Closed in release 3.1: SIGNOFF PASS on all six configurations from one
clean `make signoff SIGNOFF_ARGS=--record` (exit 0), every own check of
both tops with its bad input, both hand-off folders, `signoff run
--release` on all six, the change stage rehearsed on both new layouts with
its own configurations (SIGNOFF PASS on `meter_bank_1g25_eco`,
`policer_1g25_eco` and `policer_strip_1g25_eco`), and the compact top's
flat window (67.7 ps against release 2.1's 90.9 ps). The strip's lane
output registers, the spare reach of both tops and the four-state reset
check on the routed tops, open in release 3.0, are closed.
`signoff/pending` does not exist, since no item is open against a limit; no
configuration has a `tool:` row.

Open, or weaker than it could be:

- Margins below release 3.0's, each with its path and cause in the run
  record: the compact top's setup at SS is +20.5 ps (release 3.0: +40.0 ps,
  a lane input, partly the tree's last stage, which moved the top's flops
  later to close the flat window), the strip's setup at FF +122.2 ps
  (+146.7 ps, the crossbar from lane 0's memory to bank 3), and the strip's
  bank inputs class +72.7 ps in the flow (+99.7 ps).
- The compact top's flat figures moved by 20 to 40 ps between layouts that
  differed only in a flow setting or the spares' places (top runs 39 to 43).
- The strip's lane results class gained only 11 ps (+66.8 ps in the flow
  at 0.8 ns): with the output registers beside their pins, the flow's hold
  room on the lane outputs is bought with hold buffers.
- The scan capture check compares only each chain's last element after the
  capture, in zero-delay simulation; the last flops of chain 7 on the
  compact top and of chains 5 to 7 on the strip stand behind clock gates
  that stay shut in the capture, so there it only sees the loaded bit kept.
- The `scan_out` gates rule got its bad input after the release commit
  (777c4cf); the release run did not run it.
- The scan-enable buffering below `scan_en_tree` is a chain about 1.5 ns
  deep at SS, built by repair for slew alone; shift mode has 10 ns.
- Global route used tracks of the router's 25% reserve on 805 gcell edges
  of the compact top and 515 of the strip at the last route (none short of
  tracks). Detailed routing was clean on both.
- The flows of both tops take the wire bound into the banks' scan inputs
  175 ps shorter than sign-off's constraints, and keep 15 ps of hold room on
  the lane inputs and 20 ps (compact) or 30 ps (strip) on the lane outputs.
  These are flow settings, not sign-off's.
- Four mutants of the bank survive the held bench (11, 100, 101 and 109);
  they stay listed misses. The top's control mutants read 95% at a
  release, where the extra arbitration bench does not count.
- The register files' clock-gate enables are outside the equivalence proof
  and covered by the simulation checks in `bank_store`; the read gate's
  enable is wider than the file's read enable.
- The memories have no layout and typical-only views: the merged GDS has
  empty memory cells, and every figure that involves them is an estimate.
  The highest clocks were not estimated again; the slow views give a
  `minimum_period` for `core_clk` of 774.6 ps (compact) and 758.9 ps
  (strip).
- The metal-only change stage keeps every cell and base layer, but the
  router may move wires of untouched neighbouring nets.

## Release 3.0

Release 3.0 is commit d8cd095 (tag `release-3.0`): the strip top, signed
off at 0.8 ns and at 1.0 GHz beside the compact top of release 2.1, from one
clean `make signoff` on all six configurations (`meter_bank_1g25`,
`meter_bank`, `policer_1g25`, `policer`, `policer_strip_1g25`,
`policer_strip`), with every own check of both tops, `make handoff` for both
tops and `signoff run --release` on all six. The run record *Release 3.0*
(`runs/`) gives every figure, the worst paths and the long path classes
against their budgets.

### Release 3.0: targets and measured results

Figures come from the sign-off command unless a row names an own check.
Figures that involve the memories rest on their typical-only views and are
estimates.

| Target | Limit | Compact top: release 2.1's layouts (bank run 28, top run 37) | Strip top: release 3.0 (bank run 28, strip run 15) | Where |
|---|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | top +40.0 ps at 0.8 ns, +240.0 ps at 1.0 ns; bank +33.7, +169.6 ps | top +27.1 ps at 0.8 ns, +227.1 ps at 1.0 ns; the same bank | sign-off |
| Hold at FF, both modes | >= 0 ps slack | top +13.5 ps, bank +12.9 ps | top +13.3 ps | sign-off |
| Flat timing, both levels extracted, four bank contexts, both modes, SS and FF | >= 0 ps | func SS setup +18.7, hold +38.1; FF setup +166.4, hold +13.5; at 1.0 ns SS setup +218.7 ps | func SS setup +13.6, hold +38.0; FF setup +146.7, hold +13.3; at 1.0 ns SS setup +213.6 ps | own check `flat-timing`, `flat-timing-strip` (and `-1g0`) |
| Clock arrival window at SS, every flop and memory clock pin | <= 100 ps | core_clk 90.9 ps flat, mgmt_clk 4.2 ps; bank alone 61.8 ps | core_clk 81.2 ps flat, mgmt_clk 3.0 ps | own check `clock-report-top`, `clock-report-strip` |
| Clock insertion at SS | <= 600 ps | 381.0 ps flat; mgmt_clk 171.0 ps | 378.3 ps flat; mgmt_clk 179.5 ps | own check |
| Hold buffers, SLVT cells | <= 10% of cell area, <= 25% | 3.96% flat (bank 4.28%), 0% SLVT | 3.77% flat, 0% SLVT | own check |
| Power, sustained workload at TT | goals: <= 210 mW at 1.25 GHz, <= 170 mW at 1.0 GHz; bank <= 40 and 32 mW | 181.1 and 147.1 mW; bank 33.9 and 27.6 mW | 182.3 and 148.1 mW | sign-off goals |
| Static IR drop, worst rail | top <= 2.0%, bank <= 1.0% | top 0.47%, bank 0.22% | top 0.56% | sign-off |
| Spread throughput, one bank, one meter, latency | >= 3.99, >= 0.99, >= 0.49 ops/cycle, <= 16 cycles | 4.000, 1.000, 0.500, 12 | 4.000, 1.000, 0.500, 12 | sign-off's bench |
| Outline | compact <= 48,900 um2; strip in the 128 x 400 um slot and <= 48,900 um2 | 252.0 x 193.9 um, 48,856.2 um2; pins and outline as release 1.2's LEF | 127.98 x 361.80 um, 46,303.2 um2; LEF held to the slot and pin plan | sign-off goals; own checks `check-outline-top`, `check-lef-strip` |
| Floorplan rules | own rules | aspect 1.300, channel 2.20 um | banks in one MY column, channels 2.15 to 2.20 um, rows 30.0% used at placement | own check `check-floorplan-top`, `check-floorplan-strip` |
| Spare cells | about 2% of the top's cell area, spread over its logic | 432 cells in 24 groups (1.8%), median reach 9.3 um | 432 cells in 24 groups (1.8%), median reach 7.8 um, farthest 103.9 um | spare maps, reach reports |
| Longest scan chain | <= 2% over the ideal (1,700.7) | 1,701 | 1,701 | own check `check-scan-top`, `check-scan-strip` |
| DRC, routing, LVS | no marker beyond a stock block's | 0 | 0 | sign-off |
| Coverage (lines, branches), mutants (all, control) | >= 90%; >= 85%, >= 70% | 99.7%, 99.3%; 100%, 100% (95% control at a release) | the same RTL and bench: the same | sign-off |
| Cells at synthesis, placed after routing | plan: top about 14,000 | 11,050 (one netlist), 15,994 placed | the same netlist, 16,318 placed | sign-off, flow report |
| Routed wire | | 374,358 um | 417,692 um (78% on M3, M5, M7) | router |

The 1.0 GHz figures are the same layouts signed with the 1.0 GHz
configurations. The compact top's figures equal release 2.1's record.

### Release 3.0: closed and open

Closed in release 3.0: SIGNOFF PASS on all six configurations from one
clean `make signoff SIGNOFF_ARGS=--record` (exit 0), every own check of both
tops with its bad input, both hand-off folders, `signoff run --release` on
all six, and the change stage rehearsed on the strip top with its own
configuration. The compact top's layouts are release 2.1's: its placed and
tree DEFs, built on d8cd095 and on 81884f1 (before the strip's flow) from
the same bank views at the default 4 threads, are equal byte for byte. `signoff/pending` does not exist, since no item is
open against a limit; no configuration has a `tool:` row.

Open at release 3.0, or weaker than it could be:

- The strip's return and output registers of lane 0 stand in the south
  quarter (lane 0's `lane_valid` register at y 90.5 um, its pins at y 273 to
  300 um): the placer left `u_return` where the banks' results meet, and no
  region holds it beside the lanes' pins. The lane outputs still keep
  +81.7 ps at SS (the compact top: +91.1 ps).
- The strip's global route used tracks of the router's 25% reserve on 98
  gcell edges (none short of tracks; the compact top: 612), and the count
  moved by hundreds between placements that differed in one constraint.
  Detailed routing was clean on both tops.
- The strip's flow takes the wire bound into the banks' scan inputs 175 ps
  shorter than sign-off's constraints, since the bank's view credits its
  clock insertion against them; the compact top's flow keeps 15 and 30 ps
  of hold room on the lane ports. Both are flow settings, not sign-off's.
- The four-state reset check runs on the RTL, which both tops share. The
  held reset bench wants `scan_out` low in functional mode; on a stitched
  netlist it is the last flop of each chain, so the bench fails there on
  that port alone (`make check-reset-x-strip`, kept out of `make signoff`).
- Spare reach on the strip: the south quarter holds 2 of the 24 groups, and
  its farthest logic cell is 103.9 um from one (median 7.8 um overall).
- Four mutants of the bank survive the held bench (11, 100, 101 and 109);
  they stay listed misses. The top's control mutants read 95% at a
  release, where the extra arbitration bench does not count.
- The register files' clock-gate enables are outside the equivalence proof
  and covered by the simulation checks in `bank_store`; the read gate's
  enable is wider than the file's read enable.
- The compact top's flat window is 90.9 of 100 ps and its lane ports' flat
  timing rests on the tree offset behind the bank pins.
- The memories have no layout and typical-only views: the merged GDS has
  empty memory cells, and every figure that involves them is an estimate.
  The highest clocks were not estimated again (the strip's slow view gives
  a `minimum_period` of 775.8 ps for `core_clk`).
- The metal-only change stage keeps every cell and base layer, but the
  router may move wires of untouched neighbouring nets.

## Release 2.1

Release 2.1 is commit fd4c9bc (tag `release-2.1`): release 2.0 with a clock
gate on each of the 128 register-file clock pins, so that a file's read or
write clock runs only in the cycles in which it is used. The sign-off
workload draws 181.1 mW at 1.25 GHz and 147.1 mW at 1.0 GHz (release
2.0: 375.3 and 301.6 mW), against goals of 210 and 170 mW; a bank draws
33.9 and 27.6 mW against 40 and 32 mW. The function, the cycle
timing, the interface, the outline, the pins and the top's LEF (release
1.2's, byte for byte) are unchanged, and every locked limit holds at both
clocks on new layouts of both levels. Release 2.0 stays buildable from
commit db9295b (tag `release-2.0`), and its records stay in `runs/`.

From a clean checkout of that commit, `make signoff SIGNOFF_ARGS=--record`
exited 0 (77 minutes): SIGNOFF PASS on `meter_bank_1g25`,
`policer_1g25`, `meter_bank` and `policer` (bank run 27, top run 36), each
with its power goal, and every own check passing. `make handoff` then built
the hand-off folder, and `signoff run --release` gave SIGNOFF PASS on all
four configurations. `runs/release-2.1.rst` is the release record.

- RTL: each `bank_store` has two kit clock gates (`bank_clock_gate`,
  `ICGx5`, test enable on `scan_en`). The write gate takes the file's exact
  write enable (initialization, operation, sweep); the read gate takes the
  operation's read and every sweep visit due at the file, since the exact
  term would be late for a read gate that stands a buffer above the leaves.
  The memories' own enables are unchanged. Checks in `bank_store` stop any
  simulation in which an enabled edge does not reach its file, or the
  write gate passes an edge without a write. `make gating-equivalence`
  proves `bank_store` and `meter_bank` equal to release 2.0 at every pin
  and register but the files' clock pins.
- Layout: the bank's tree hook holds back each gate's clock input and hangs
  it on the tree after it is built, the write gates where a leaf buffer
  stands and the read gates one buffer higher; the hookup check accepts
  exactly one gate with its test enable on `scan_en` and fails on a pin left
  on the ungated net. The top's flow keeps hold room on the lane ports for
  flat timing (`runs/power-02-gated-layouts.rst`).
- Sign-off: each configuration carries its power goal, and each top names
  its grade's bank report, so a top no longer takes its banks' power from
  whichever bank run ended last.
- Profile memories: not gated. Their `ce_in` is high in 76% of the
  workload's cycles in every lane, in a few long idle stretches, so a gate
  could save at most 3.2 mW (the specification's Clock gating of the
  register files).

| Figure | Release 2.1 at 0.8 ns | Release 2.1 at 1.0 ns | Release 2.0 at 0.8 ns |
|---|---|---|---|
| Power, workload at TT: top, bank | 181.1, 33.9 mW | 147.1, 27.6 mW | 375.3, 82.5 mW (301.6, 66.3 at 1.0 ns) |
| Power by group at the top: internal, switching, leakage, macro | 19.26, 5.76, 0.52, 170.72 mW | 15.43, 4.69, 0.52, 138.70 mW | 19.05, 5.58, 0.52, 365.30 mW |
| Setup at SS: bank, top, flat | +33.7, +40.0, +18.7 ps | +169.6, +240.0, +218.7 ps | +31.6, +20.4, +29.2 ps |
| Hold at FF: bank, top, flat | +12.9, +13.5, +13.5 ps | the same layouts | +9.6, +13.3, +13.4 ps |
| Clock windows: flat core_clk, bank, mgmt_clk | 90.9, 61.8, 4.2 ps | | 75.5, 72.5, 3.0 ps |
| Insertion at SS: flat, bank alone | 381.0, 230.1 ps | | 356.9, 225.3 ps |
| Hold buffers: flat, bank; SLVT | flat 3.96%, bank 4.28%; 0% SLVT | | 4.25%, 4.62%; 0% |
| Static drop: bank, top | 0.22%, 0.47% | | 0.60%, 0.87% |
| Cells at synthesis: bank, top | 9,026, 11,058 (sign-off's count 9,018, 11,050) | | 9,029, 11,027 |
| Placed cells after routing (sign-off count): bank, top | 11,829, 15,994 | | 11,883, 15,993 |

Margins that fell by more than 5 ps, with their paths and causes
(`runs/power-02-gated-layouts.rst`):

- Flat setup at SS, +29.2 to +18.7 ps, on `lane3_req_valid` into
  `u_queue3.head_valid`. A lane input counts from the mean arrival over
  every register, which the banks' registers set. With the gated bank those
  see the clock 164 ps after the bank pin (146 ps in release 2.0), and the
  top's tree met its offset behind the bank pins 16 ps short, where release
  2.0's overshot by 25 ps, so the capture flop leads the flat mean by about
  60 ps. The lane inputs' new hold cells add some.
- Bank setup at 1.0 GHz, +179.7 to +169.6 ps, on `b6_meter[8]` to
  `scan_out[0]`, the end of scan chain 0, which the stitching by location
  now ends farther from its pin. Paths into registers have +233.7 ps.
- Flat clock window, 75.5 to 90.9 ps (limit 100 ps), from a profile
  memory's clock (290.1 ps) to a bank's write clock (381.0 ps): the write
  gates hang at leaf depth, so the write clocks come 35 to 50 ps after the
  bank's registers, and the top's sinks came 16 ps short of their offset.


## Release 2.0

Release 2.0 is commit db9295b (tag `release-2.0`): a new layout of both
levels that closes `core_clk` at 0.8 ns for ingress pipelines at 1.25 GHz,
and signs the same layouts at 1.0 GHz with the 1.0 GHz constraints, so that
it replaces release 1.3 at either speed. It drops into release 1.2's place
on the die: the top's outline, pins, lane bit order and supply pins are
unchanged, and its LEF is byte for byte release 1.2's. The function is
revision 1's, cycle for cycle: pre-color 3 is red with drop 1 and
`STATUS[7:4]` reads 1, results come 12 cycles after acceptance, and the
throughput in operations a cycle is unchanged.

From a clean checkout of that commit, `make signoff SIGNOFF_ARGS=--record`
exited 0 (52 minutes): SIGNOFF PASS on `meter_bank_1g25`,
`policer_1g25`, `meter_bank` and `policer` (bank run 23, top run 31), and
every own check passing at the grade's constraints. `make handoff` then
built the hand-off folder, and `signoff run --release` gave SIGNOFF PASS on
all four configurations. `runs/release-2.0.rst` is the release record.

- RTL: revision 1 is folded into `rtl/` and `tb/` (`tb/` equals the
  specification's held bench). The RTL froze at commit 35547d8 after the
  lane queue and the arbiter were restructured cycle for cycle (proved equal
  to their revision 1 form by `make unit-equivalence`). The bank's RTL is
  unchanged. Later RTL changes need a reason from a report, a review or a
  failing test.
- Constraints: one set per level and grade, `constraints/LEVEL_1g25_*.sdc`
  at 0.8 ns and `constraints/LEVEL_{func,shift}.sdc` at 1.0 GHz. The lane
  budgets stay 400 and 450 ps, and the bank's port budgets are split again
  for 0.8 ns (the top keeps 520 ps in and 580 ps out), as the specification's
  section on the grade derives.
- Closure: the first routed layouts met 0.8 ns with nothing to mend, so the
  scripted ECO stage had no violation to fix and no cell is SLVT. The
  metal-only change stage was rehearsed again on the grade's databases.
- Highest clock, from the worst slack with the grade's budgets (estimates):
  bank about 768 ps (1.30 GHz), top about 780 ps (1.28 GHz), flat about
  771 ps.

| Figure | Release 2.0 at 0.8 ns | Release 2.0 at 1.0 ns | Release 1.3 at 1.0 ns |
|---|---|---|---|
| Setup at SS: bank, top, flat | +31.6, +20.4, +29.2 ps | +179.7 ps, +220.4 ps, +229.2 ps | +41.15, +49.05, +37.4 ps |
| Hold at FF: bank, top, flat | +9.6, +13.3, +13.4 ps | the same layouts and hold checks | +9.78, +12.89, +12.9 ps |
| Clock windows: flat core_clk, bank, mgmt_clk | 75.5, 72.5, 3.0 ps | | 85.0, 82.8, 2.8 ps |
| Insertion at SS: flat, bank alone | 356.9, 225.3 ps | | 382.4, 231.8 ps |
| Hold buffers, SLVT | flat 4.25%, bank 4.62%; 0% SLVT | | flat 4.42%, bank 4.90%; 0% |
| Power, workload at TT | 375.3 mW at 1.25 GHz | 301.6 mW at 1.0 GHz | 301.29 mW |
| Static drop: bank, top | 0.60%, 0.87% (memories at 2.5 and 5.0 mW) | | 0.48%, 0.69% |
| Cells at synthesis: bank, top | 9,029, 11,027 | | 8,713, 10,948 (release 1.2's layout) |
| Placed cells after routing (sign-off count): bank, top | 11,883, 15,993 | | |
| Bank utilization at the floorplan | 54.6% (band 52 to 56%) | | 54.0% |


## Release 1.3

Release 1.3 is commit 5760908 (tag `release-1.3`): revision 1, a change of
function made in metal and via layers on release 1.2's base layers. It is
rebuilt from that commit. Since then revision 1 is folded into `rtl/` and
`tb/`, so the patches of `eco/revision1/` no longer apply on main, and
`eco/revision1/` stays as the record of the change.

- Function: a lane request with pre-color 3, which the ingress pipeline uses
  for a packet that it has already decided to drop, is red in both modes,
  debits neither bucket and returns drop 1 with the red action's mark. The
  meter is still refilled and its `last` set. Everything else is as before
  (*Interface of the policer subsystem*, Marking and Revisions).
- Revision field: `STATUS[7:4]` reads 1 (0 in release 1.2), so driver
  software can tell the two apart. `STATUS` reads 0x11 once initialization
  is done.
- Layers: only metal and vias change. Every cell, the fill, the ports, the
  pins and the outline are release 1.2's: sign-off's frozen check counts 0
  cells added, removed, resized or moved at both levels, and 11 nets
  rerouted in the bank and 5 at the top. Four spare gates of the bank and
  one of the top are used (`eco/revision1/`, the specification's Revision 1
  section).
- Views: the LEF and both constraint files equal release 1.2's. In the
  Liberty views the setup constraints of `mgmt_addr` and `mgmt_write`
  against `mgmt_clk` grow by up to 18.4 ps at SS (the status-read decode now
  also drives the revision gate, in a 4 ns period), and every other arc
  moves by 0.5 ps or less. The spare maps mark the used spares. The netlists, SPEF and GDS are new. The change's
  committed views are in `eco/revision1/views/`, and its hand-off folder is
  `build/rev1/handoff`.

From a clean checkout of that commit, `make signoff SIGNOFF_ARGS=--record`
exited 0 (52 minutes): it rebuilt and signed release 1.2 again (bank run 20,
top run 25, every figure equal to release 1.2's run), made the change of
both levels (bank run 21, top run 26), gave SIGNOFF PASS on
`signoff/meter_bank_rev1.toml` and `signoff/policer_rev1.toml`, and passed
every own check on the changed design. `make handoff` then built both
hand-off folders, and `signoff run --release` on the change's two
configurations gave SIGNOFF PASS. Equivalence of the changed netlists with
the patched RTL synthesized again, the RTL check against the patched
Verilog and the patched bench on both netlists all pass at both levels.
`runs/release-1.3.rst` is the release record and `runs/eco-02-revision1.rst`
the change record (the gates, the three forms tried, every old check that
was patched, the new tests and the mutants).

| Figure | Release 1.3 | Release 1.2 |
|---|---|---|
| Setup at SS: bank, top, flat | +41.15, +49.05, +37.4 ps | +41.10, +49.05, +37.3 ps |
| Hold at FF: bank, top, flat | +9.78, +12.89, +12.9 ps | +10.24, +12.89, +12.9 ps |
| Clock windows: flat core_clk, bank, mgmt_clk | 85.0, 82.8, 2.8 ps | 85.0, 82.8, 2.9 ps |
| Power | 301.29 mW | 301.27 mW |
| Slack at the changed pins, setup SS / hold FF (sign-off's extraction) | bank >= +362.8 / +47.8 ps, top +774.9 / +63.3 ps | bank >= +524.6 / +33.4 ps, top +840.9 / +84.7 ps |

The bank's hold fell by 0.46 ps on the `scan_in[1]` path, which the change
does not touch, because sign-off counts that input's delay from another
reference register after the change (the rehearsal moved it the same way).


## Release 1.2

Release 1.2 is commit 93368d9 (tag `release-1.2`). From a clean checkout of
that commit, `make signoff SIGNOFF_ARGS=--record` gave SIGNOFF PASS for both
levels and passed every own check (exit 0), `make handoff` built every
hand-off view, and `signoff run --release` gave SIGNOFF PASS on both levels
(see `runs/release-1.2.rst`). Later commits add the recorded figures, the
records, the documents and the hand-off picture of that run, and change no
input of the layout. The figures below come from that run: bank run 19 and
top run 24, with the RTL frozen at commit 33be50a (`QUEUE_DEPTH` 16) and the
testbench unchanged. A first clean run (bank run 18, top run 22) failed the
flat clock window (117.4 ps) and was fixed by aiming the top's tree at the
banks' registers (commit dc79e49).

What changed since release 1.1 (commit 1e62524, tag `release-1.1`):

- Spare cells: 16 groups of 18 cells in the bank (33.4 um2, 2.0% of its
  cell area) and 24 at the top (50.0 um2, 1.9%), spread over the logic in
  proportion to its area right after global placement, fixed, inputs tied
  low, flops clocked and on the chains. The specification's Engineering
  changes section gives the plan and each region's reach to its nearest
  group; the spare map of each level is a hand-off view
  (`views/*_spares.csv`). The bank starts at 54.0% utilization without its
  spares and 54.5% with them, in release 1.1's outline.
- Scan: chains 0 to 6 hold 1,701, 1,701, 1,701, 1,701, 1,700, 1,700 and
  1,701 flops and chain 7 the 86 `mgmt_clk` flops, against an ideal of
  1,700.7 and a bound of 1,710. A pattern takes 1,701 shift cycles, 17.0 us
  at 100 MHz, instead of 1,970 (19.7 us).
- A metal-only change stage (`make eco-bank eco-top eco-signoff`, `eco/`)
  with its own sign-off configurations, rehearsed once on this release's
  databases (`runs/eco-01-rehearsal.rst`, below). The rehearsal is not
  released.

| Figure | Release 1.2 | Release 1.1 |
|---|---|---|
| Setup at SS: bank, top, flat | +41.1, +49.0, +37.3 ps | +38.1, +80.5, +38.1 ps |
| Hold at FF: bank, top, flat | +10.2, +12.9, +12.9 ps | +14.2, +10.0, +11.2 ps |
| Flat shift mode: setup SS, hold FF | +600.9, +12.9 ps | +662.8, +11.2 ps |
| core_clk window and insertion, flat | 85.0 ps, 382.4 ps | 68.9 ps, 394.1 ps |
| core_clk window and insertion, bank | 82.8 ps, 231.7 ps | 67.3 ps, 267.7 ps |
| mgmt_clk window and insertion | 2.9 ps, 172.4 ps | 2.9 ps, 135.9 ps |
| Hold buffers: flat, bank | 4.42%, 4.90% | 4.21%, 4.74% |
| SLVT | 0% | 0% |
| IR drop: bank, top | 0.48%, 0.69% | 0.29%, 0.69% |
| Power | 301.3 mW (bank 66.23 mW) | 300.9 mW (bank 66.18 mW) |
| Cells at synthesis: bank, top | 8,713, 10,948 | 8,713, 10,928 |
| Standard-cell area: bank, top | 1,694.3, 2,715.1 um2 | 1,657.8, 2,649.8 um2 |
| Spare area: bank, top | 33.4, 50.0 um2 | none |
| Scan chains: flops, longest | 11,991, 1,701 | 11,815, 1,970 |

Figures that fell, each with its path and cause in `runs/release-1.2.rst`:
top setup (-31.5 ps, an arbiter into a queue head behind a clock gate, whose
logic takes 63 ps more with the placement around the band's spare groups),
bank hold (-4.0 ps, `scan_in[1]` into the short chain's first register),
flat setup (-0.8 ps, inside a bank), flat shift setup (-61.9 ps, of 9.4 ns
to spare), the bank and flat clock windows (+15.5 and +16.1 ps, the bank's
registers now arrive earlier against its register files), the management
tree's insertion (+36.5 ps), hold buffers (+0.2 points), the bank's drop
(0.29% to 0.48%, cause not traced) and power (+0.4 mW). None of the base
fixes that the release 1.1 record named was made. Top hold, flat hold, bank
setup and the flat insertion improved.

Metal-only rehearsal on the release databases: one spare buffer put in front
of a register input in each level (bank `spare_g05_buf0`, top
`spare_g18_buf0`). Both changes give SIGNOFF PASS with their own
configurations (`signoff/*_eco.toml`, run with `--record`, bank first), with
the frozen check passing on ports, base layers, pins and outline: 0 cells
added, removed, resized or moved and 3 nets rerouted in each level. Setup
moved from +41.10 to +41.05 ps in the bank and from +49.05 to +49.06 ps at
the top, hold from +10.24 to +9.79 ps and +12.89 to +12.89 ps
(`runs/eco-01-rehearsal.rst`).


## Release 1.1

Release 1.1 is commit 1e62524 (tag `release-1.1`). From a clean checkout of
that commit, `make signoff` gave SIGNOFF PASS for both levels and passed
every own check, `make handoff` built every hand-off view, and
`signoff run --release` gave SIGNOFF PASS on both levels (see
`runs/release-1.1.rst`). Later commits add the recorded figures, the
records, the pictures and the documents of that run, and the hand-off
picture's label, and change no input of the layout. Its figures, from bank
run 11 and top run 16, stand in the column of release 1.1 below.

What changed since release 1.0 (commit 0fcb424, tag `release-1.0`, still
rebuildable):

- The top is 252.0 x 193.9 um instead of 289.2 x 222.5 um, 48,856 um2
  instead of 64,347 um2 (24.1% less). The band along the north edge is
  16.16 um high instead of 30.24 um, the plain channel between the banks
  2.20 um instead of 5.4 um, and each bank 87.75 um high instead of
  93.42 um, with a lower middle band and a wider core at the same 54%. The
  specification's Floorplan section derives the outline as a sum of its
  parts, and `runs/bank-07-lower-outline.rst` and
  `runs/policer-06-smaller-outline.rst` give the trials.
- Every pin of the top has moved with the outline. The pin order and edges
  are unchanged.
- The top's clock tree is built with a 20 ps skew limit instead of 40 ps.
- The supply grids keep their pitches. The specification's Power section
  derives them again for the new outline.


## Release 2.1: targets and measured results

Figures come from the sign-off command unless a row names an own script.
The run table and records are in `runs/`. Figures that involve the memories
rest on their typical-only views and are estimates.

| Target | Limit | Release 2.1 at 0.8 ns (bank run 27, top run 36) | Release 2.0 at 0.8 ns (bank run 23, top run 31) | Where |
|---|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | bank +33.7 ps, top +40.0 ps (at 1.0 ns: +169.6 ps, +240.0 ps) | bank +31.6 ps, top +20.4 ps (at 1.0 ns: +179.7 ps, +220.4 ps) | sign-off, both levels |
| Hold at FF, both modes | >= 0 ps slack | bank +12.9 ps, top +13.5 ps | bank +9.6 ps, top +13.3 ps | sign-off, both levels |
| Flat timing across both levels with extracted parasitics, four bank contexts | >= 0 ps | func SS setup +18.7 ps, hold +38.1 ps; func FF setup +166.4 ps, hold +13.5 ps; shift SS setup +426.9 ps, FF hold +13.5 ps; at 1.0 ns func SS setup +218.7 ps | func SS setup +29.2 ps, hold +19.8 ps; func FF setup +188.8 ps, hold +13.4 ps; shift SS setup +418.3 ps, FF hold +13.4 ps; at 1.0 ns func SS setup +229.2 ps | own script `make flat-timing`, `flat-timing-1g0` |
| Clock arrival window at SS, every flop and memory clock pin | <= 100 ps | flat core_clk 90.9 ps (290.1 to 381.0 ps), mgmt_clk 4.2 ps; bank alone 61.8 ps | flat core_clk 75.5 ps (281.4 to 356.9 ps), mgmt_clk 3.0 ps; bank alone 72.5 ps | own script `make clock-report-top`, `clock-report-bank` |
| Clock insertion at SS | <= 600 ps | flat 381.0 ps; bank alone 230.1 ps; mgmt_clk 171.0 ps | flat 356.9 ps; bank alone 225.3 ps; mgmt_clk 147.8 ps | own script |
| Hold buffers | <= 10% of cell area | flat 3.96% (4,805 buffers), bank 4.28% | flat 4.25% (5,072 buffers), bank 4.62% | own script |
| SLVT cells | <= 25% | 0% | 0% | own script |
| Power, sustained workload at TT | goals (release 2.1): top <= 210 mW at 1.25 GHz and <= 170 mW at 1.0 GHz, bank <= 40 and <= 32 mW | top 181.1 mW, bank 33.9 mW at 1.25 GHz; 147.1 and 27.6 mW at 1.0 GHz | top 375.3 mW, bank 82.5 mW at 1.25 GHz; 301.6 and 66.3 mW at 1.0 GHz | sign-off, goals in `signoff/*.toml` |
| Spread throughput | >= 3.99 ops/cycle | 4.000 (a quarter of the requests with pre-color 3) | 4.000 | `+test=workload` |
| One bank / one meter | >= 0.99 / >= 0.49 | 1.000 / 0.500 | 1.000 / 0.500 | `+test=throughput` |
| Latency, acceptance to result | <= 16 cycles | 12 (every request) | 12 (every request) | `+test=workload` |
| Static IR drop | bank <= 1.0%, top <= 2.0%, together <= 3% | bank 0.22%, top 0.47%, 0.69% together (memories at 1.25 GHz power) | bank 0.60%, top 0.87%, 1.47% together | sign-off |
| Outline | bank <= 7,370 um2, top <= 48,900 um2 (0.8 ns) or 54,700 um2 (1.0 GHz) | 7,297.3 um2 (83.2 x 87.8 um), 48,856.2 um2 (252.0 x 193.9 um), unchanged | the same | sign-off goals |
| Top pins and outline against release 1.2 | equal | 276 signal pins and both supply pins equal, LEF byte for byte | the same | own script `make check-outline-top` |
| Bank utilization at the floorplan | 54% (rule band 52 to 56%) | 54.5% | 54.6% | own floorplan rules |
| Top aspect, plain bank channel | about 1.3:1, <= 12 um | 1.300, 2.20 um | 1.300, 2.20 um | own floorplan rules |
| Spare cells | about 2% of each level's cell area, spread over its logic | bank 288 cells in 16 groups, top 432 in 24; median reach 6.8 and 9.3 um (bank run 26 and top run 35, whose sign-off and flat figures equal the release run's) | bank 288 cells in 16 groups (33.4 um2, 1.9%), top 432 in 24 (50.0 um2, 1.8%); median reach 6.8 and 9.5 um | spare maps, spare reach reports |
| Longest scan chain | <= 2% over the ideal (1,700.7), <= 1,710 | 1,701 | 1,701 | own scan shift check |
| DRC, routing, LVS | no marker beyond a stock block's | 0 at both levels | 0 at both levels | sign-off |
| Coverage (lines, branches) | >= 90% | top 99.7%, 99.3%; bank 100%, 100% | top 99.7%, 99.3%; bank 100%, 100% | sign-off |
| Mutants caught (all, control) | >= 85%, >= 70% | top 100%, 100% (95% control at a release, where the extra bench does not count); bank 96.7%, 85% | the same | sign-off |
| Cells at synthesis | plan: bank about 20,000, top about 14,000 | bank 9,026, top 11,058 | bank 9,029, top 11,027 | synthesis' count |

The top's cell count at synthesis moves with the bank's timing view, which
its synthesis reads.


## Release 2.1: exit criteria

1. Both levels signed off, with flat timing met in all four placed bank
   contexts. Release 2.1: SIGNOFF PASS for `meter_bank_1g25` and
   `meter_bank` (bank run 27) and for `policer_1g25` and `policer` (top run
   36), and `make flat-timing` passes in both modes at SS and FF with each
   bank instance's own parasitics at 0.8 ns (worst setup +18.7 ps at SS,
   worst hold +13.5 ps at FF) and `make flat-timing-1g0` at 1.0 ns. Met.
2. The clock report: window at most 100 ps, insertion at most 600 ps at SS,
   hold buffers at most 10% of cell area, SLVT at most 25%, per level and
   flat. Flat core_clk window 90.9 ps, insertion 381.0 ps, hold buffers
   3.96%, SLVT 0% (top run 36 with bank run 27). Met.
3. The sustained workload at four operations a cycle on spread meters, with
   results within 16 cycles: 4.000 operations a cycle over 10,240 cycles and
   40,960 results, with a largest latency of 12 cycles, at 0.8 ns and at
   1.0 ns (`+test=workload`, in the release run's benches). Met.

Release 2.1's own bar, the workload's power at most 210 mW at 1.25 GHz and
170 mW at 1.0 GHz at the top and 40 and 32 mW in a bank, is met as a goal of
each sign-off configuration (181.1, 147.1, 33.9 and 27.6 mW). The 1.25 GHz
grade's bars (0.8 ns at SS with scan flops, clock gates, OCV and
uncertainty; the lane budgets kept; the bank's outline kept within its
utilization rule; the top's outline and pins as release 1.2's) and the ECO
readiness (spares in both levels, balanced chains, a rehearsed metal-only
change) are kept on the new layouts.


## Release 2.1: status

Release 2.1 is signed off at both levels at 0.8 ns and at 1.0 GHz, with its
power goals, from one clean checkout of commit fd4c9bc, and every own check
in `make signoff` passes at the grade's constraints: floorplan and scan rules
of both placed levels, the four-state reset check, the scan flush of both
routed levels through all 8 chains with the balance rule, macro clock hookup
with the gated register files, via names, both clock reports, flat timing at
both clocks, the top's outline and pins against release 1.2's LEF, and each
check's bad input. The metal-only change stage was rehearsed again on the new
layouts (SIGNOFF PASS on `meter_bank_1g25_eco` and `policer_1g25_eco`, 0
cells changed, 3 nets routed again at each level). `signoff/pending` does
not exist, since no item is open against a limit. Release 2.0 is rebuilt
from commit db9295b, release 1.3 from 5760908 and release 1.2 from 93368d9.

What stays open or weaker than before:

- Four mutants of the bank survive the held bench (11, 100, 101 and 109 in
  release 2.1's draw, the same four as release 1.2's). The equivalence
  checker shows that each differs at the bank's pins, and no sequence at the
  top's pins shows any of them by the reading in the record (for the first
  also by an ECC bench); they stay listed misses
  (`runs/bench-02-grade-mutants.rst`). `make equivalent-mutants` keeps them
  marked as differing.
- The top's arbitration survivor (107) is caught only by an extra bench,
  which sign-off does not count at a release, so the top's control mutants
  read 95% there.
- The clock gates' enables are outside `make gating-equivalence`, which
  cuts the files' clock pins; they are covered by the checks in `bank_store`,
  which every simulation of the RTL runs (sign-off's bench and mutants, the
  reset and ECC benches), and by the bench's catching the draw's gate-enable
  mutants. The read gate's enable is wider than the file's read enable (every
  due sweep visit), so only the write gate has the converse check; in the
  workload the wider enable gave no extra edge.
- The lane ports' flat timing depends on the top's tree offset behind the
  bank pins, which is met only to within half a delay stage. The flow keeps
  15 ps of hold room on the lane inputs and 30 ps on the outputs that
  sign-off's constraints do not have, and flat setup at SS has +18.7 ps.
- The flat clock window is 90.9 ps of its 100 ps; a later change that moves
  the bank's write clocks or the top's offset has little room.
- File 2's read gate stands in the channel between the rows, about 33 um
  from its pin, where the placer set it beside its enable's logic; its read
  clock still arrives within the others' spread.
- The highest clocks in the Release 2.0 section are estimates from the worst
  slack, and were not estimated again for release 2.1.
- The equivalence of units (`make unit-equivalence`) is proved against the
  fold commit for four listed modules, and `bank_store` and `meter_bank`
  against release 2.0 by `make gating-equivalence`. `bank_sweep` gained an
  output for the read gates, proved within `meter_bank`.
- The metal-only stage keeps every cell and base layer, but the router may
  move wires of untouched neighbouring nets (`eco/README.rst`).
- The memories have no layout and typical-only timing views, so the merged
  GDS has empty memory cells and every figure that involves them is an
  estimate; half of the gated top's power is the memories' fixed figure.
- The drop analysis counts each register file's Liberty power plus the
  specification's 2.5 mW, about three times the specification's figure, so
  the grid was sized for more current than the specification states.

Both levels are smaller than the plan's estimates (9,026 against 20,000
cells for a bank, 11,058 against 14,000 for the top's own logic at the
largest accepted queue depth). Nothing was added to reach a size.

