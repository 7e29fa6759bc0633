#!/usr/bin/env bash
# Landing checks: function at both clocks, the bank's flow with its floorplan rules and
# equivalence, both tops through placement, the early constraint checks of the
# placed levels, and the own checks that need no sign-off outputs
set -u
cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -40 "$log_dir/$name.log"
  fi
}

# Sign-off verdicts: PARTIAL or OPEN exit 0, FAIL or ERROR do not. The bench
# runs at 0.8 ns with coverage and mutants, and again at 1.0 ns.
step function-top signoff run signoff/policer_1g25.toml --only lock,design,bench,coverage,mutants --out "$log_dir/signoff-policer_1g25"
step function-top-1g0 signoff run signoff/policer.toml --only lock,design,bench --out "$log_dir/signoff-policer"
step function-bank signoff run signoff/meter_bank_1g25.toml --only lock,design --out "$log_dir/signoff-meter_bank_1g25"

# Own mutants of the pre-color 3 logic, the ECC and sweep pace benches, the
# equivalence checker on the surviving mutants and on the restructured units,
# and their bad inputs
step mutants-precolor3 make mutants-precolor3
step ecc-bench make check-ecc-bench
step sweep-wrap make check-sweep-wrap
step sweep-pace-reject make check-sweep-pace-reject
step equivalent-mutants make equivalent-mutants
step unit-equivalence make unit-equivalence
step gating-equivalence make gating-equivalence
step gating-equivalence-reject make gating-equivalence-reject
step equivalence-reject make equivalence-reject

# Bank flow through placement, its rules and its equivalence with the RTL
step place-bank make place-bank
step floorplan-bank make check-floorplan-bank
step floorplan-reject make check-floorplan-reject
step equivalence-bank make equivalence-bank

# Bank views for the top, then the top through placement and its rules
step bank make bank
step place-top make place-top
step floorplan-top make check-floorplan-top
step floorplan-top-spares-reject make check-floorplan-top-spares-reject
step floorplan-top-scan-gate-reject make check-floorplan-top-scan-gate-reject
step outline-top make check-outline-top
step outline-reject make check-outline-top-reject

# Early constraint checks of both placed levels
step early-bank bash -c "make build/meter_bank/pictures/3_place.def && signoff run signoff/meter_bank_1g25.toml --early build/meter_bank/pictures/3_place.def"
step early-top bash -c "make build/policer/pictures/3_place.def && signoff run signoff/policer_1g25.toml --early build/policer/pictures/3_place.def"

# The strip top through placement: its floorplan rules, their bad input,
# and its early constraint check
step place-strip make place-strip
step floorplan-strip make check-floorplan-strip
step floorplan-strip-reject make check-floorplan-strip-reject
step floorplan-strip-output-reject make check-floorplan-strip-output-reject
step floorplan-strip-spares-reject make check-floorplan-strip-spares-reject
step floorplan-strip-scan-gate-reject make check-floorplan-strip-scan-gate-reject
step early-strip bash -c "make build/policer_strip/pictures/3_place.def && signoff run signoff/policer_strip_1g25.toml --early build/policer_strip/pictures/3_place.def"

# Own checks that need no sign-off outputs, and the bad inputs they must
# reject. The scan flush takes the bank's routed netlist and the top's placed
# one, since the landing check does not route the top.
layout_netlists="SCAN_BANK_NETLIST=build/checks/layout/meter_bank.v SCAN_TOP_NETLIST=build/checks/layout/policer.v"
layout_netlists="$layout_netlists LAYOUT_TOP_DB=build/policer/orfs/results/asap7/policer/base/3_place.odb"
step reset-x make check-reset-x
step scan-bank make check-scan-bank $layout_netlists
step scan-top make check-scan-top $layout_netlists
step clock-hookup-bank make check-clock-hookup-bank
step clock-hookup-top make check-clock-hookup-top
step faults-early make faults-early $layout_netlists

echo "$passed passed, $failed failed"
test "$failed" -eq 0
