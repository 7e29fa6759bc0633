#!/usr/bin/env bash
# Landing checks: function, the bank's flow through placement with its
# floorplan rules and equivalence, the early constraint checks of both
# levels, and the own checks that need no routed layout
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

# Sign-off verdicts: PARTIAL or OPEN exit 0, FAIL or ERROR do not
step function-top signoff run signoff/policer.toml --only lock,design,bench,mutants --out "$log_dir/signoff-policer"
step function-bank signoff run signoff/meter_bank.toml --only lock,design --out "$log_dir/signoff-meter_bank"

# Bank flow through placement, its rules and its equivalence with the RTL
step place-bank make place-bank
step floorplan-bank make check-floorplan-bank
step floorplan-reject make check-floorplan-reject
step equivalence-bank make equivalence-bank

# Bank views for the top, then the top's synthesis
step bank make bank
step synth-top make synth-top

# Early constraint checks of both levels
step early-bank signoff run signoff/meter_bank.toml --early build/meter_bank/pictures/3_place.def
step early-top signoff run signoff/policer.toml --early build/policer/synth/policer.v

# Own checks that need no routed layout, and the bad inputs they must reject
step reset-x make check-reset-x
step scan-bank make check-scan-bank
step faults-own make faults-own

echo "$passed passed, $failed failed"
test "$failed" -eq 0
