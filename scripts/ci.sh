#!/bin/bash
# every landing: function checks, flow through global placement, early sign-off, floorplan rules
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=()

record() {
  local name=$1
  local status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ok      $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAILED  $name (log: $out/$name.log)"
  fi
}

# signoff's verdict line decides; PARTIAL and OPEN exit 0, FAIL and ERROR do not
signoff_step() {
  local name=$1
  shift
  signoff run signoff/tsu.toml "$@" --out "$out/$name" >"$out/$name.log" 2>&1
  local status=$?
  grep -E "^(PASS|FAIL|OPEN|N/A) |^SIGNOFF" "$out/$name.log"
  if ! grep -qE "^SIGNOFF (PASS|OPEN|PARTIAL)" "$out/$name.log"; then
    status=1
  fi
  record "$name" "$status"
}

# the flow runs beside the function checks
make ci-flow >"$out/flow.log" 2>&1 &
flow_pid=$!

signoff_step function --only lock,design,bench,coverage,mutants

python3 model/tsu_model.py --selftest >"$out/model.log" 2>&1
record model $?

python3 scripts/check_pll_views.py >"$out/pll_views.log" 2>&1
record pll_views $?

make -s checks-fail-on-bad-input >"$out/bad_inputs.log" 2>&1
record bad_inputs $?

scripts/xcheck.sh >"$out/xcheck.log" 2>&1
record xcheck $?

wait "$flow_pid"
record flow $?

placed=build/flow/results/asap7/tsu/ci/3_3_place_gp.odb
if [ -f "$placed" ]; then
  signoff_step early --early "$placed"
  make -s floorplan-check-bad flow-checks-bad FLOW_VARIANT=ci >"$out/flow_bad_inputs.log" 2>&1
  record flow_bad_inputs $?
else
  record early 1
  record flow_bad_inputs 1
fi

for name in "${failures[@]}"; do
  echo "---- last lines of $name"
  tail -n 25 "$out/$name.log"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
