#!/usr/bin/env bash
# Mutants of the revision 1 RTL
set -u
tree=$(realpath "${1:?usage: mutants.sh PATCHED_TREE}")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
missed=0

# yellow_by_color_aware is equivalent: with color 1, condemned is 0 and mode
# equals color_aware
equivalent=${MUTANTS_EQUIVALENT-yellow_by_color_aware}

verdict() {
  local test log failures=""
  # The held file list predates the register-file clock gates: their wrapper
  # and the kit's cell models (CELL_MODELS) join it here
  {
    realpath "${CELL_MODELS:?the cell models file}"
    echo "$work/tree/rtl/bank_clock_gate.sv"
    sed "s#^#$work/tree/#" "$work/tree/tb/policer_tb.f"
  } > "$work/files.f"
  for test in "$@"; do
    log="$work/$test.log"
    timeout 300 poppy sim -f "$work/files.f" --top policer_tb --seed 1 --threads 4 +test="$test" +period_ns=1 \
      > "$log" 2>&1
    if grep -q '^BENCH FAIL' "$log"; then
      failures="$failures; $test: $(grep -m1 '^ERROR' "$log" | sed 's/^ERROR [^:]*: //' | cut -c1-120)"
    elif ! grep -q '^BENCH PASS' "$log"; then
      echo "no verdict, $test did not run to its end"
      return
    fi
  done
  if [ -n "$failures" ]; then
    echo "killed (${failures#; })"
  else
    echo survived
  fi
}

mutant() {
  local name=$1 file=$2 edit=$3
  shift 3
  rm -rf "$work/tree"
  cp -r "$tree" "$work/tree"
  sed -i "$edit" "$work/tree/$file"
  if cmp -s "$tree/$file" "$work/tree/$file"; then
    echo "$name: not applied"
    missed=1
    return
  fi
  result=$(verdict "$@")
  echo "$name: $result"
  case "$result" in
    killed*) ;;
    survived) [[ " $equivalent " == *" $name "* ]] || missed=1 ;;
    *) missed=1 ;;
  esac
}

# Unmutated tree
rm -rf "$work/tree"
cp -r "$tree" "$work/tree"
result=$(verdict precolor3 management)
echo "unmutated: ${result/survived/passes}"
if [ "$result" != survived ]; then
  exit 1
fi

# Marker
marker=rtl/bank_marker.sv
mutant condemned_is_2 $marker "s/condemned = color == 2'd3/condemned = color == 2'd2/" precolor3
mutant mode_without_condemned $marker "s/mode = color_aware || condemned/mode = color_aware/" precolor3
mutant drop_without_condemned $marker "s/result_drop = actions\[5\] || condemned/result_drop = actions[5]/" precolor3
mutant drop_and_condemned $marker "s/result_drop = actions\[5\] || condemned/result_drop = actions[5] \&\& condemned/" precolor3
mutant yellow_by_color_aware $marker "s/(mode && color == 2'd1)/(color_aware \&\& color == 2'd1)/" precolor3

# Register port
port=rtl/mgmt_port.sv
mutant revision_0 $port "s/REVISION = 4'd1/REVISION = 4'd0/" precolor3 management
mutant revision_3 $port "s/REVISION = 4'd1/REVISION = 4'd3/" precolor3 management
mutant status_done_in_bit_1 $port \
  "s/{24'd0, REVISION, 3'd0, init_done_seen}/{24'd0, REVISION, 2'd0, init_done_seen, 1'b0}/" precolor3 management

if [ "$missed" != 0 ]; then
  echo "MUTANTS FAIL"
  exit 1
fi
echo "MUTANTS PASS"
