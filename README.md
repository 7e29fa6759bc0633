# Weiser-MTR traffic meter and policer

`policer` meters packets for four ingress pipelines of a switch in ASAP7 at
1.0 GHz. Each lane sends a request naming a meter, a profile, a length and a
pre-color. The request is queued, arbitrated to one of four meter banks,
metered there as a two-rate three-color marker (RFC 2698) by a
read-modify-write of the meter's SRAM word, and answered on its lane with a
4-bit result, in order. The meter bank `meter_bank` is a hardened partition, placed four times.
Software reaches profiles and meters through a register port on its own
250 MHz clock.

![overview of the top](doc/policer_overview.png)

The picture shows the routed top of top run 16 (release 1.1): the four
banks, the four profile memories in the spine, the spine's logic and the band
along the north edge. The detailed placed and routed pictures of the top
(`doc/policer_placement.png`, `doc/policer_routed.png`) and the placed bank
(`doc/meter_bank_placed.png`) come from the same layout, which the working
tree built before the release run (top run 15 and bank run 10 are the same
layouts at the same settings).

## Working tree: spare cells and balanced scan chains (release 1.2 candidate)

The main branch after release 1.1 adds spare cells to both levels and
balances the scan chains, with the RTL still at commit 33be50a and the
outline of release 1.1. It is not released yet: no clean-checkout run, no
`--record` and no tag have been made for it.

- Spares: 16 groups of 18 cells in the bank (33.4 um2, 2.0% of its cell area)
  and 24 at the top (50.0 um2, 1.9%), fixed among the logic right after
  global placement, inputs tied low, flops clocked and on the chains. The
  specification's Engineering changes section gives the plan. The spare map
  of each level is a hand-off view (`views/*_spares.csv`). The east half of
  the top's spine has fewer spares than its logic calls for (review finding
  ER-1 in `doc/design_review.rst`).
- Scan: chains 0 to 6 hold 1,701, 1,701, 1,701, 1,701, 1,700, 1,700 and
  1,701 flops and chain 7 the 86 `mgmt_clk` flops. The ideal is 1,700.7,
  and a pattern takes 1,701 shift cycles (17.0 us at 100 MHz) instead of
  1,970 (19.7 us).
- A metal-only change stage (`make eco-bank eco-top`, `eco/`) with its own
  sign-off configurations. A rehearsal put one spare buffer into a register
  input of each level.

Sign-off of the working tree (bank run 16, top run 20, layout inputs as of commit 9af3726):

| Figure | Release 1.2 candidate | Release 1.1 |
|---|---|---|
| Setup at SS: bank, top, flat | +33.4, +79.0, +32.5 ps | +38.1, +80.5, +38.1 ps |
| Hold at FF: bank, top, flat | +10.5, +13.2, +13.2 ps | +14.2, +10.0, +11.2 ps |
| Flat shift mode: setup SS, hold FF | +666.0, +13.2 ps | +662.8, +11.2 ps |
| core_clk window and insertion, flat | 67.2 ps (299.7 to 366.9 ps) | 68.9 ps (325.1 to 394.1 ps) |
| core_clk window and insertion, bank | 64.2 ps, 236.0 ps | 67.3 ps, 267.7 ps |
| mgmt_clk window and insertion | 3.0 ps, 163.5 ps | 2.9 ps, 135.9 ps |
| Hold buffers: flat, bank | 4.00%, 4.44% | 4.21%, 4.74% |
| SLVT | 0% | 0% |
| IR drop: bank, top | 0.48%, 0.69% | 0.29%, 0.69% |
| Power | 301.6 mW (bank 66.29 mW) | 300.9 mW (bank 66.18 mW) |
| Cells at synthesis: bank, top | 8,713, 10,891 | 8,713, 10,928 |
| Standard-cell area: bank, top | 1,688.9, 2,705.6 um2 | 1,657.8, 2,649.8 um2 |
| Spare area: bank, top | 33.4, 50.0 um2 | none |
| Longest scan chain | 1,701 | 1,970 |

Sign-off gave 29 passed checks at each level and failed only `record`,
because `runs/signoff.csv` held release 1.1's figures, and the top's
`levels`, which follows the bank's verdict. Every own check in
`make signoff` passed, including the scan balance rule and each bad input.
The runs were then repeated with `--record`, which wrote these figures into
`runs/signoff.csv`: the bank's gave SIGNOFF PASS (29 passed). The top's
passed 29 checks and failed `levels` alone (`no run of its own has judged
this GDS`), because it was started while the bank's run was still in
progress, so the bank's verdict was not there yet; the bank's GDS is the one
that its passing run judged. The top's run was not repeated, so the top is
not yet signed off in the working tree. The metal-only rehearsal's
configurations fail only `record` and `levels` for the same kind of reason
(`runs/eco-01-rehearsal.rst`).

Four figures fell against release 1.1 and were not won back. Bank setup,
and flat setup with it, is limited by the refill product
(`b3_elapsed[2]` to `u_committed_refill.elapsed_product_q[23]`). Bank hold is
limited by `scan_in[1]` into the first flop of the short chain, timed from a
reference register 20 ps before the flop's clock. The bank's drop rose from
0.29% to 0.48% and the management tree's insertion from 135.9 to 163.5 ps,
both well inside their limits; their causes were not traced. Top hold rose
from +10.0 to +13.2 ps and the flat insertion fell by 27 ps.

`runs/bank-12-spares-and-chains.rst` records the runs that led here and
`runs/eco-01-rehearsal.rst` the metal-only rehearsal.

## Release 1.1

Release 1.1 is commit 1e62524 (tag `release-1.1`). From a clean checkout of
that commit, `make signoff` gave SIGNOFF PASS for both levels and passed
every own check, `make handoff` built every hand-off view, and
`signoff run --release` gave SIGNOFF PASS on both levels (see
`runs/release-1.1.rst`). Later commits add the recorded figures, the
records, the pictures and the documents of that run, and the hand-off
picture's label, and change no input of the layout. The figures below come
from that run: bank run 11 and top run 16, with the RTL frozen at commit
33be50a. Figures that involve the memories rest on their typical-only views
and are estimates.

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

## Targets and measured results

Figures come from the sign-off command unless a row names an own script.
The run table and records are in `runs/`.

| Target | Limit | Release 1.1 (bank run 11, top run 16) | Release 1.0 (bank run 06, top run 12) | Where |
|---|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | bank +38.1 ps, top +80.5 ps | bank +44.2 ps, top +59.6 ps | sign-off, both levels |
| Hold at FF, both modes | >= 0 ps slack | bank +14.2 ps, top +10.0 ps | bank +13.8 ps, top +12.5 ps | sign-off, both levels |
| Flat timing across both levels with extracted parasitics, four bank contexts | >= 0 ps | func SS setup +38.1 ps, hold +19.8 ps; func FF setup +336.6 ps, hold +11.2 ps; shift SS setup +662.8 ps, FF hold +11.2 ps | func SS setup +44.1 ps; func FF hold +12.5 ps | own script `make flat-timing` |
| Clock arrival window at SS, every flop and memory clock pin | <= 100 ps | flat core_clk 68.9 ps (325.1 to 394.1 ps), mgmt_clk 2.9 ps; bank alone 67.3 ps | flat 77.2 ps, bank 67.6 ps | own script `make clock-report-top`, `clock-report-bank` |
| Clock insertion at SS | <= 600 ps | flat 394.1 ps; bank alone 267.7 ps | flat 374.3 ps, bank 206.7 ps | own script |
| Hold buffers | <= 10% of cell area | flat 4.21% (4,802 buffers), bank 4.74% | flat 4.01%, bank 4.44% | own script |
| SLVT cells | <= 25% | 0% | 0% | own script |
| Spread throughput | >= 3.99 ops/cycle | 4.000 | 4.000 | `+test=workload` |
| One bank / one meter | >= 0.99 / >= 0.49 | 1.000 / 0.500 | 1.000 / 0.500 | `+test=throughput` |
| Latency, acceptance to result | <= 16 cycles | 12 (every request) | 12 | `+test=workload` |
| Static IR drop | bank <= 1.0%, top <= 2.0%, together <= 3% | bank 0.29%, top 0.69%, 0.98% together | bank 0.47%, top 0.78% | sign-off |
| Outline | bank <= 7,370 um2, top <= 65,000 um2; this release: top <= 54,700 um2 | 7,297.3 um2 (83.2 x 87.8 um), 48,856.2 um2 (252.0 x 193.9 um) | 7,294.6 um2, 64,346.6 um2 | sign-off goals |
| Bank utilization at the floorplan | 54% | 54.0% | 54.0% | own floorplan rules |
| Top aspect, plain bank channel | about 1.3:1, <= 12 um | 1.300, 2.20 um | 1.300, 5.41 um | own floorplan rules |
| DRC, routing, LVS | no marker beyond a stock block's | 0 at both levels | 0 | sign-off |
| Coverage (lines, branches) | >= 90% | top 99.7%, 99.3%; bank 100%, 100% | same | sign-off |
| Mutants caught (all, control) | >= 85%, >= 70% | top 100%, 100%; bank 96.7%, 85% | same | sign-off |
| Cells at synthesis | plan: bank about 20,000, top about 14,000 | bank 8,713, top 10,928 (QUEUE_DEPTH 16) | bank 8,713, top 10,892 | sign-off size check |

The top's cell count at synthesis moved by 36 cells, because its synthesis
reads the bank's timing view, which the new bank changed.

## Exit criteria

1. Both levels signed off, with flat timing met in all four placed bank
   contexts: SIGNOFF PASS for `meter_bank` (bank run 11) and `policer`
   (top run 16), and `make flat-timing` passes in both modes at SS and FF
   with each bank instance's own parasitics (worst setup +38.1 ps at SS, worst
   hold +11.2 ps at FF). Met.
2. The clock report: window at most 100 ps, insertion at most 600 ps at SS,
   hold buffers at most 10% of cell area, SLVT at most 25%, per level and
   flat. Flat core_clk window 68.9 ps, insertion 394.1 ps, hold buffers
   4.21%, SLVT 0% (top run 16 with bank run 11, excerpt in
   `runs/release-1.1.rst`). Met.
3. The sustained workload at four operations a cycle on spread meters, with
   results within 16 cycles: 4.000 operations a cycle over 10,240 cycles and
   40,960 results, with a largest latency of 12 cycles (`+test=workload`, in
   the release run's bench). Met.

The area job of this release, a top of at most 54,700 um2, is met with
48,856 um2.

## Status

Both levels are signed off: release 1.1 gives SIGNOFF PASS for the meter
bank and the top, and every own check in `make signoff` passes (floorplan and
scan rules of both placed levels, four-state reset check, scan flush of both
routed levels through all 8 chains and 11,815 flops, macro clock hookup, via
names, clock reports, flat timing, and each check's bad input).
`signoff/pending` does not exist, since no item is open against a limit.

What stays open or weaker than before:

- Against release 1.0, bank setup fell from +44.2 to +38.1 ps (and flat
  setup with it), top hold from +12.5 to +10.0 ps and flat hold from +12.5
  to +11.2 ps. Top setup rose from +59.6 to +80.5 ps, and the flat clock
  window narrowed from 77.2 to 68.9 ps. `runs/release-1.1.rst` gives each
  path, what limits it and what would win it back. No run was made to win
  them back.
- The bank's insertion delay rose from 206.7 to 267.7 ps, and the flat
  insertion from 374.3 to 394.1 ps, inside the 600 ps limit.
- Four mutants of the bank stand as equivalent by reasoning, not by proof
  (`runs/bench-01-surviving-mutants.rst`).
- The memories have no layout and typical-only timing views, so the merged
  GDS has empty memory cells and every figure that involves them is an
  estimate.
- The drop analysis counts each register file's Liberty power plus the
  specification's 2 mW, about three times the specification's figure, so the
  grid was sized for more current than the specification states.

Both levels are smaller than the plan's estimates (8,713 against 20,000 cells
for a bank, 10,928 against 14,000 for the top's own logic at the largest
accepted queue depth). Nothing was added to reach a size. The RTL is frozen at
commit 33be50a.

## Building and checking

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench, coverage
and mutants) on the top, the bank's flow to GDS with the floorplan and scan
rules and the equivalence proof, the top through placement and its clock
tree, the early constraint checks of both placed levels, and the own reset,
scan, clock hookup and fault checks that need no sign-off output. It prints
one line a step and ends with `N passed, M failed`.

| Target | What it builds or checks |
|---|---|
| `make bank` | the meter bank to GDS, with its reports, picture and abstract views |
| `make place-top`, `make top` | the top through placement, and to GDS |
| `make signoff` | both levels to GDS, the sign-off command on each level (`SIGNOFF_ARGS=--record` records the figures), and every own check below |
| `make handoff` | the hand-off folder `build/handoff/` for chip integration, after `make signoff` (see `doc/integration.rst`) |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make check-floorplan-bank`, `check-floorplan-top` | floorplan and scan rules of a placed level |
| `make check-reset-x`, `check-scan-bank`, `check-scan-top` | four-state reset check and scan flush of the routed netlists |
| `make check-clock-hookup-bank`, `check-clock-hookup-top`, `check-via-names` | macro clock pins on the register tree, and via definitions shared by the levels |
| `make clock-report-bank`, `clock-report-top`, `flat-timing` | clock reports of the bank and of both levels flat, and flat timing |
| `make faults-own` | the bad input of every own check, each of which must fail |

The project needs the machine's sign-off command `signoff` (configurations in
`signoff/`), OpenROAD-flow-scripts with the ASAP7 platform, Verilator and
OpenROAD. The team's synthesis, layout, simulation and equivalence tools are
named only in `tools/`, whose README gives their versions and the step each
one runs. `build/` is not part of the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `models/` | simulation models of the two memory macros with their views' pins |
| `tb/` | the self-checking top-level testbench and its reference model, the four-state reset bench |
| `model/` | Murphi models of the lane and register-port protocols and of the bank pipeline |
| `constraints/` | SDC of each level by mode |
| `flow/` | layout settings and hook scripts of each level |
| `scripts/` | own checks: floorplan rules, scan flush, clock hookup, via names, clock report, flat timing, landing checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `views/` | the committed hand-off abstract, timing views and constraints, which sign-off compares with those that `make handoff` builds |
| `doc/` | specification, interface, partition, integration notes, design review, models, pin order, pictures |
| `runs/` | the table of layout and sign-off runs and a record of each deciding run |
| `tests/` | bad inputs for the own checks |
| `tools/` | everything that names the team's tools |
