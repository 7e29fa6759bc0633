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

The picture shows the routed top of top run 12: the four banks, the four
profile memories in the spine, the spine's logic and the band along the north
edge. The detailed placed and routed pictures of top run 12
(`doc/policer_placement.png`, `doc/policer_routed.png`) and the placed bank
of bank run 06 (`doc/meter_bank_placed.png`) are in `doc/`.

## Release 1.0

Release 1.0 is commit 0fcb424 (tag `release-1.0`). From a clean checkout of
that commit, `make signoff` gave SIGNOFF PASS for both levels and passed
every own check, `make handoff` built every hand-off view, and
`signoff run --release` gave SIGNOFF PASS on both levels (see
`runs/release-1.0.rst`). Later commits add the recorded figures, the
records, the pictures and the documents of that run, and change no input of
the layout. The figures below come from that
run: bank run 06 and top run 12, with the RTL frozen at commit 33be50a.
Figures that involve the memories rest on their typical-only views and are
estimates.

## Targets and measured results

Figures come from the sign-off command unless a row names an own script.
The run table and records are in `runs/`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | bank +44.2 ps, top +59.6 ps | sign-off, both levels |
| Hold at FF, both modes | >= 0 ps slack | bank +13.8 ps, top +12.5 ps | sign-off, both levels |
| Flat timing across both levels with extracted parasitics, four bank contexts | >= 0 ps | func SS setup +44.1 ps, hold +32.3 ps; func FF setup +334.0 ps, hold +12.5 ps; shift SS setup +649.5 ps, FF hold +12.5 ps | own script `make flat-timing` |
| Clock arrival window at SS, every flop and memory clock pin | <= 100 ps | flat core_clk 77.2 ps (297.1 to 374.3 ps), mgmt_clk 8.5 ps; bank alone 67.6 ps | own script `make clock-report-top`, `clock-report-bank` |
| Clock insertion at SS | <= 600 ps | flat 374.3 ps; bank alone 206.7 ps | own script |
| Hold buffers | <= 10% of cell area | flat 4.01% (4,493 buffers), bank 4.44% | own script |
| SLVT cells | <= 25% | 0% | own script |
| Spread throughput | >= 3.99 ops/cycle | 4.000 | `+test=workload` |
| One bank / one meter | >= 0.99 / >= 0.49 | 1.000 / 0.500 | `+test=throughput` |
| Latency, acceptance to result | <= 16 cycles | 12 (every request) | `+test=workload` |
| Static IR drop | bank <= 1.0%, top <= 2.0%, together <= 3% | bank 0.47%, top 0.78% (5.4 mV), 1.25% together | sign-off |
| Outline at RTL freeze | bank <= 7,370 um2, top <= 65,000 um2 | 7,294.6 um2 (78.1 x 93.4 um), 64,346.6 um2 (289.2 x 222.5 um) | sign-off goals |
| Bank utilization at the floorplan | 54% | 54.1% | own floorplan rules |
| Top aspect, plain bank channel | about 1.3:1, <= 12 um | 1.300, 5.41 um | own floorplan rules |
| DRC, routing, LVS | no marker beyond a stock block's | 0 at both levels | sign-off |
| Coverage (lines, branches) | >= 90% | top 99.7%, 99.3%; bank 100%, 100% | sign-off |
| Mutants caught (all, control) | >= 85%, >= 70% | top 100%, 100%; bank 96.7%, 85% | sign-off |
| Cells at synthesis | plan: bank about 20,000, top about 14,000 | bank 8,713, top 10,892 (QUEUE_DEPTH 16) | sign-off size check |

## Exit criteria

1. Both levels signed off, with flat timing met in all four placed bank
   contexts: SIGNOFF PASS for `meter_bank` (bank run 06) and `policer`
   (top run 12), and `make flat-timing` passes in both modes at SS and FF
   with each bank instance's own parasitics (worst setup +44.1 ps at SS, worst
   hold +12.5 ps at FF). Met.
2. The clock report: window at most 100 ps, insertion at most 600 ps at SS,
   hold buffers at most 10% of cell area, SLVT at most 25%, per level and
   flat. Flat core_clk window 77.2 ps, insertion 374.3 ps, hold buffers
   4.01%, SLVT 0% (top run 12 with bank run 06, excerpt in
   `runs/release-1.0.rst`). Met.
3. The sustained workload at four operations a cycle on spread meters, with
   results within 16 cycles: 4.000 operations a cycle over 10,240 cycles and
   40,960 results, with a largest latency of 12 cycles (`+test=workload`, in
   the release run's bench). Met.

## Status

Both levels are signed off: release 1.0 gives SIGNOFF PASS for the meter
bank and the top, and every own check in `make signoff` passes (floorplan and
scan rules of both placed levels, four-state reset check, scan flush of both
routed levels through all 8 chains and 11,815 flops, macro clock hookup, via
names, clock reports, flat timing, and each check's bad input).
`signoff/pending` is empty and has been removed.

What stays open or weaker than before:

- The flat core_clk arrival window grew from 56.6 ps (top run 09) to 77.2 ps,
  and the bank's own from 49.8 to 67.6 ps, because the bank's register file
  clock pins now arrive up to 68 ps after its earliest flops. It is inside the
  100 ps limit, and no run was made to win it back.
- The top's setup slack at SS fell from +76.6 ps (top run 09) to +59.6 ps,
  while the bank's rose from +30.9 to +44.2 ps and flat setup from +30.7 to
  +44.1 ps.
- Four mutants of the bank stand as equivalent by reasoning, not by proof
  (`runs/bench-01-surviving-mutants.rst`).
- The memories have no layout and typical-only timing views, so the merged
  GDS has empty memory cells and every figure that involves them is an
  estimate.
- The drop analysis counts each register file's Liberty power plus the
  specification's 2 mW, about three times the specification's figure, so the
  grid was sized for more current than the specification states.

Both levels are smaller than the plan's estimates (8,713 against 20,000 cells
for a bank, 10,892 against 14,000 for the top's own logic at the largest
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
