# Weiser-MTR traffic meter and policer

`policer` meters packets for four ingress pipelines of a switch in ASAP7 at
1.0 GHz. Each lane sends a request naming a meter, a profile, a length and a
pre-color. The request is queued, arbitrated to one of four meter banks,
metered there as a two-rate three-color marker (RFC 2698) by a
read-modify-write of the meter's SRAM word, and answered on its lane with a
4-bit result, in order. The meter bank `meter_bank` is a hardened partition, placed four times.
Software reaches profiles and meters through a register port on its own
250 MHz clock.

![routed top](doc/policer_routed.png)

## Targets and measured results

Figures come from the sign-off command unless a row names an own script.
Bank figures are from bank run 04 (bank of commit 33be50a, bench of commit
5769537), top figures from top run 09 (commit a44b83b, with that bank), and
flat timing and the flat clock report from the routed layouts of top run 09
with the same bank. The run table and records are in
`runs/`. Figures that involve the memories rest on their typical-only views
and are estimates.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Core clock, setup at SS (5% OCV, 30 ps uncertainty) | >= 0 ps slack | bank +30.9 ps, top +76.6 ps | sign-off, both levels |
| Hold at FF, both modes | >= 0 ps slack | bank +13.2 ps, top +12.6 ps | sign-off, both levels |
| Flat timing across both levels with extracted parasitics, four bank contexts | >= 0 ps | func SS setup +30.7 ps, hold +33.2 ps; func FF hold +12.7 ps; shift SS setup +706.0 ps, FF hold +12.7 ps | own script `make flat-timing` |
| Clock arrival window, every flop and memory clock pin of both levels | <= 100 ps | core_clk 56.6 ps (316.1 to 372.7 ps), mgmt_clk 16.6 ps | own script `make clock-report-top` |
| Clock insertion at SS | <= 600 ps | 372.7 ps | own script |
| Hold buffers | <= 10% of cell area | 4.00% (4,553 buffers, both levels) | own script |
| SLVT cells | <= 25% | 0% | own script |
| Spread throughput | >= 3.99 ops/cycle | 4.000 | `+test=workload` |
| One bank / one meter | >= 0.99 / >= 0.49 | 1.000 / 0.500 | `+test=throughput` |
| Latency, acceptance to result | <= 16 cycles | 12 (every request) | `+test=workload` |
| Static IR drop | bank <= 1.0%, top <= 2.0% | bank 0.44%, top **3.19%** | sign-off |
| Bank utilization at the floorplan | 54% | 54.0% | own floorplan rules |
| Top aspect, plain bank channel | about 1.3:1, <= 12 um | 1.300 (289.2 x 222.5 um), 5.4 um | own floorplan rules |
| DRC, routing, LVS | no marker beyond a stock block's | 0 at both levels | sign-off |
| Coverage (lines, branches) | >= 90% | top 99.7%, 99.3%; bank 100%, 100% | sign-off |
| Mutants caught (all, control) | >= 85%, >= 70% | top 93.3%, 90%; bank 93.3%, 75% | sign-off |
| Cells at synthesis | plan: bank about 20,000, top about 14,000 | bank 8,713, top 10,904 (QUEUE_DEPTH 16) | sign-off size check |

## Status

The meter bank is signed off: its sign-off run gives SIGNOFF PASS (bank
run 04). The top is not signed off. Its last whole sign-off run (top run 09) passes every check
but the static IR drop, 3.19% against the specification's 2.0%, with the worst
point inside `u_bank1` where the top's straps feed the bank's middle row. That
miss stands in `signoff/pending` with its figure. Flat timing, the flat clock
report, the scan shift simulation of both levels and the four-state reset
check pass.

Both levels are smaller than the plan's estimates (8,713 against 20,000 cells
for a bank, 10,904 against 14,000 for the top's own logic at the largest
accepted queue depth). Nothing was added to reach a size. The bank's outline
follows from its real area at 54% (78.1 x 93.4 um), so the top's spine is
wider than planned (133 um) to keep the die at 1.3:1.

The RTL is frozen at commit 33be50a. Later RTL changes need a reason from a
report, a review or a failing test. Open items are listed in
`signoff/pending` and in the runs records.

## Building and checking

The test command, run by CI on every landing, is

    make ci

It runs the sign-off command's function checks (lock, design, bench and
mutants) on the top, the bank's flow through placement with the floorplan and
scan rules and the equivalence proof, the top through placement, the early
constraint checks of both placed levels, and the own reset, scan and fault
checks. It prints one line a step and ends with `N passed, M failed`.

| Target | What it builds or checks |
|---|---|
| `make bank` | the meter bank to GDS, with its reports, picture and abstract views |
| `make place-top`, `make top` | the top through placement, and to GDS |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each level, and the own scripts |
| `make model` | the protocol models (outside CI; needs Debian's rumur) |
| `make check-floorplan-bank`, `check-floorplan-top` | floorplan and scan rules of a placed level |
| `make check-reset-x`, `check-scan-bank`, `check-scan-top` | four-state reset check and scan shift simulation |
| `make clock-report-top`, `flat-timing` | clock report and flat timing across both levels |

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
| `scripts/` | own checks: floorplan rules, scan flush, clock report, flat timing, landing checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, partition, design review, models, pin order |
| `runs/` | the table of layout and sign-off runs and a record of each deciding run |
| `tests/` | bad inputs for the own checks |
| `tools/` | everything that names the team's tools |
