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

- the **compact top**, 252.0 x 193.9 um, lanes on the north edge (release
  2.1, `flow/policer`), and
- the **strip top**, 128.0 x 361.8 um for a slot of at most 128 x 400 um
  beside the smaller switch's column of ingress pipelines, every pin on the
  west edge (release 3.0, `flow/policer_strip`).

![both tops routed, at one scale](doc/policer_products.png)

The picture shows both tops routed, at one scale, from the release 3.0 run:
the banks (blue), the profile memories (orange) and the top's logic.

## Release 3.0

Release 3.0 is commit d8cd095 (tag `release-3.0`): the strip top, signed
off at 0.8 ns and at 1.0 GHz beside the compact top of release 2.1, from one
clean `make signoff` on all six configurations (`meter_bank_1g25`,
`meter_bank`, `policer_1g25`, `policer`, `policer_strip_1g25`,
`policer_strip`), with every own check of both tops, `make handoff` for both
tops and `signoff run --release` on all six. The run record *Release 3.0*
(`runs/`) gives every figure, the worst paths and the long path classes
against their budgets. Earlier releases, with their commits, jobs and
figures, are in `doc/release_history.md`.

## Release 3.1, in progress on main

Main holds release 3.1's changes, made on both tops over release 2.1's
bank, whose layout is unchanged (its DEF equal to release 3.0's). Function,
cycle timing, the RTL's behaviour at every port, both outlines, both pin
plans and every locked limit are unchanged. Release 3.1 is not yet
released: its release runs have not been made, and one target is open
(below).

- `scan_out` is 0 in functional mode from reset on, as the RTL drives it.
  Each scan chain ends in an AND with `scan_en` beside its pin, fed from
  the `scan_en` pin's buffer ahead of the scan-enable buffering. Sign-off
  compares `scan_out`, the four-state reset check runs on both routed tops
  in `make signoff`, the shift constraints hold the pin-to-`scan_out` path
  that carries the first bit of every unload to 250 ps, the scan
  simulation captures once and checks that bit, and each hand-off folder
  has shift-mode Liberty views. Each new check has a bad input that it
  refuses.
- The strip's lane output registers stand in their own quarter beside
  their result pins, at most 31.2 um away (release 3.0: 206.6 um), and a
  floorplan rule holds them within 40 um.
- The spare groups are placed by distance: the strip's at an even pitch
  over its height, three of the compact top's moved to its farthest logic.
  Both tops' floorplan rules hold the farthest logic cell to 76.7 um.

The strip's layout of main (strip run 16) was signed off on all its
configurations and passed every own check in a clean build of ca0a98b
(strip run 17): setup +44.8 ps at SS and hold +13.3 ps at FF at 0.8 ns
(release 3.0: +27.1 and +13.3 ps), farthest logic cell 31.0 um from a
spare group (103.9 um). The compact top needed three more layouts after
that build (top runs 40 to 42, run record *Top runs 39 to 42*); top run
42, the layout of main, passes sign-off's logic and timing groups (setup
+27.5 ps, hold +14.0 ps), flat timing (+9.8 ps at SS, +13.0 ps at FF) and
the clock report, with its farthest logic cell 69.9 um from a group at
placement (release 3.0: 79.2 um), but its flat `core_clk` window is 92.0 ps
against release 2.1's 90.9 ps, which release 3.1 was to keep (the limit is
100 ps). The metal-only change stage was rehearsed on both new layouts in
the working tree (one spare buffer each): their sign-off configurations
passed every check but the record, whose figures are release 3.0's, and on
the strip also the levels check, since no bank run of the working tree had
judged its bank GDS; both are left for the release run.

## Targets and measured results of release 3.0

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

## Closed and open

Closed in release 3.0: SIGNOFF PASS on all six configurations from one
clean `make signoff SIGNOFF_ARGS=--record` (exit 0), every own check of both
tops with its bad input, both hand-off folders, `signoff run --release` on
all six, and the change stage rehearsed on the strip top with its own
configuration. The compact top's layouts are release 2.1's: its placed and
tree DEFs, built on d8cd095 and on 81884f1 (before the strip's flow) from
the same bank views at the default 4 threads, are equal byte for byte. `signoff/pending` does not exist, since no item is
open against a limit; no configuration has a `tool:` row.

Open in release 3.1 on main, or weaker than it could be:

- Release 3.1's release runs have not been made: a clean
  `make signoff SIGNOFF_ARGS=--record` of the final commit, `make handoff`,
  the change stage on both new layouts with its own configurations and
  `signoff run --release` on all six. The first clean build (ca0a98b)
  signed all six configurations but failed the compact top's flat timing by
  3.4 ps and the hand-off's read-back of the shift constraints; both are
  fixed on main and recorded.
- The compact top's flat `core_clk` window in top run 42 is 92.0 ps, inside
  the 100 ps limit but 1.1 ps wider than release 2.1's 90.9 ps. Its flat
  figures moved by 20 to 40 ps between layouts that differed only in a flow
  setting or the spares' places (flat setup from -23.2 to +15.1 ps, window
  from 67.3 to 92.0 ps, top runs 39 to 42), and its sign-off setup at SS is
  +27.5 ps against release 3.0's +40.0 ps, on a lane input.
- The strip's lane results class gained only 11 ps (+66.8 ps in the flow at
  0.8 ns): with the output registers beside their pins, the flow's hold room
  on the lane outputs is bought with hold buffers.
- The scan capture check compares only each chain's last element after the
  capture, in zero-delay simulation; the last flops of chain 7 on the
  compact top and of chains 5 to 7 on the strip stand behind clock gates
  that stay shut in the capture, so there it only sees the loaded bit kept.
  The 250 ps bound on the first unload bit is sign-off's to time.
- The scan-enable buffering below `scan_en_tree` is a chain about 1.5 ns
  deep at SS, built by repair for slew alone; shift mode has 10 ns.
- Global route used tracks of the router's 25% reserve on 868 gcell edges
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
  The highest clocks were not estimated again.
- The metal-only change stage keeps every cell and base layer, but the
  router may move wires of untouched neighbouring nets.

Open in release 3.0 and fixed on main: lane 0's output registers 190 um
from their pins on the strip, the strip's farthest logic cell 103.9 um from
a spare group, and the four-state reset check limited to the RTL because
the stitched `scan_out` was unknown after reset.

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
`N passed, M failed`. On a clean clone of commit 7026c28 it passed 34 of
34 steps in 45.3 minutes on a machine shared with two sign-off runs and a
clean build's `make signoff`, and on ca0a98b in 22.2 minutes beside the
first release 3.1 build; the commits after 7026c28 change documents and
records only. On release 3.0 (d8cd095, 31 steps) it took 13.4 minutes with
nothing else running.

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
