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

The picture shows both tops routed, at one scale, from the sign-off run of
commit e91516c: the banks (blue), the profile memories (orange) and the
top's logic.

## After release 3.1: the sweep keeps its pace

Main changes the bank's sweep so that it keeps its pace at every `TICK`
value and under any traffic. Besides asking for a forced slot after 64
cycles without a free memory, the bank now asks once six visits are
waiting, and it counts up to seven (interface, section Sweep). Before,
traffic that kept the memory of the sweep's next meter busy let the sweep
fall behind at `TICK` 0 and 1, until an idle meter's 16-bit time wrapped
and a full-burst request to it came back red. A visit is now made within
96 ticks of falling due and no meter goes more than 16,480 ticks between
visits; under that traffic the bank gives up one slot in 16 cycles at
`TICK` 0. The sweep pace model (`make model`) and the sweep pace bench
(an extra bench of the top's configurations, and `make check-sweep-wrap`)
check it, and both fail on the old rule.

The bank was laid out again and both tops on it (bank run 33, top run 47,
strip run 21). Both tops' outlines, pins and LEFs, the constraints, the held
testbench and every locked limit are unchanged. One clean
`make signoff SIGNOFF_ARGS=--record` of commit e91516c signed all six
configurations (`meter_bank_1g25`, `meter_bank`, `policer_1g25`,
`policer`, `policer_strip_1g25`, `policer_strip`) with every own check of
both tops (exit 0 after 3,341 s), then `make handoff` (262 s) and the
change stage on the new layouts with its own configurations (SIGNOFF PASS
on `meter_bank_1g25_eco`, `policer_1g25_eco` and `policer_strip_1g25_eco`,
recorded). `signoff run --release` was not run. No release was tagged: release 3.1
(commit 7a4dc39, tag `release-3.1`) keeps its layouts, which main no longer
builds, and its section and targets table are now in
`doc/release_history.md`. The run record *Sweep pace* (`runs/`) gives the
cause, the first form of the fix, the layouts and the figures against
release 3.1.

## Targets and measured results

Figures come from the sign-off run of e91516c (bank run 33, top run 47,
strip run 21), from the sign-off command unless a row names an own check.
Figures that involve the memories rest on their typical-only views and are
estimates.

| Target | Limit | Compact top | Strip top | Where |
|---|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | top +27.9 ps at 0.8 ns, +227.9 ps at 1.0 ns; bank +28.0, +169.0 ps | top +44.1 ps at 0.8 ns, +244.1 ps at 1.0 ns; the same bank | sign-off |
| Hold at FF, both modes | >= 0 ps slack | top +12.4 ps, bank +13.3 ps | top +13.4 ps | sign-off |
| Shift mode, `scan_en` to `scan_out` within 250 ps | the constraints' bound | +118.4 ps at SS | +103.4 ps at SS | sign-off |
| Flat timing, both levels extracted, four bank contexts, both modes, SS and FF | >= 0 ps | func SS setup +21.0, hold +38.1; FF setup +175.5, hold +12.4; shift SS +72.7; at 1.0 ns SS setup +221.0 ps | func SS setup +27.9, hold +39.4; FF setup +130.4, hold +13.4; shift SS +58.4; at 1.0 ns SS setup +227.9 ps | own check `flat-timing`, `flat-timing-strip` (and `-1g0`) |
| Clock arrival window at SS, every flop and memory clock pin | <= 100 ps; compact no wider than release 2.1's 90.9 ps | core_clk 75.3 ps flat, mgmt_clk 3.0 ps; bank alone 63.4 ps | core_clk 67.2 ps flat, mgmt_clk 10.0 ps | own check `clock-report-top`, `clock-report-strip` |
| Clock insertion at SS | <= 600 ps | 395.8 ps flat; mgmt_clk 140.2 ps | 364.0 ps flat; mgmt_clk 147.3 ps | own check |
| Hold buffers, SLVT cells | <= 10% of cell area, <= 25% | 4.67% flat (bank 4.89%), 0% SLVT | 4.25% flat, 0% SLVT | own check |
| Power, sustained workload at TT | goals: <= 210 mW at 1.25 GHz, <= 170 mW at 1.0 GHz; bank <= 40 and 32 mW | 181.4 and 147.3 mW; bank 34.0 and 27.7 mW | 182.9 and 148.5 mW | sign-off goals |
| Static IR drop, worst rail | top <= 2.0%, bank <= 1.0% | top 0.60%, bank 0.18% | top 0.52% | sign-off |
| Four-state reset, routed netlist | no output unknown after reset | pass, 437 cycles | pass, 437 cycles | own check `check-reset-x-top`, `-strip` |
| Spread throughput, one bank, one meter, latency | >= 3.99, >= 0.99, >= 0.49 ops/cycle, <= 16 cycles | 4.000, 1.000, 0.500, 12 | 4.000, 1.000, 0.500, 12 | sign-off's bench |
| Sweep pace under traffic on the sweep's memory | no visit lost, at every `TICK` | at most six visits waiting at `TICK` 0 and 1; idle meters green after 170,000 ticks | the same RTL | sweep pace model, sweep pace bench |
| Outline | compact <= 48,900 um2; strip in the 128 x 400 um slot and <= 48,900 um2 | 252.0 x 193.9 um, 48,856.2 um2; pins and outline as release 1.2's LEF | 127.98 x 361.80 um, 46,303.2 um2; LEF held to the slot and pin plan | sign-off goals; own checks `check-outline-top`, `check-lef-strip` |
| Spare cells | about 2% of the top's cell area; farthest logic cell <= 76.7 um from a group | 432 cells in 24 groups (1.8%), farthest 75.9 um | 432 cells in 24 groups (1.8%), farthest 29.5 um | spare maps, floorplan rules |
| Lane output registers (strip) | within 40 um of their pins | | 25.1 to 32.1 um | own check `check-floorplan-strip` |
| Longest scan chain | <= 2% over the ideal (1,701.3) | 1,702 | 1,702 | own check `check-scan-top`, `check-scan-strip` |
| DRC, routing, LVS | no marker beyond a stock block's | 0 | 0 | sign-off |
| Coverage (lines, branches), mutants (all, control) | >= 90%; >= 85%, >= 70% | 99.7%, 99.3%; 100%, 100% (95% control by the held bench alone) | the same RTL and bench: the same | sign-off |
| Cells at synthesis, placed after routing | plan: top about 14,000 | 11,011 (one netlist), 16,279 placed | the same netlist, 16,352 placed | sign-off, flow report |
| Routed wire | | 382,109 um | 414,305 um | router |

The 1.0 GHz figures are the same layouts signed with the 1.0 GHz
configurations.

## Closed and open

Closed: the sweep's pace at `TICK` 0 and 1, with SIGNOFF PASS on all six
configurations from one clean `make signoff SIGNOFF_ARGS=--record` of
e91516c (exit 0), every own check of both tops with its bad input, both
hand-off folders and the change stage rehearsed on the new layouts (three
nets routed again at each level, no cell added, moved or removed, slack as
the base layouts). The documents' arbitration wait (14 cycles
at most), register write rules, first cycles of each reset and power-up
order of the resets are corrected (interface, integration notes,
specification). `signoff/pending` does not exist, since no item is open
against a limit; no configuration has a `tool:` row.

Open, or weaker than it could be:

- At `TICK` 0 the arbiter's forced slots (at most one in 16 cycles, its
  15-cycle hold-off) come exactly as fast as the sweep's visits fall due,
  so the pace has no spare rate there. The model and a probe of the bench
  both lose the pace with a hold-off of 16 cycles. The pace holds with the
  bubble up to seven cycles after its arbitration cycle (four in the
  design).
- Margins against release 3.1, each in the run record: the bank's setup at
  SS fell from +33.7 to +28.0 ps, its outputs class in the flow from +31.3
  to +14.6 ps and its file clock gates from +67.4 to +28.1 ps (not traced);
  the compact top's flat window widened from 67.7 to 75.3 ps (a bank file's
  write clock is now the latest sink); the strip's flat setup at SS fell
  from +33.5 to +27.9 ps; the compact top's IR drop rose from 0.48% to
  0.60% (not traced); the compact top's farthest logic cell stands 75.9 um
  from a spare group against the bound of 76.7 um (69.9 um in release 3.1).
- The first form of the fix (a request at two waiting visits) cost the bank
  31 ps of setup in its layout without a traced cause; the kept form is the
  one that keeps the held bench's forced-slot timing.
- With a management clock far below the rated 250 MHz (about 220 ns), a
  core reset of the minimum length may end before a completed register
  command's return has cleared, and the command could then run twice. Only
  the power-up order is stated as a limit; the minimum lengths hold at the
  rated clocks. This was found by reading the models document, not by a
  test.
- The compact top's flat figures moved by 20 to 40 ps between layouts that
  differed only in a flow setting or the spares' places (top runs 39 to 43).
- The scan capture check compares only each chain's last element after the
  capture, in zero-delay simulation; the last flops of chain 7 on the
  compact top and of chains 5 to 7 on the strip stand behind clock gates
  that stay shut in the capture, so there it only sees the loaded bit kept.
- The scan-enable buffering below `scan_en_tree` is a chain about 1.5 ns
  deep at SS, built by repair for slew alone; shift mode has 10 ns.
- Global route used tracks of the router's 25% reserve on 760 gcell edges
  of the compact top and 441 of the strip at the last route (none short of
  tracks). Detailed routing was clean on both.
- The flows of both tops take the wire bound into the banks' scan inputs
  175 ps shorter than sign-off's constraints, and keep 15 ps of hold room on
  the lane inputs and 20 ps (compact) or 30 ps (strip) on the lane outputs.
  These are flow settings, not sign-off's.
- Three mutants of the bank survive the held bench in this run's draw (11,
  100 and 101); they stay listed misses. The top's control mutants read 95%
  by the held bench alone, which is what binds at a release.
- The register files' clock-gate enables are outside the equivalence proof
  and covered by the simulation checks in `bank_store`; the read gate's
  enable is wider than the file's read enable.
- The memories have no layout and typical-only views: the merged GDS has
  empty memory cells, and every figure that involves them is an estimate.
  The slow views give a `minimum_period` for `core_clk` of 766.9 ps
  (compact) and 764.0 ps (strip).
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
`N passed, M failed`. On a clean clone of bf82256 (38 steps, with the sweep
pace bench's wrap case and its bad input) it passed 38 of 38 in 12.2
minutes with nothing else running; on e91516c, the signed commit, 38 of 38
in 12.5 minutes beside the sign-off run. The commits after bf82256 change
the README only.

| Target | What it builds or checks |
|---|---|
| `make bank`, `make top`, `make strip` | the bank to GDS with its abstract views; the compact top to GDS; the strip top through its tree |
| `make signoff` | both levels and both tops to GDS, the sign-off command on all six configurations (`SIGNOFF_ARGS=--record` records the figures), and every own check of both tops |
| `make handoff` | the hand-off folders `build/handoff/` (compact) and `build/handoff-strip/` (strip), after `make signoff` (`doc/integration.rst`) |
| `make eco-strip-signoff`, `make eco-signoff` | the metal-only change stage rehearsed on the strip top, and on the compact top and the bank, with their own sign-off (`eco/README.rst`) |
| `make build/LEVEL/reports/STAGE.classes` | the worst path of each path class of a saved stage at SS (`.classes_1g0` at the 1.0 GHz constraints for the strip) |
| `make check-floorplan-strip`, `check-lef-strip`, `flat-timing-strip`, `clock-report-strip`, `faults-strip` | the strip's own checks (the compact top's: `check-floorplan-top`, `check-outline-top`, `flat-timing`, `clock-report-top`, `faults-own`) |
| `make model`, `make check-sweep-wrap` | the three protocol models (messages, pipeline, sweep pace) with the sweep model's bad input, outside CI; the sweep pace bench's wrap case |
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
| `eco/`, `designs/` | the change stage's notes and change files (revision 1's change files and patches in `eco/revision1/` are outside the build and run at commit 5760908, release 1.3); the sign-off command's design descriptions |
| `doc/` | specification, interface, partition, integration notes, design review, release history, pin orders, pictures |
| `runs/` | the table of layout and sign-off runs and a record of each deciding run |
| `tools/` | everything that names the team's tools |
