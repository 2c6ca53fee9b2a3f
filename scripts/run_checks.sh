#!/usr/bin/env bash
# Project checks: bench, mutants and coverage beside the flow through placement, then the gates on the
# placed design. Every step runs even when an earlier one fails, and the last line counts them.

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  rm -f "build/ci/$name.pass"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    touch "build/ci/$name.pass"
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log"
  fi
}

step model python3 model/test_model.py
step cases python3 model/gen_cases.py --check
step four_state bash scripts/four_state.sh

# The functional checks and the flow run side by side, on 4 and 10 threads.
signoff run signoff/bojnurd_ims.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff_ci \
  > build/ci/functional.log 2>&1 &
functional_job=$!
functional_start=$SECONDS
step flow make place THREADS=10
if wait $functional_job; then
  passed=$((passed + 1))
  echo "PASS functional (lock, design, bench, mutants, coverage; $((SECONDS - functional_start)) s or less)"
else
  failed=$((failed + 1))
  echo "FAIL functional, last lines of build/ci/functional.log:"
  tail -n 40 build/ci/functional.log
fi

# Gates on the placed design, side by side, each reported in turn
floorplan_fault() {
  # The floorplan check must fail on a copy with the 256x32 lowered flush onto the bank
  env PNR_DIR=build/pnr openroad -no_init -exit tests/cases/floorplan_faults.tcl || return 1
  ! env PNR_DIR=build/pnr/faults openroad -no_init -exit scripts/check_floorplan.tcl
}
long_net_fault() {
  # The placed gate must fail on a copy whose longest BUFx24 net is given a BUFx2
  env PNR_DIR=build/pnr openroad -no_init -exit tests/cases/long_net_fault.tcl || return 1
  local output
  if output=$(env PNR_DIR=build/pnr/long_net_fault SDC=constraints/flow.sdc openroad -no_init -exit \
      flow/check_place.tcl 2>&1); then
    echo "$output"
    echo "the placed gate passed the faulty copy"
    return 1
  fi
  echo "$output" | tail -n 5
  echo "$output" | grep -q "^FAIL long net " || { echo "the placed gate failed, but not on the long net"; return 1; }
}
# Each runs in the background with its report held back, and the reports follow in order.
gate() {
  step "$@" > "build/ci/$1.report"
}
gate placed_checks env PNR_DIR=build/pnr SDC=constraints/flow.sdc openroad -no_init -exit flow/check_place.tcl &
gate early signoff run signoff/bojnurd_ims.toml --early build/pnr/place.odb &
gate floorplan_check env PNR_DIR=build/pnr openroad -no_init -exit scripts/check_floorplan.tcl &
gate floorplan_fault floorplan_fault &
gate long_net_fault long_net_fault &
gate scan_shift python3 scripts/scan_shift.py --odb build/pnr/place.odb --lengths build/pnr/place.log \
  --threads 4 --out build/scan_shift_placed &
wait
for name in placed_checks early floorplan_check floorplan_fault long_net_fault scan_shift; do
  cat "build/ci/$name.report"
  if [ -f "build/ci/$name.pass" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
