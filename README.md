# Weiser-MTR traffic meter and policer

`policer` meters packets for four ingress pipelines of a switch in ASAP7 at
1.25 GHz, and at 1.0 GHz in the slower model of the switch. Each lane sends
a request naming a meter, a profile, a length and a pre-color. The request
is queued, arbitrated to one of four meter banks, metered there as a
two-rate three-color marker (RFC 2698) by a read-modify-write of the meter's
SRAM word, and answered on its lane with a 4-bit result, in order. The meter
bank `meter_bank` is a hardened partition, placed four times. Software
reaches profiles and meters through a register port on its own 250 MHz
clock.

The repository makes two products from one RTL, netlist, set of constraints
and bank layout:

- the **compact top**, 252.0 x 193.9 um, lanes on the north edge
  (`flow/policer`), and
- the **strip top**, 128.0 x 361.8 um for a slot of at most 128 x 400 um
  beside the smaller switch's column of ingress pipelines, every pin on the
  west edge (`flow/policer_strip`).

![both tops routed, at one scale](doc/policer_products.png)

The picture shows both tops routed, at one scale, from the release 3.1 run:
the banks (blue), the profile memories (orange) and the top's logic.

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

## Targets and measured results of release 3.1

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

## Closed and open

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
- Four mutants of the bank survive the held bench (10, 100, 101 and 109);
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

## Building and checking

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design and bench at
0.8 ns with coverage and mutants, the bench at 1.0 ns), the own mutants and
equivalence proofs with their bad inputs, the bank's flow to GDS with its
rules and equivalence, both tops through placement with their floorplan
rules and the compact top's outline and pin check, with their bad inputs,
the early constraint
checks of the placed levels, and the own reset, scan, clock hookup and fault
checks that need no sign-off output. It prints one line a step and ends with
`N passed, M failed`. On a clean clone of 777c4cf (36 steps, with the
`scan_out` gates rule's bad inputs) it passed 36 of 36 in 21.8 minutes with
nothing else running; on release 3.1
(7a4dc39, 34 steps) it passed 34 of 34 in 20.2 minutes beside the release
build. The commits after 777c4cf change documents and records only.

| Target | What it builds or checks |
|---|---|
| `make bank`, `make top`, `make strip` | the bank to GDS with its abstract views; the compact top to GDS; the strip top through its tree |
| `make signoff` | both levels and both tops to GDS, the sign-off command on all six configurations (`SIGNOFF_ARGS=--record` records the figures), and every own check of both tops |
| `make handoff` | the hand-off folders `build/handoff/` (compact) and `build/handoff-strip/` (strip), after `make signoff` (`doc/integration.rst`) |
| `make eco-strip-signoff`, `make eco-signoff` | the metal-only change stage rehearsed on the strip top, and on the compact top and the bank, with their own sign-off (`eco/README.rst`) |
| `make build/LEVEL/reports/STAGE.classes` | the worst path of each path class of a saved stage at SS (`.classes_1g0` at the 1.0 GHz constraints for the strip) |
| `make check-floorplan-strip`, `check-lef-strip`, `flat-timing-strip`, `clock-report-strip`, `faults-strip` | the strip's own checks (the compact top's: `check-floorplan-top`, `check-outline-top`, `flat-timing`, `clock-report-top`, `faults-own`) |
| `make products-picture` | the picture above, from both routed layouts |

The project needs the machine's sign-off command `signoff` (configurations in
`signoff/`), OpenROAD-flow-scripts with the ASAP7 platform, KLayout,
Verilator and OpenROAD. The team's synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose README gives their
versions and the step each one runs. `build/` is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/`, `model/` | RTL of both levels, memory models, the testbench and reset bench, protocol models |
| `constraints/` | SDC of each level by grade and mode, the body that the layout flows read, and the strip's flow bound |
| `flow/` | layout settings and hooks of the bank, the compact top and the strip top |
| `scripts/`, `tests/` | own checks and the landing check; their bad inputs, the extra arbitration bench and the equivalence lists |
| `signoff/` | sign-off configurations and the specification's limits |
| `views/`, `views/strip/` | committed hand-off abstracts, timing views, constraints and spare maps of both tops, which sign-off compares with those that `make handoff` builds |
| `eco/`, `designs/` | the change stage's notes and change files; the sign-off command's design descriptions |
| `doc/` | specification, interface, partition, integration notes, design review, release history, pin orders, pictures |
| `runs/` | the table of layout and sign-off runs and a record of each deciding run |
| `tools/` | everything that names the team's tools |
